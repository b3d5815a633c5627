# aon_matcher_quad: the specification's limits of the four-bank derivative

kind = "block"
kit = "asap7"

# ceiling of twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# power taken by each macro instance: a 256x256 reads or writes twice the
# bits of a 256x128 in each access, so the macros draw 32 mW as in the base
[power.macro_mw]
fakeram7_256x256 = 6.0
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

# Port budgets of the first chip's top level hold in every mode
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

# the first chip's slot: 53% starting utilization, 2:1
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
