# Calamander-AON constraints

# Read a setting from Tcl or the environment
proc aon_setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# The sign-off run names the mode. Without it the layout flow times the
# functional clock with scan_en free, so that shift paths get hold repair.
set mode [aon_setting SIGNOFF_MODE flow]

# Main clock. The faster grade gives its functional period in AON_PERIOD_PS.
set func_period [aon_setting AON_PERIOD_PS 1250]
if {$mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period $func_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because their Liberty views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_delay 500
set event_input_delay [aon_setting EVENT_INPUT_DELAY_PS $link_delay]
set leg_output_delay [aon_setting LEG_OUTPUT_DELAY_PS $link_delay]

# Event link
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$outside -max $event_input_delay $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs
set_output_delay {*}$outside -max $link_delay [get_ports ev_ready]
set_output_delay {*}$outside -min 0 [get_ports ev_ready]

# Order link
set order_inputs [get_ports {ord_valid ord_data[*]}]
set_input_delay {*}$outside -max $link_delay $order_inputs
set_input_delay {*}$outside -min 0 $order_inputs
set_output_delay {*}$outside -max $link_delay [get_ports ord_ready]
set_output_delay {*}$outside -min 0 [get_ports ord_ready]

# Leg link
set leg_outputs [get_ports {leg_valid leg_data[*]}]
set_output_delay {*}$outside -max $leg_output_delay $leg_outputs
set_output_delay {*}$outside -min 0 $leg_outputs
set_input_delay {*}$outside -max $link_delay [get_ports leg_ready]
set_input_delay {*}$outside -min 0 [get_ports leg_ready]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $link_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $link_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Hold scan_en for the mode
if {$mode eq "func"} {
    # Functional mode: scan_en is low, so scan multiplexers pass functional
    # data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_en is high, so every flop loads its scan input and
    # every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Reset request
# rst_n is asynchronous and feeds only the first stage of the reset
# synchronizer. Bound that wire by the functional period less the link
# budget (750 ps at 1250 ps), the on-chip share of a link input, so that a
# reset edge reaches the synchronizer within the cycle in every mode.
set reset_bound [expr {$func_period - $link_delay}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# A synchronizer stage needs no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
