# Four-bank derivative, with the fix revisions' function in the base's
# outline at 800 MHz
include = ["signoff/aon_matcher_quad.limits.toml", "signoff/block.toml", "signoff/feed_tall.toml"]
name = "aon_matcher_quad"
design = "quad/design.json"

[files]
synth = "build/quad/synth/aon_matcher.v"
def = "build/quad_layout/results/asap7/aon_matcher/quad/6_final.def"
gds = "build/quad_layout/results/asap7/aon_matcher/quad/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]

# Invert the largest-size compare of the size patch, which the derivative's
# sources carry under the four-bank patch
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make quad-source"
fails = "bench"
