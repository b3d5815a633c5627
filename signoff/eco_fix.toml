# Fix revision of the late change

[files]
synth = "build/fix/synth/aon_matcher.v"
def = "build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def"
gds = "build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.gds"

# Raise the event input and leg output delays to the late change's 625 ps
[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]
vars = { EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]
vars = { EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

# Late-change budgets of the event inputs and leg outputs
[[timing.port]]
name = ["ev_valid", "ev_data*"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["leg_valid", "leg_data*"]
output_ns = [0.0, 0.625]

# Invert the largest-size compare in the patch of the fix revisions
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make fix-source"
fails = "bench"
