include = "signoff/aff_quad.limits.toml"
design = "designs/aff_quad_b0.json"

# Results of the B0 ECO, which starts from the A0 routed database
[files]
synth = "build/aff_quad/results/asap7/aff_quad/b0/1_2_yosys.v"
odb = "build/aff_quad/results/asap7/aff_quad/b0/6_final.odb"
gds = "build/aff_quad/results/asap7/aff_quad/b0/6_final.gds"

# B0 is a metal-only change of the A0 routed database. Placement, the clock tree, every
# layer below M1, the pins and the outline stay, and only spare cells take new logic.
[frozen]
start = "build/aff_quad/results/asap7/aff_quad/eco/6_final.odb"
keep = ["placement", "clock_tree", "base_layers", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# As in A0: hold inside a quadrant reads 4 to 6 ps worse in flat timing than in its
# own sign-off, so the quadrant keeps 5 ps of hold at the fast corner.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/aff_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_quad.shift.sdc"]

# Port budgets: the top's budgets plus its own wire and buffer delay, as the
# constraints document derives them. Shift keeps the same delays.
[[timing.port]]
name = "evt_in_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "evt_out_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "est_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "quad_id*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]

# Neighbouring blocks on the same die, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains are put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after placement"

# Mutants go into aff_quad_decide, where B0 changes the count rule, and into aff_quad, which holds the bypass of
# the X loop and cannot be kept. A0's own configuration draws mutants over all the other modules.

[[mutants.keep]]
module = "aff_bank_slice"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_bounds"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_input"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_map"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_output"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_region_table"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_sample"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_quad_scrub"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_clock_gate"
reason = "unchanged from A0"
