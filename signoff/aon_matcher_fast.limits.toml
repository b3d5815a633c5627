# aon_matcher_fast: the specification's limits of the 900 MHz grade

kind = "block"
kit = "asap7"

# ceiling of twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# power taken by each macro instance, scaled from 800 to 900 MHz
[power.macro_mw]
fakeram_256x128 = 3.375
fakeram7_256x32 = 1.125

# main clock, 900 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets of the base revision hold in every mode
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

# the same outline as the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 39711

# the 800 MHz grade's 48 mW at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 54.0

# at most about 5% above the 800 MHz grade's 6,445.5 um2
[[goal]]
figure = "cell_area_um2"
max = 6800
