include = "signoff/aff_top.limits.toml"
design = "designs/aff_top_b0.json"

# Results of the B0 ECO, which starts from the A0 routed database
[files]
synth = "build/aff_top/results/asap7/aff_top/b0/1_2_yosys.v"
odb = "build/aff_top/results/asap7/aff_top/b0/6_final.odb"
gds = "build/aff_top/results/asap7/aff_top/b0/6_final.gds"

# B0 is a metal-only change of the A0 routed database. Placement, the clock tree, every
# layer below M1, the pins and the outline stay, and only spare cells take new logic.
[frozen]
start = "build/aff_top/results/asap7/aff_top/eco/6_final.odb"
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

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "aff_quad"
lef = "build/aff_quad/b0_views/aff_quad.lef"
gds = "build/aff_quad/results/asap7/aff_quad/b0/6_final.gds"
lib = { slow = "build/aff_quad/b0_views/aff_quad_slow.lib", typical = "build/aff_quad/b0_views/aff_quad_typical.lib", fast = "build/aff_quad/b0_views/aff_quad_fast.lib" }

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

# Mutants go into aff_registers, where B0 adds the lock-lost bit, and into aff_top, which cannot be kept. The
# quadrant's change has its mutants in the quadrant's B0 configuration, and A0's own configuration draws mutants
# over all the other modules. A kept module keeps the modules inside it too.

[[mutants.keep]]
module = "aff_quad"
reason = "the quadrant's B0 configuration draws its mutants"

[[mutants.keep]]
module = "aff_axi_slave"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_broadcast"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_estimator"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_histogram"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_passthrough"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_peak_search"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_reset"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_reset_leaf"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_sample_arbiter"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_tick"
reason = "unchanged from A0"

[[mutants.keep]]
module = "aff_clock_gate"
reason = "unchanged from A0"
