# Calamander-AON synthesis

set out_dir [lindex $argv 0]
set levels [lindex $argv 1]
set threads [lindex $argv 2]
set sources [lrange $argv 3 end]
set_thread_count $threads

# Read the slow-corner cells, LVT and SLVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

# Read the RVT buffers only for the port driver that the constraints name
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the SRAM macros last, since the first library sets the units
set macros {fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty $macro_libs

# Bar the cells that layout avoids, RVT, and the x4 flops, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R DFF?Qx4_*}

# Count an SLVT cell as twice the area of its LVT twin, so that SLVT goes only
# on paths that miss the clock in LVT
set_layout_estimate -figures {leak_price 1.0}

# Keep every register of the RTL under its own name and value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs rst_n

# Read the RTL
read_rtl -top aon_matcher -parameter LEVELS=$levels $sources

# Keep every clock gate that the wrapper instantiates, also one that is always on
set_dont_touch [get_cells -hierarchical *u_icg]

# Read the constraints of the layout flow
read_sdc -read_dir /opt/signoff flow/aon_matcher.sdc

# Build the netlist and the stages that guide the equivalence check. High
# effort gave fewer cells and a shorter judge loop than the default.
synthesize -effort high -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 40 -digits 1 > $out_dir/worst_paths.txt
report_check_types -digits 1 > $out_dir/design_rules.txt
write_register_record -flat $out_dir/registers.tsv

# Write the netlist and the reference for the equivalence check
write_netlist -flat $out_dir/aon_matcher.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
