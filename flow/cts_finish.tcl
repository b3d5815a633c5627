# Clock tree finish

set block [ord::get_db_block]

# Return the buffers of a clock net's tree, gated branches left out
proc tree_buffers {root} {
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# Return the centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean of the early and late rising arrival at a pin
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Clock tree: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(AON_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stand each SRAM clock gate beside its macro's clock pin, sized for the pin
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(AON_SRAM_CLOCK_GATE)]
set gate_pins {}
foreach entry $::sram_clock_gates {
  lassign $entry macro_name gate_name net_name
  if {$net_name ne "clk"} {
    error "Clock tree: $gate_name is clocked by $net_name, not by the clock port"
  }
  set macro [$block findInst $macro_name]
  set gate [$block findInst $gate_name]
  $gate swapMaster $gate_master
  lassign [box_centre [[$macro findITerm clk] getBBox]] pin_x pin_y
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMin] - [$gate_master getWidth] - 2 * $dbu}]
  } else {
    set gate_x [expr {[$macro_box xMax] + 2 * $dbu}]
  }
  $gate setLocation $gate_x [expr {min($pin_y, [$macro_box yMax] - [$gate_master getHeight])}]
  $gate setPlacementStatus PLACED
  lappend gate_pins [list $macro_name $gate $pin_x $pin_y]
}

# Group the gates by macro row, where their macros' clock pins line up
set reach [expr {$::env(AON_SRAM_BRANCH_REACH_UM) * $dbu}]
set branches {}
foreach entry [lsort -integer -index 3 $gate_pins] {
  set pin_y [lindex $entry 3]
  if {[llength $branches] && $pin_y - [lindex $branches end end 3] <= $reach} {
    lset branches end [concat [lindex $branches end] [list $entry]]
  } else {
    lappend branches [list $entry]
  }
}

# Where a span is set, split each row's gates from the west wherever they
# spread further along it
if {[info exists ::env(AON_SRAM_BRANCH_SPAN_UM)] && $::env(AON_SRAM_BRANCH_SPAN_UM) ne ""} {
  set span [expr {$::env(AON_SRAM_BRANCH_SPAN_UM) * $dbu}]
  set row_branches $branches
  set branches {}
  foreach row $row_branches {
    set first_x ""
    foreach entry [lsort -integer -index 2 $row] {
      set pin_x [lindex $entry 2]
      if {$first_x ne "" && $pin_x - $first_x <= $span} {
        lset branches end [concat [lindex $branches end] [list $entry]]
      } else {
        lappend branches [list $entry]
        set first_x $pin_x
      }
    }
  }
}

# Drive each row from a branch of its own: a buffer beside the row's middle
# gate, fed from a trunk buffer of the tree through a chain of delay
# buffers, sized so that the SRAMs are clocked at the registers' mean
# arrival at the slow corner
set buffer_master [[ord::get_db] findMaster $::env(AON_SRAM_CLOCK_BUFFER)]
set branch_delay $::env(AON_SRAM_BRANCH_PS)
set mean [mean_clock_arrival clk slow]
set taps {}
foreach tree_buffer [tree_buffers [$block findNet clk]] {
  set net [[$tree_buffer findITerm Y] getNet]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    lappend taps [list $net {*}[box_centre [$tree_buffer getBBox]] \
      [rise_arrival [get_pins "[$tree_buffer getName]/Y"] slow]]
  }
}

# Return the mean gap of a row's SRAM clock pins to the registers' mean
proc branch_gap {macro_names mean} {
  estimate_parasitics -placement
  set gap 0.0
  foreach macro_name $macro_names {
    set gap [expr {$gap + [rise_arrival [get_pins "$macro_name/clk"] slow] - $mean}]
  }
  return [expr {$gap / [llength $macro_names]}]
}

# Rebuild a branch's delay chain with a given number of buffers, spread
# from the tap to the branch buffer
proc build_chain {name tap from_x from_y buffer count} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${name}_delay_*" [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [box_centre [$buffer getBBox]] to_x to_y
  set net $tap
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1)}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AON_SRAM_DELAY_BUFFER)] \
      "${name}_delay_$index"]
    $delay setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_delay_${index}_clk"]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
  }
  [$buffer findITerm A] connect $net
}

