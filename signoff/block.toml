# Macros, scan and reset of every revision, the grade and the derivative.
# The power feed depends on the outline: signoff/feed_tall.toml and
# signoff/feed_wide.toml.

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after floorplan and placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset request is asynchronous and enters only the two-flop synchronizer u_reset_sync"
