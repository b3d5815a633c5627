# Late change on the four-bank derivative, made by the late change's script
# on the routed derivative
include = ["signoff/aon_matcher_quad.limits.toml", "signoff/block.toml", "signoff/feed_tall.toml"]
design = "quad/design.json"

[files]
synth = "build/quad/synth/aon_matcher.v"
def = "build/quad_eco_layout/results/asap7/aon_matcher/quad/6_final.def"
gds = "build/quad_eco_layout/results/asap7/aon_matcher/quad/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Hold the change to the routed derivative. The leg link's pin shapes,
# leg_ready among them, move 60 um south, so they alone are excepted from
# the pin check.
[frozen]
start = "build/quad_layout/results/asap7/aon_matcher/quad/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["leg_valid", "leg_ready", "leg_data*"]
reason = "the late change moves the leg link 60 um south along the west edge, bit order unchanged"

# Raise the event input and leg output delays to the late change's 625 ps
[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]
vars = { EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]
vars = { EVENT_INPUT_DELAY_PS = "625", LEG_OUTPUT_DELAY_PS = "625" }

# Late-change budgets of the event inputs and leg outputs. leg_ready keeps
# the 500 ps input budget of the locked limits.
[[timing.port]]
name = ["ev_valid", "ev_data*"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["leg_valid", "leg_data*"]
output_ns = [0.0, 0.625]

# Invert the largest-size compare of the size patch, which the derivative's
# sources carry under the four-bank patch
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make quad-source"
fails = "bench"
