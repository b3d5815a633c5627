# Fix revision of the late change

[files]
synth = "build/fix/synth/aon_matcher.v"
def = "build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.def"
gds = "build/eco_fix_layout/results/asap7/aon_matcher/eco_fix/6_final.gds"

# Hold the change to the routed late change, in metal only. The spares and
# their ties are reconnected where they stand, and the router takes the
# touched nets again on M1 to M7 and the vias between them, which may
# change. The layers above, which carry only the power grid, are held.
[frozen]
start = "build/eco/results/asap7/aon_matcher/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: two spare gates and their tie are reconnected, and five nets are routed again on M1 to M7"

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
