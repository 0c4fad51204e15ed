# AFF quadrant partition: the specification's limits
kind = "block"
kit = "asap7"

# size ceiling: twice the 24,000-cell estimate
cells = 48000

[limits]
# share of the 2.5% static drop budget, the rest is the top grid's
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x128 = 3.0

# events accepted per 1,000 cycles, banks spread, output always ready
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# the same with every event on one bank
[[goal]]
figure = "bench_single_bank_events_per_kcycle"
min = 500

# worst event-in to filtered-event-out latency without contention
[[goal]]
figure = "bench_event_latency_cycles"
max = 7

# outline at RTL freeze: 215.73 x 143.64 um, the core sized at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 31000
