# Functional constraints of the timing views of a 1,111 ps revision at the
# late change's budgets, cut to the lines that the period check reads
set ::SIGNOFF_MODE func
set ::AON_PERIOD_PS 1111
set ::EVENT_INPUT_DELAY_PS 625
set ::LEG_OUTPUT_DELAY_PS 625
set func_period [aon_setting AON_PERIOD_PS 1250]
