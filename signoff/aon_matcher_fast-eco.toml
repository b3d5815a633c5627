# Late change on the 900 MHz grade, made by the late change's script on the
# routed grade
include = ["signoff/aon_matcher_fast.limits.toml", "signoff/block.toml", "signoff/feed_tall.toml"]
design = "fast/design.json"

[files]
synth = "build/fast/synth/aon_matcher.v"
def = "build/fast_eco_layout/results/asap7/aon_matcher/fast/6_final.def"
gds = "build/fast_eco_layout/results/asap7/aon_matcher/fast/6_final.gds"

# Hold the change to the routed grade. The leg link's pin shapes, leg_ready
# among them, move 60 um south, so they alone are excepted from the pin
# check.
[frozen]
start = "build/fast_layout/results/asap7/aon_matcher/fast/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["leg_valid", "leg_ready", "leg_data*"]
reason = "the late change moves the leg link 60 um south along the west edge, bit order unchanged"

# The grade's period, with the event input and leg output delays raised to
# the late change's 625 ps
[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]
vars = { AON_PERIOD_PS = "1111", EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]
vars = { AON_PERIOD_PS = "1111", EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

# Late-change budgets of the event inputs and leg outputs. leg_ready keeps
# the 500 ps input budget of the locked limits.
[[timing.port]]
name = ["ev_valid", "ev_data*"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["leg_valid", "leg_data*"]
output_ns = [0.0, 0.625]

# Invert the largest-size compare of the size patch, which the grade's
# sources carry
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make fast-source"
fails = "bench"
