# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Return the early and late rising clock arrival at a pin at the fast corner
proc fast_arrivals {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "Scan: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Return the net that a clock pin passes the clock on to, or nothing for a sink
proc clock_output {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match SDF* [$master getName]]} {
    return ""
  }
  if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
    return ""
  }
  set outputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend outputs [$pin getNet]
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

# Return the Manhattan distance between two flops
proc flop_distance {first second} {
  return [expr {abs($::flop_x($first) - $::flop_x($second)) + abs($::flop_y($first) - $::flop_y($second))}]
}

# Collect the scan flops with their place and clock leaf
array unset ::flop_x
array unset ::flop_y
array unset ::flop_early
array unset ::flop_late
array unset leaf_flops
array unset children
array unset below_count
array unset below_x
array unset below_y
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "Scan: falling-edge flop [$inst getName] needs a lockup latch"
  }
  if {![string match SDF* $master]} {
    continue
  }
  set box [$inst getBBox]
  set ::flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  set ::flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend leaf_flops([[$inst findITerm CLK] getNet]) $inst
  lappend flops $inst
}
set flop_count [llength $flops]

# Time each flop's clock pin and each tree net's driver at the fast corner
foreach flop $flops {
  lassign [fast_arrivals [get_pins "[$flop getName]/CLK"]] ::flop_early($flop) ::flop_late($flop)
}

# Walk the tree from the clock port, noting each net's parent and the
# pessimism that a path shares up to it (late less early arrival)
set clock_net [[$block findBTerm clk] getNet]
array unset ::tree_parent
array unset ::tree_shared
set ::tree_parent($clock_net) ""
set ::tree_shared($clock_net) 0.0
set children($clock_net) {}
set tree_order [list $clock_net]
for {set index 0} {$index < [llength $tree_order]} {incr index} {
  set net [lindex $tree_order $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set child [clock_output $iterm]
    if {$child eq "" || [info exists ::tree_parent($child)]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin getNet] eq $child} {
        set output_pin "[$driver getName]/[[$pin getMTerm] getName]"
      }
    }
    lassign [fast_arrivals [get_pins $output_pin]] early late
    set ::tree_parent($child) $net
    set ::tree_shared($child) [expr {$late - $early}]
    set children($child) {}
    lappend children($net) $child
    lappend tree_order $child
  }
}
foreach leaf [array names leaf_flops] {
  if {![info exists ::tree_parent($leaf)]} {
    error "Scan: leaf [$leaf getName] is not on the tree of clk"
  }
}

# Return the nearest net above both leaves
proc common_net {first second} {
  set above {}
  for {set net $first} {$net ne ""} {set net $::tree_parent($net)} {
    dict set above $net 1
  }
  for {set net $second} {![dict exists $above $net]} {set net $::tree_parent($net)} {}
  return $net
}

# Return how much later the capturing flop is clocked than the launching one
# for hold, both arrivals at the fast corner and the shared pessimism removed
proc hold_skew {launch capture} {
  set common [common_net [[$launch findITerm CLK] getNet] [[$capture findITerm CLK] getNet]]
  return [expr {$::flop_late($capture) - $::flop_early($launch) - $::tree_shared($common)}]
}

