# Worst setup path of each class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASSES_ODB) $::env(CLASSES_SDC)

# Time a built tree as the flow does after it, or ideal clocks before it
if {$::env(CLASSES_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $::env(AON_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Estimate the wires from placement, or from global routes made afresh
if {$::env(CLASSES_WIRES) eq "global_route"} {
  source $::env(PROJECT_DIR)/flow/grt_prepare.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Find cells by hierarchical name, with either separator
proc cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {/ . \\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  return [get_cells $found]
}

# Report the worst path of a class and where its ends stand
proc report_class {title args} {
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "Path classes: $title has no path"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set places {}
  foreach pin [list $start $end] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      lappend places "port"
    } else {
      set box [$inst getBBox]
      lappend places [format "(%.0f, %.0f)" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
  }
  puts [format "Path classes: %-22s %7.1f ps  %s %s -> %s %s" $title [get_property $path slack] \
    [get_full_name $start] [lindex $places 0] [get_full_name $end] [lindex $places 1]]
}

set all_rows [cells_named {^g_bank\[\d+\]\.u_slice\.(.*\.)?(row\[|fall\[|fall_q)}]
set all_gates [cells_named {^g_bank\[[0-9]+\]\.u_slice\.u_row_gate\.}]
set depth_macros [cells_named {^g_bank\[[0-9]+\]\.u_slice\.u_sram\.u_macro$}]
set staged_rows [cells_named {^g_bank\[\d+\]\.u_slice\.(.*\.)?next_(row\[|fall\[|fall_q)}]
set entry_macros [cells_named {^u_list_mgr\.u_entry_(lo|hi)\.u_macro$}]
set narrow_macros [cells_named {^u_list_mgr\.u_(htc|free)\.u_macro$}]
set all_macros [concat $depth_macros $entry_macros $narrow_macros]

# Count the depth banks present
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^g_bank\[(\d+)\]\.u_slice\.u_sram\.u_macro$} [string map {/ . \\ {}} [$inst getName]] -> bank]} {
    lappend banks $bank
  }
}
set banks [lsort -integer -unique $banks]
if {![llength $banks]} {
  error "Path classes: no depth bank found"
}

# Judge loop into each slice: from the other slices' rows, which reach it
# only through the judge's gather and fire
foreach bank $banks {
  set others [cells_named "^g_bank\\\[\[^$bank\]\\\]\\.u_slice\\.(.*\\.)?(row\\\[|fall\\\[|fall_q)"]
  set targets [cells_named "^g_bank\\\[$bank\\\]\\.u_slice\\.((.*\\.)?(row\\\[|fall\\\[|fall_q)|u_row_gate\\.)"]
  report_class "judge loop, slice $bank" -from $others -to $targets
}
report_class "slice rows, any" -from $all_rows -to [concat $all_rows $all_gates]
report_class "size copies to takes" -from [cells_named {^g_bank\[\d+\]\.u_slice\.size\[}] \
  -to [cells_named {^g_bank\[\d+\]\.u_slice\.g_snapshot}]
report_class "event update" -from $depth_macros -to [concat $staged_rows \
  [get_pins -of_objects $depth_macros -filter "direction == input"]]
report_class "walk hop" -from $entry_macros -to [get_pins -of_objects $entry_macros -filter "name =~ addr_in*"]
report_class "leg record" -to [cells_named {^u_leg_out\.(out|skid)_data\[}]
report_class "SRAM inputs" -to [get_pins -of_objects $all_macros -filter "direction == input"]
report_class "SRAM outputs" -from $all_macros
report_class "input ports" -from [all_inputs]
report_class "output ports" -to [all_outputs]
report_class "worst path"
report_worst_slack -max -digits 1
report_tns -digits 1
