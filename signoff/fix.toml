# Fix revision of the base

[files]
synth = "build/fix/synth/aon_matcher.v"
def = "build/fix_layout/results/asap7/aon_matcher/fix/6_final.def"
gds = "build/fix_layout/results/asap7/aon_matcher/fix/6_final.gds"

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
