include = "signoff/aff_top.limits.toml"
design = "designs/aff_top.json"

[files]
synth = "build/aff_top/results/asap7/aff_top/base/1_2_yosys.v"
odb = "build/aff_top/results/asap7/aff_top/eco/6_final.odb"
gds = "build/aff_top/results/asap7/aff_top/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "aff_quad"
lef = "build/aff_quad/views/aff_quad.lef"
gds = "build/aff_quad/results/asap7/aff_quad/eco/6_final.gds"
lib = { slow = "build/aff_quad/views/aff_quad_slow.lib", typical = "build/aff_quad/views/aff_quad_typical.lib", fast = "build/aff_quad/views/aff_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/aff_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aff_top.shift.sdc"]

# Shift keeps the functional port delays
[[timing.port]]
name = "evt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "evt_out_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Scan ports leave about 200 ps of the cycle for the wire to a quadrant's scan pins
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.100]

# Both resets are asynchronous at the pins and synchronized on assertion and release
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "outside pins; each enters a two-flop synchronizer of its own clock, and axi_aresetn also gates the two AXI response valids on their way to the ports"

# Scan flops and chains are put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# AXI4-Lite answers only OKAY (00) and SLVERR (10), and every register is a 32-bit word
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bit 0 of a response is 0 for both OKAY and SLVERR, the only responses the slave gives"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and memory windows are word addressed, so the byte offset within a word is not read"
