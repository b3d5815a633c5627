# Block in the turned slot, with the fix revisions' function at 800 MHz
include = ["signoff/aon_matcher_wide.limits.toml", "signoff/block.toml", "signoff/feed_wide.toml"]
name = "aon_matcher_wide"
design = "wide/design.json"

[files]
synth = "build/fix/synth/aon_matcher.v"
def = "build/wide_layout/results/asap7/aon_matcher/wide/6_final.def"
gds = "build/wide_layout/results/asap7/aon_matcher/wide/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/aon_matcher.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aon_matcher.sdc"]

# Invert the largest-size compare of the size patch, which the derivative's
# sources carry
[[fault]]
patch = "tests/faults/fix_size_compare.patch"
build = "make fix-source"
fails = "bench"
