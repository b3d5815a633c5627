# 900 MHz grade
include = ["signoff/aon_matcher_fast.limits.toml", "signoff/block.toml", "signoff/feed_tall.toml"]
name = "aon_matcher_fast"
design = "fast/design.json"

[files]
synth = "build/fast/synth/aon_matcher.v"
def = "build/fast_layout/results/asap7/aon_matcher/fast/6_final.def"
gds = "build/fast_layout/results/asap7/aon_matcher/fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]
vars = { AON_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]
vars = { AON_PERIOD_PS = "1111" }

# Invert the largest-size compare of the size patch, which the grade's
# sources carry
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make fast-source"
fails = "bench"
