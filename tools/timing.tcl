# Calamander-AON netlist paths

set netlist [lindex $argv 0]
set port_delay [lindex $argv 1]
set out_file [lindex $argv 2]

# Give the late-change ports the delay asked for
set EVENT_INPUT_DELAY_PS $port_delay
set LEG_OUTPUT_DELAY_PS $port_delay

# Read the libraries as synthesis does
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set macros {fakeram_256x128 fakeram7_256x32}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
set macro_libs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty $macro_libs

# Time the netlist as written
read_rtl -top aon_matcher $netlist
link_design -as_written
read_sdc -read_dir /opt/signoff flow/aon_matcher.sdc

# Name the paths of the timing budget by their start and end
set row [get_cells -hierarchical g_bank*.u_slice.row*]
set banks [get_cells -hierarchical g_bank*.u_slice.u_sram.u_macro]
set staged [get_cells -hierarchical g_bank*.u_slice.next_*]
set takes [get_cells -hierarchical g_bank*.u_slice.g_snapshot*take_q*]
set entries [get_cells -hierarchical u_list_mgr.u_entry_*.u_macro]
set entry_address [get_pins -hierarchical u_list_mgr.u_entry_*.u_macro/addr_in*]
set path_groups [list \
    worst          {}                                           {} \
    judge_loop     $row                                         $row \
    event_update   $banks                                       [concat $banks $staged] \
    leg_snapshot   $row                                         $takes \
    walk_hop       $entries                                     $entry_address \
    event_inputs   [get_ports {ev_valid ev_data[*]}]             {} \
    other_inputs   [get_ports {ord_valid ord_data[*] leg_ready}] {} \
    scan_inputs    [get_ports {scan_en scan_in[*]}]              {} \
    link_outputs   {}                                           [get_ports {ev_ready ord_ready}] \
    leg_outputs    {}                                           [get_ports {leg_valid leg_data[*]}] \
]

# Report each group to a file of its own, then gather the worst slacks
set summary [list "Slow corner, ideal clocks, wire loads by fan-out, nets that layout buffers still unbuffered"]
foreach {group from to} $path_groups {
    set part $out_file.$group
    set options [list -path_count 3 -digits 1]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    puts "timing: reporting $group"
    report_checks {*}$options > $part
    set handle [open $part]
    set text [read $handle]
    close $handle
    set slack none
    set endpoint none
    regexp {Endpoint (\S+), slack (\S+)} $text -> endpoint slack
    lappend summary [format "slack %-14s %10s ps  port delay %s ps  at %s" $group $slack $port_delay $endpoint]
    append report "=== $group\n$text\n"
    file delete $part
}

# Write the summary first, then the paths
set handle [open $out_file w]
puts $handle [join $summary \n]
puts $handle ""
puts -nonewline $handle $report
close $handle
