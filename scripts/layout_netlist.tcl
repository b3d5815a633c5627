# Functional netlist of a layout

# Read the kit, the SRAMs and the layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Write the logic without taps, fill and decaps
set netlist $::env(LAYOUT_NETLIST)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# Keep the scan outputs when two layouts are compared
if {[info exists ::env(LAYOUT_KEEP_SCAN)] && $::env(LAYOUT_KEEP_SCAN)} {
    puts "layout_netlist: wrote $netlist with the scan_out port"
} else {
    # Turn the scan outputs into inner wires. Stitching rewired them, while the
    # RTL ties them low, so the functional comparison leaves them out.
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set split [string first ");" $text]
    set ports [string range $text 0 $split]
    set body [string range $text [expr {$split + 1}] end]
    regsub -all {,\s*scan_out\M} $ports {} ports
    if {![regsub {\moutput (\[[0-9]+:[0-9]+\] )?scan_out;} $body {wire \1scan_out;} body]} {
        error "layout_netlist: $netlist declares no scan_out"
    }
    set handle [open $netlist w]
    puts -nonewline $handle $ports$body
    close $handle
    puts "layout_netlist: wrote $netlist without the scan_out port"
}
