include = ["signoff/aon_matcher.limits.toml", "signoff/block.toml", "signoff/feed_tall.toml",
           "signoff/$variant.toml"]
name = "aon_matcher-$variant"
design = "$design"

# The fix revisions take their design file with -D design=eco/design_fix.json,
# since an included file cannot override this one
[vars]
variant = "base"
design = "design.json"
