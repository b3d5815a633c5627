# Functional constraints that create no clock
current_design aon_matcher
set_case_analysis 0 [get_ports {scan_en}]
