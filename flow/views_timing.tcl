# Timing view of one corner

# Read one corner's libraries and the routed block
set corner $::env(VIEWS_CORNER)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Read the extracted wires
read_spef $::env(VIEWS_SPEF)

# Time the built tree with the mode's constraints
set ::clock_tree_built 1
if {[info exists ::env(VIEWS_MODE)]} {
    set ::SIGNOFF_MODE $::env(VIEWS_MODE)
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the corner
puts "views_timing: corner $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the Liberty model or the resolved constraints
set output $::env(VIEWS_OUTPUT)
if {[file extension $output] eq ".lib"} {
    write_timing_model -library_name $::env(VIEWS_NAME)_$corner -cell_name aon_matcher $output
} else {
    write_sdc $output
}
puts "views_timing: wrote $output"
