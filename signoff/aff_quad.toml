include = "signoff/aff_quad.limits.toml"
design = "designs/aff_quad.json"

[files]
synth = "build/aff_quad/results/asap7/aff_quad/base/1_2_yosys.v"
odb = "build/aff_quad/results/asap7/aff_quad/eco/6_final.odb"
gds = "build/aff_quad/results/asap7/aff_quad/eco/6_final.gds"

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

# Hold inside a quadrant reads 4 to 6 ps worse in flat timing than in its own
# sign-off, so the quadrant keeps 5 ps of hold at the fast corner.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005
