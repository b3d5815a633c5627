# Functional constraints of the timing views written without a period, so
# that the constraints' default of 1,250 ps holds, cut to the lines that the
# period check reads
set ::SIGNOFF_MODE func
set ::EVENT_INPUT_DELAY_PS 625
set ::LEG_OUTPUT_DELAY_PS 625
set func_period [aon_setting AON_PERIOD_PS 1250]
