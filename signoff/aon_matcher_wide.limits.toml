# aon_matcher_wide: the specification's limits of the block in the turned slot

kind = "block"
kit = "asap7"

# ceiling of twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# power taken by each macro instance
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets of the second chip's top level hold in every mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained events with nothing firing
[[goal]]
figure = "bench_event_interval"
max = 2.0

# a cascade of single-leg fills
[[goal]]
figure = "bench_judge_interval"
max = 1.0

# event acceptance to the first leg, uncontended
[[goal]]
figure = "bench_first_leg_cycles"
max = 8

# the same area as the 800 MHz slot, turned
[[goal]]
figure = "die_area_um2"
max = 39711

# the 800 MHz grade's power at the workload
[[goal]]
figure = "power_mw"
max = 48.0

# release 1.2's 6,445.5 um2 plus 4% for the repair of a new floorplan
[[goal]]
figure = "cell_area_um2"
max = 6700
