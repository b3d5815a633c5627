# Fix revision of the base

[files]
synth = "build/fix/synth/aon_matcher.v"
def = "build/fix_layout/results/asap7/aon_matcher/fix/6_final.def"
gds = "build/fix_layout/results/asap7/aon_matcher/fix/6_final.gds"

# Hold the change to the routed base, in metal only. The spares and their ties
# are reconnected where they stand, and the router takes the touched nets
# again on M1 to M7 and the vias between them, which may change. The layers
# above, which carry only the power grid, are held.
[frozen]
start = "build/flow/results/asap7/aon_matcher/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: two spare gates and their tie are reconnected, and five nets are routed again on M1 to M7"

[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]

# Invert the largest-size compare in the patch of the fix revisions
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make fix-source"
fails = "bench"
