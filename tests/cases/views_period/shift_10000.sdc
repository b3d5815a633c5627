# Shift constraints of a hand-off view, cut to the lines that the period
# check reads
current_design aon_matcher
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_case_analysis 1 [get_ports {scan_en}]
