# Routed timing repair

# Time the routed block as sign-off does, with the constraints read again
# so that the port budgets count from the routed tree
set ::clock_tree_built 1
read_sdc $::env(AON_SDC_FILE)
set_propagated_clock [all_clocks]
set extract_args [list -for_timing -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args
puts "Routed repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold on extracted wires and route the changes. This is
# the flow's only hold repair, since extraction read hold within 9.7 ps of
# sign-off on every endpoint under 50 ps, inside the 10 ps margin.
set hold_args {}
if {[info exists ::env(AON_ROUTED_HOLD_MISSED_ONLY)] && $::env(AON_ROUTED_HOLD_MISSED_ONLY)} {
  lappend hold_args -hold_args -hold_missed_only
}
repair_routed_timing -setup_margin $::env(AON_ROUTED_SETUP_MARGIN) -hold_margin $::env(AON_ROUTED_HOLD_MARGIN) \
  -extract_args $extract_args {*}$hold_args
puts "Routed repair: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
