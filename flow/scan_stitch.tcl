# Scan chain stitching

# Add the spare cells first, so that the chains take in their flops
source $::env(PROJECT_DIR)/flow/spares.tcl

set block [ord::get_db_block]
set chain_count 8
set scan_lane_um 2.0

# Return the net on a port, with a new one for a port that has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net that a flop drives, with a new one for an open output
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Tell whether a flop may end a chain
proc may_end_chain {flop} {
  if {[regexp {^u_reset_sync[./]} [string map {\\ {}} [$flop getName]]]} {
    return 0
  }

  # A spare flop is kept out of repair, so scan_out on it would get no
  # port buffer
  if {[string match spare_* [$flop getName]]} {
    return 0
  }
  set net [[$flop findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Collect the scan flops where global placement put them. Chains are ordered
# by place alone, so a falling-edge flop, which would need a lockup latch, stops the run.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "Scan: falling-edge flop [$inst getName] needs a lockup latch"
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "Scan: only $flop_count scan flops"
}

# Cut the core into tiles at the macros' edges, joining cuts under 2 um apart
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
set x_cuts [list [$core xMin] [$core xMax]]
set y_cuts [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend x_cuts [$box xMin] [$box xMax]
    lappend y_cuts [$box yMin] [$box yMax]
  }
}
proc join_cuts {cuts gap} {
  set cuts [lsort -integer -unique $cuts]
  set joined [list [lindex $cuts 0]]
  foreach cut [lrange $cuts 1 end-1] {
    if {$cut - [lindex $joined end] >= $gap} {
      lappend joined $cut
    }
  }
  if {[lindex $cuts end] - [lindex $joined end] < $gap} {
    set joined [lreplace $joined end end]
  }
  return [concat $joined [list [lindex $cuts end]]]
}
set row_gap [expr {2 * $dbu}]
set x_cuts [join_cuts $x_cuts $row_gap]
set y_cuts [join_cuts $y_cuts $row_gap]

# Keep the tiles whose centre no macro covers, in rows from north to south
proc under_macro {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}
set tile_rows {}
foreach top [lreverse [lrange $y_cuts 1 end]] bottom [lreverse [lrange $y_cuts 0 end-1]] {
  set tiles {}
  foreach left [lrange $x_cuts 0 end-1] right [lrange $x_cuts 1 end] {
    if {![under_macro $macro_boxes [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]} {
      lappend tiles [list $left $bottom $right $top]
    }
  }
  lappend tile_rows $tiles
}

# Give each flop to the nearest tile, since global placement may leave it over a macro
proc box_distance {box x y} {
  lassign $box left bottom right top
  set dx [expr {max(0, max($left - $x, $x - $right))}]
  set dy [expr {max(0, max($bottom - $y, $y - $top))}]
  return [expr {$dx + $dy}]
}
set members [dict create]
foreach entry $flops {
  lassign $entry flop x y
  set best {}
  set best_distance inf
  foreach tiles $tile_rows {
    foreach tile $tiles {
      set distance [box_distance $tile $x $y]
      if {$distance < $best_distance} {
        set best $tile
        set best_distance $distance
      }
    }
  }
  dict lappend members $best $entry
}

# Sweep the tile rows as a serpentine, each tile in upright lanes that step
# along the row, so that a chain crosses a macro only where a row does
set lane_width [expr {int($scan_lane_um * $dbu)}]
set order {}
set at_y [$core yMax]
set eastward 1
foreach tiles $tile_rows {
  if {!$eastward} {
    set tiles [lreverse $tiles]
  }
  foreach tile $tiles {
    if {![dict exists $members $tile]} {
      continue
    }
    lassign $tile left bottom right top
    set lane_count [expr {max(1, int(round(double($right - $left) / $lane_width)))}]
    set lanes [lrepeat $lane_count {}]
    foreach entry [dict get $members $tile] {
      set lane [expr {max(0, min($lane_count - 1, ([lindex $entry 1] - $left) * $lane_count / ($right - $left)))}]
      if {!$eastward} {
        set lane [expr {$lane_count - 1 - $lane}]
      }
      lset lanes $lane [concat [lindex $lanes $lane] [list $entry]]
    }
    set direction [expr {$at_y - $bottom > $top - $at_y ? "decreasing" : "increasing"}]
    foreach lane $lanes {
      if {[llength $lane] == 0} {
        continue
      }
      set lane [lsort -integer -$direction -index 2 $lane]
      lappend order {*}$lane
      set at_y [lindex $lane end 2]
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
  }
  set eastward [expr {!$eastward}]
}

# Cut the order into chains of equal count
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set order_part [lrange $order $first $last]

  # Move the nearest flop that may end a chain to the end
  set end [expr {[llength $order_part] - 1}]
  while {![may_end_chain [lindex $order_part $end 0]]} {
    incr end -1
  }
  set order_part [concat [lreplace $order_part $end $end] [list [lindex $order_part $end]]]

  # Link scan_in, the flops and scan_out
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  set longest_hop 0
  set last_place {}
  foreach entry $order_part {
    lassign $entry flop x y
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    if {$last_place ne ""} {
      set hop [expr {abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
      set length [expr {$length + $hop}]
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    set last_place [list $x $y]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts [format "Scan: chain %d has %d flops, %.0f um from flop to flop, longest hop %.1f um" \
    $chain [llength $order_part] [expr {double($length) / $dbu}] [expr {double($longest_hop) / $dbu}]]
}

# Buffer again the ports that global placement left on gates, where the
# layout asks for it
if {[info exists ::env(AON_PORT_BUFFER_CELL)]} {
  source $::env(PROJECT_DIR)/flow/port_buffers.tcl
}

# Keep the spare flops out of repair from here to the clock tree
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Report constraint gaps once the chains are in
puts "Scan: constraints"
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
  -generated_clocks -clock_gating

# Report each open endpoint. One that a set_max_delay bounds, as the reset
# request's first stage, is timed and counts as constrained.
set open_report $::env(REPORTS_DIR)/3_3_open_endpoints.rpt
check_setup -verbose -unconstrained_endpoints > $open_report
set open_count 0
set bounded_count 0
set report [open $open_report]
foreach line [split [read $report] "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [llength [find_timing_paths -path_delay max -to $pins]]} {
    puts "Scan: endpoint $name is bounded by a path delay"
    incr bounded_count
  } else {
    puts "Scan: open endpoint $name"
    incr open_count
  }
}
close $report
puts "Scan: $open_count open endpoints, $bounded_count bounded by a path delay alone"
