# aff_top, functional mode (ps, fF)

# Clocks
# axi_aclk comes from the chip's clock generator as clk divided by two and in
# phase with it, so the two domains are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 2 [get_ports axi_aclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# Mode
# Functional use holds both test inputs low. The flow (AFF_FLOW) leaves them free
# instead, so that placement and hold repair also see the shift paths.
if {![info exists ::env(AFF_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Neighbouring drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_aclk]

# Resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers on
# assertion and release. The path into the first stage keeps a setup bound of
# one period of its own clock, and it has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]

# The AXI response valids are also gated by the axi_aresetn pin. The bound counts the
# outputs' 1100 ps budget, which leaves the gate 900 ps from the pin to the port.
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_aresetn] -to [get_ports {s_axi_bvalid s_axi_rvalid}]

# Event inputs, south edge
set_input_delay {*}$outside -max 400 [get_ports {evt_in_q*_data* evt_in_q*_valid}]
set_input_delay {*}$outside -min 0 [get_ports {evt_in_q*_data* evt_in_q*_valid}]
set_output_delay {*}$outside -max 400 [get_ports evt_in_q*_ready]
set_output_delay {*}$outside -min 0 [get_ports evt_in_q*_ready]

# Pass-through entry, south edge
set_input_delay {*}$outside -max 350 [get_ports {pt_in_data* pt_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in_data* pt_in_valid}]
set_output_delay {*}$outside -max 350 [get_ports pt_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pt_in_ready]

# Event outputs, north edge
set_output_delay {*}$outside -max 450 [get_ports {evt_out_q*_data* evt_out_q*_valid}]
set_output_delay {*}$outside -min 0 [get_ports {evt_out_q*_data* evt_out_q*_valid}]
set_input_delay {*}$outside -max 450 [get_ports evt_out_q*_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_out_q*_ready]

# Pass-through exit, north edge
set_output_delay {*}$outside -max 500 [get_ports {pt_out_data* pt_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_data* pt_out_valid}]

# AXI4-Lite, west edge
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside_axi -max 1100 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 1100 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# Scan, west edge
set_input_delay {*}$outside -max 100 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
