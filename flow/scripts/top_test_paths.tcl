# Test inputs in the flow
# The flow leaves scan_en and scan_mode free so that the shift paths get hold repair.
# They only change at the 10 ns shift clock, so their setup gets ten clk cycles here,
# and hold stays at the launch edge. Sign-off holds them by case analysis instead.
set_multicycle_path -setup 10 -from [get_ports { scan_en scan_mode }]
set_multicycle_path -hold -end 9 -from [get_ports { scan_en scan_mode }]
