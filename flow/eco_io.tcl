# Late-change I/O ECO

# One script serves every start layout. The start database and its
# constraints come in by ECO_START_ODB and ECO_START_SDC, in the flow's
# results folder, where the change is written. The constraints take the
# period from AON_PERIOD_PS, 1,250 ps where it is unset, and the layout
# settings (libraries, macros, margins) are the start layout's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Return the instances that count against the change limit
proc counted_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lappend result $inst
  }
  return $result
}

# Return the leg link's ports
proc leg_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^leg_(valid|ready|data\[[0-9]+\])$} [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Port groups of the late change: name, ports and path direction
set port_groups {
  "event inputs" {ev_valid ev_data[*]} from
  "leg outputs" {leg_valid leg_data[*]} to
  "leg ready" {leg_ready} from
}

# Report the worst slack of each leg and event port group over both
# corners, then at each corner alone
proc report_port_slacks {label} {
  foreach {group ports kind} $::port_groups {
    foreach delay {max min} {
      set path [find_timing_paths -$kind [get_ports $ports] -path_delay $delay -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
      puts [format "ECO: %s, %s %s slack %s ps" $label $group $delay $slack]
    }
  }
  foreach corner $::env(CORNERS) {
    foreach {group ports kind} $::port_groups {
      set slacks {}
      foreach delay {max min} {
        set path [find_timing_paths -$kind [get_ports $ports] -path_delay $delay -corner $corner \
                    -sort_by_slack -group_path_count 1]
        lappend slacks [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      }
      puts [format "ECO: %s, %s corner, %s setup %s hold %s ps" $label $corner $group {*}$slacks]
    }
  }
}

# Record the cells before the change
set start_cells [dict create]
foreach inst [counted_instances] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "ECO: [dict size $start_cells] standard cells in the start layout"

# Time the start layout at the late change's budgets
set ::env(EVENT_INPUT_DELAY_PS) 625
set ::env(LEG_OUTPUT_DELAY_PS) 625
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts [format "ECO: clock clk, period %.1f ps" [get_property [get_clocks clk] period]]
estimate_parasitics -global_routing
report_port_slacks "start pins"

# Move the leg link 60 um south on the same M4 tracks. The new span
# overlaps the old one, so the pins go from the south end first, each onto
# a track that its neighbour has already left.
set move [expr {round(60.0 * $dbu)}]
set m4_pitch [[$tech findLayer M4] getPitch]
if {$move % $m4_pitch != 0} {
  error "ECO: the move is no whole number of M4 tracks"
}
set leg_pins {}
foreach bterm [leg_ports] {
  lappend leg_pins [list [[[lindex [$bterm getBPins] 0] getBBox] yMin] $bterm]
}
set leg_nets {}
foreach entry [lsort -integer -index 0 $leg_pins] {
  set bterm [lindex $entry 1]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {(double([$box yMin] + [$box yMax]) / 2 - $move) / $dbu}]
  set target [expr {[$box yMin] - $move}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] \
    -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  set placed [[lindex [$bterm getBPins] 0] getBBox]
  if {[$placed yMin] != $target || [$placed xMin] != [$box xMin]} {
    error "ECO: [$bterm getName] landed off its track"
  }
  lappend leg_nets [$bterm getNet]
}
puts "ECO: moved [llength $leg_nets] leg pins by [expr {$move / $m4_pitch}] M4 tracks"

# Lock every placed cell so that only the ECO's own cells can move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Route the leg nets again
global_route -start_incremental
foreach net $leg_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_port_slacks "moved pins, global routes"

# Find the port paths that miss the flow's margins
set setup_margin $::env(AON_ROUTED_SETUP_MARGIN)
set hold_margin $::env(AON_ROUTED_HOLD_MARGIN)
set port_nets $leg_nets
foreach port [get_ports {ev_valid ev_data[*]}] {
  lappend port_nets [[$block findBTerm [get_full_name $port]] getNet]
}
set missing 0
foreach {ports kind} {{ev_valid ev_data[*] leg_ready} from {leg_valid leg_data[*]} to} {
  foreach {delay margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -$kind [get_ports $ports] -path_delay $delay -slack_max $margin \
                    -group_path_count 1000] {
      incr missing
    }
  }
}
puts "ECO: $missing port paths under the margins of $setup_margin ps setup and $hold_margin ps hold"

# Repair the port nets alone, with buffers and sizes, every other cell and
# net held untouched and locked. The leg wires grow by up to 60 um, which
# took ten of their drivers 6 to 46 ps over the slow corner's 320 ps slew
# limit at sign-off, so slew and load are repaired with a margin on every
# run, and timing where a port path misses the flow's margins.
remove_fillers
set repairable [dict create]
foreach net $port_nets {
  foreach iterm [$net getITerms] {
    dict set repairable [[$iterm getInst] getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $repairable [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $port_nets $net] < 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $locked {
  if {[dict exists $repairable [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
global_route -start_incremental
repair_design -slew_margin $::env(AON_ECO_SLEW_MARGIN) -cap_margin $::env(AON_ECO_SLEW_MARGIN)
if {$missing > 0} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
report_port_slacks "repaired, global routes"
report_check_types -max_slew -max_capacitance -violators

# Route in detail and fill the rows
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

# Time the routed change on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_port_slacks "moved pins, extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report the worst setup path of each port group at the slow corner, stage
# by stage, so that the record can say where its time goes
foreach {group ports kind} $port_groups {
  puts "ECO: worst setup path of the $group, slow corner, extracted"
  report_checks -$kind [get_ports $ports] -path_delay max -corner [lindex $::env(CORNERS) 0] \
    -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1
}

# Count the cells added, resized and moved against 3% of the start layout
set added 0
set resized 0
set moved 0
foreach inst [counted_instances] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
}
set changed [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
puts [format "ECO: %d added, %d resized, %d moved, %.3f%% of %d cells (limit 3%%)" \
  $added $resized $moved $share [dict size $start_cells]]
if {$share > 3.0} {
  error "ECO: the change touches more than 3% of the cells"
}

# Write the ECO layout
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
