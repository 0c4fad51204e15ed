# AFF top level: the specification's limits
kind = "block"
kit = "asap7"

# size ceiling of the top's own logic: twice the 16,000-cell estimate
cells = 32000

[limits]
# share of the 2.5% static drop budget, the rest is the quadrants'
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "evt_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "evt_out_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# neighbouring blocks on the same die, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.0

# events accepted per 1,000 cycles at each quadrant input, banks spread, outputs always ready
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# the same with every event of a quadrant on one bank
[[goal]]
figure = "bench_single_bank_events_per_kcycle"
min = 500

# worst event-in to filtered-event-out latency without contention
[[goal]]
figure = "bench_event_latency_cycles"
max = 7

# pass-through latency, exactly two cycles
[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# outline at RTL freeze: 509.544 x 315.36 um (1.6:1) around the four quadrant outlines
[[goal]]
figure = "die_area_um2"
max = 160700