set ::sram_branches {}
set branch_index 0
foreach branch $branches {
  set sum_x 0
  set sum_y 0
  foreach entry $branch {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set centre_x [expr {$sum_x / [llength $branch]}]
  set centre_y [expr {$sum_y / [llength $branch]}]
  set nearest_distance inf
  foreach entry $branch {
    set box [[lindex $entry 1] getBBox]
    set distance [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set branch_x [$box xMin]
      set branch_y [expr {[$box yMin] - [$buffer_master getHeight]}]
    }
  }

  # Place the branch buffer and hang the gates on its output
  set buffer [odb::dbInst_create $block $buffer_master "sram_branch_${branch_index}_buf"]
  $buffer setLocation $branch_x $branch_y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block "sram_branch_${branch_index}_clk"]
  $branch_net setSigType CLOCK
  [$buffer findITerm Y] connect $branch_net
  set macro_names {}
  foreach entry $branch {
    lassign $entry macro_name gate
    [$gate findITerm CLK] connect $branch_net
    lappend macro_names $macro_name
  }

  # Rank the trunk taps by the clock delay that they leave unshared with
  # the registers, each micron of branch wire counted as unshared too, since
  # on-chip variation is charged on every unshared picosecond. Take the
  # first that, timed without a chain, clocks the row no later than the mean.
  set ranked {}
  foreach tap $taps {
    lassign $tap net x y arrival
    set distance [expr {double(abs($x - $branch_x) + abs($y - $branch_y)) / $dbu}]
    set cost [expr {$mean - $arrival + $::env(AON_SRAM_BRANCH_PS_PER_UM) * $distance}]
    if {$arrival + $branch_delay + $::env(AON_SRAM_WIRE_PS_PER_UM) * $distance <= $mean} {
      lappend ranked [list $cost $net $x $y $distance]
    }
  }
  if {![llength $ranked]} {
    set earliest inf
    foreach tap $taps {
      lassign $tap net x y arrival
      set distance [expr {double(abs($x - $branch_x) + abs($y - $branch_y)) / $dbu}]
      set earliest [expr {min($earliest, $arrival + $branch_delay + $::env(AON_SRAM_WIRE_PS_PER_UM) * $distance)}]
    }
    error [format "Clock tree: no tree buffer is early enough for the SRAM branch %d (%d taps, earliest %.1f ps, mean %.1f ps)" \
      $branch_index [llength $taps] $earliest $mean]
  }
  set name "sram_branch_$branch_index"
  set best "NULL"
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 $::env(AON_SRAM_CLOCK_TRIES)-1] {
    lassign $candidate cost net x y distance
    build_chain $name $net $x $y $buffer 0
    set gap [branch_gap $macro_names $mean]
    if {$best eq "NULL" || $gap < $bare_gap} {
      lassign [list $net $x $y $distance $gap] best tap_x tap_y best_distance bare_gap
    }
    if {$gap <= 0} {
      break
    }
  }

  # Size the chain from the delay of two buffers, then try its neighbours
  build_chain $name $best $tap_x $tap_y $buffer 2
  set stage_delay [expr {max(1.0, ([branch_gap $macro_names $mean] - $bare_gap) / 2)}]
  set guess [expr {max(0, round(-$bare_gap / $stage_delay))}]
  set best_count 0
  set best_gap $bare_gap
  foreach count [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
    if {$count < 1 || $count > $::env(AON_SRAM_DELAY_MAX)} {
      continue
    }
    build_chain $name $best $tap_x $tap_y $buffer $count
    set gap [branch_gap $macro_names $mean]
    if {abs($gap) < abs($best_gap)} {
      set best_count $count
      set best_gap $gap
    }
  }
  build_chain $name $best $tap_x $tap_y $buffer $best_count
  lappend ::sram_branches [list [$buffer getName] $macro_names]
  puts [format "Clock tree: branch %d drives %s from %s, %.1f um away, through %d delay buffers, %+.1f ps from the mean" \
    $branch_index [join $macro_names ", "] [$best getName] $best_distance $best_count $best_gap]
  incr branch_index
}
global_connect
estimate_parasitics -placement

# Time port budgets from the finished tree
read_sdc $::env(AON_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf
source $::env(PROJECT_DIR)/flow/scan_order.tcl

# Hold the spare flops again, out of every later repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Report the SRAM clock pins against the registers' mean
proc report_sram_clocks {} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    foreach entry $::sram_clock_gates {
      set gap [expr {[rise_arrival [get_pins "[lindex $entry 0]/clk"] $corner] - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
    puts [format "Clock tree: %s corner, mean register arrival %.1f ps, SRAMs up to %+.1f ps from it" \
      $corner $mean $worst]
  }
}

# Report the tree before timing repair
puts "Clock tree: before repair"
report_sram_clocks
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup at both corners, then legalize. Hold is repaired once, on
# the extracted routes, whose estimate comes nearest to sign-off's.
repair_timing_helper -setup
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and write the stage for other tools
puts "Clock tree: after repair"
report_sram_clocks
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_def $::env(RESULTS_DIR)/4_cts.def