# Take the hop's own delay from the present chains, as the hold slack of an
# unbuffered hop plus its skew, and keep the low end of the spread
set own_delays {}
foreach flop $flops {
  set driver [[[$flop findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins "[$flop getName]/SI"] slack_min]
  lappend own_delays [expr {$slack + [hold_skew [$driver getInst] $flop]}]
}
set own_delays [lsort -real $own_delays]
set own_delay [lindex $own_delays [expr {[llength $own_delays] / 20}]]
set skew_limit [expr {$own_delay - $hold_margin}]
puts [format "Scan: a hop's own delay is %.1f ps, so a crossing may be clocked up to %.1f ps later" \
  $own_delay $skew_limit]

# Sum the flops below each net, deepest nets first
foreach net [lreverse $tree_order] {
  set below_count($net) 0
  set below_x($net) 0
  set below_y($net) 0
  if {[info exists leaf_flops($net)]} {
    foreach flop $leaf_flops($net) {
      incr below_count($net)
      incr below_x($net) $::flop_x($flop)
      incr below_y($net) $::flop_y($flop)
    }
  }
  foreach child $children($net) {
    incr below_count($net) $below_count($child)
    incr below_x($net) $below_x($child)
    incr below_y($net) $below_y($child)
  }
}

# Order the leaves depth first from the north-west corner, where the scan
# ports are, taking the nearest branch next. Neighbouring leaves then share
# most of the tree and its pessimism. A leaf that would capture too late
# after the one before counts as 15 um further away.
set core [$block getCoreArea]
set at_x [$core xMin]
set at_y [$core yMax]
set last_leaf ""
set leaf_order {}
set stack [list [list $clock_net]]
while {[llength $stack]} {
  set pending [lindex $stack end]
  if {![llength $pending]} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  set best ""
  set best_cost inf
  foreach net $pending {
    set centre_x [expr {double($below_x($net)) / $below_count($net)}]
    set centre_y [expr {double($below_y($net)) / $below_count($net)}]
    set cost [expr {(abs($centre_x - $at_x) + abs($centre_y - $at_y)) / $dbu}]
    if {$last_leaf ne "" && [info exists leaf_flops($net)] && ![llength $children($net)]} {
      set launch [lindex $leaf_flops($last_leaf) 0]
      set capture [lindex $leaf_flops($net) 0]
      if {[hold_skew $launch $capture] > $skew_limit} {
        set cost [expr {$cost + 15.0}]
      }
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set index [lsearch -exact $pending $best]
  lset stack end [lreplace $pending $index $index]
  if {[info exists leaf_flops($best)]} {
    lappend leaf_order $best
    set last_leaf $best
    set at_x [expr {double($below_x($best)) / $below_count($best)}]
    set at_y [expr {double($below_y($best)) / $below_count($best)}]
  }
  set below {}
  foreach child $children($best) {
    if {$below_count($child) > 0} {
      lappend below $child
    }
  }
  lappend stack $below
}

# Run through each leaf from the flop nearest the last one to the flop
# nearest the next leaf, nearest neighbour first, then untangle the run
set order {}
set previous ""
foreach leaf $leaf_order next_leaf [lrange $leaf_order 1 end] {
  set members $leaf_flops($leaf)
  set entry [lindex $members 0]
  foreach flop $members {
    if {$previous eq "" ? $::flop_y($flop) > $::flop_y($entry) :
        [flop_distance $flop $previous] < [flop_distance $entry $previous]} {
      set entry $flop
    }
  }
  set rest [lsearch -all -inline -not -exact $members $entry]
  set exit ""
  if {$next_leaf ne "" && [llength $rest]} {
    set next_x [expr {double($below_x($next_leaf)) / $below_count($next_leaf)}]
    set next_y [expr {double($below_y($next_leaf)) / $below_count($next_leaf)}]
    set exit_distance inf
    foreach flop $rest {
      set distance [expr {abs($::flop_x($flop) - $next_x) + abs($::flop_y($flop) - $next_y)}]
      if {$distance < $exit_distance} {
        set exit $flop
        set exit_distance $distance
      }
    }
    set rest [lsearch -all -inline -not -exact $rest $exit]
  }
  set run [list $entry]
  while {[llength $rest]} {
    set nearest [lindex $rest 0]
    foreach flop $rest {
      if {[flop_distance $flop [lindex $run end]] < [flop_distance $nearest [lindex $run end]]} {
        set nearest $flop
      }
    }
    lappend run $nearest
    set rest [lsearch -all -inline -not -exact $rest $nearest]
  }
  if {$exit ne ""} {
    lappend run $exit
  }

  # Reverse stretches of the run while that shortens it, ends kept
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < [llength $run] - 3} {incr first} {
      for {set second [expr {$first + 2}]} {$second < [llength $run] - 1} {incr second} {
        set a [lindex $run $first]
        set b [lindex $run [expr {$first + 1}]]
        set c [lindex $run $second]
        set d [lindex $run [expr {$second + 1}]]
        if {[flop_distance $a $c] + [flop_distance $b $d] < [flop_distance $a $b] + [flop_distance $c $d]} {
          set run [concat [lrange $run 0 $first] [lreverse [lrange $run [expr {$first + 1}] $second]] \
            [lrange $run [expr {$second + 1}] end]]
          set improved 1
        }
      }
    }
  }
  lappend order {*}$run
  set previous [lindex $run end]
}
if {[llength $order] != $flop_count} {
  error "Scan: ordered [llength $order] of $flop_count scan flops"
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

# Note the nets that feed the scan inputs and outputs now, to clear up
# later, and free the scan outputs so that they end no chain
set old_nets {}
foreach flop $flops {
  lappend old_nets [[$flop findITerm SI] getNet]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lappend old_nets [$scan_out getNet]
  $scan_out disconnect
}

# Cut the order into chains of equal count and link each from scan_in
# through its flops to scan_out
set total_length 0
set leaf_hops 0
set crossings 0
set allowed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set chain_flops [lrange $order $first $last]

  # Move the nearest flop that may end a chain to the end
  set end [expr {[llength $chain_flops] - 1}]
  while {![may_end_chain [lindex $chain_flops $end]]} {
    incr end -1
  }
  set chain_flops [concat [lreplace $chain_flops $end $end] [list [lindex $chain_flops $end]]]

  # Link the flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  set previous ""
  set length 0
  set longest_hop 0
  foreach flop $chain_flops {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $previous_net
    if {$previous ne ""} {
      set hop [flop_distance $previous $flop]
      set length [expr {$length + $hop}]
      set longest_hop [expr {max($longest_hop, $hop)}]
      if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr leaf_hops
      } else {
        incr crossings
        if {[hold_skew $previous $flop] <= $skew_limit} {
          incr allowed
        }
      }
    }
    set previous $flop
    set previous_net [output_net $flop]
  }

  # Move scan_out to the last flop
  [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
  set total_length [expr {$total_length + $length}]
  puts [format "Scan: chain %d has %d flops, %.0f um from flop to flop, longest hop %.1f um" \
    $chain [llength $chain_flops] [expr {double($length) / $dbu}] [expr {double($longest_hop) / $dbu}]]
}
puts [format "Scan: %d hops stay in a clock leaf, %d cross to another, %d of them clocked early enough" \
  $leaf_hops $crossings $allowed]
puts [format "Scan: %.0f um from flop to flop in all" [expr {double($total_length) / $dbu}]]

# Remove the buffers and scan nets that fed only the old links. A functional
# net keeps its functional loads, so it never comes up here.
set removed_buffers 0
set removed_nets 0
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  set driver [$net getFirstOutput]
  if {$loaded || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {[$net getName] eq "[$inst getName]_scan"} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
    continue
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] != 1 || $outputs != 1 || [string match ICG* $master]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_buffers
  incr removed_nets
  if {[lsearch -exact $queue [lindex $inputs 0]] < 0} {
    lappend queue [lindex $inputs 0]
  }
}
puts "Scan: removed $removed_buffers buffers and $removed_nets nets of the old links"

# Count the scan inputs that hold repair will have to pad
estimate_parasitics -placement
set short_count 0
foreach flop $flops {
  if {[get_property [get_pins "[$flop getName]/SI"] slack_min] < $hold_margin} {
    incr short_count
  }
}
puts "Scan: $short_count of $flop_count scan inputs under the hold margin of $hold_margin ps"
