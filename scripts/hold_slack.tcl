# Hold slack of every endpoint under the flow's estimates

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set ::clock_tree_built 1
read_sdc $::env(AON_SDC_FILE)
set_propagated_clock [all_clocks]
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

# Write the worst hold slack of each endpoint at the fast corner
proc write_slacks {name} {
  set handle [open [file join $::out_dir $name.tsv] w]
  set count 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 200] {
    puts $handle "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    incr count
  }
  close $handle
  puts "Hold slack: $name, $count endpoints under 200 ps"
}

# Time on placement estimates, extraction and global routes
estimate_parasitics -placement
write_slacks placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $out_dir extracted.spef]
read_spef [file join $out_dir extracted.spef]
write_slacks extracted
if {[catch {global_route} message]} {
  puts "Hold slack: no global routes on this database ($message)"
} else {
  estimate_parasitics -global_routing
  write_slacks global_route
}
