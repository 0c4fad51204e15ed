// Four-state reset harness for the quadrant, from an unknown start
`timescale 1ns/1ps

module aff_quad_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         evt_in_ready;
  logic [63:0]  evt_out_data;
  logic         evt_out_valid;
  logic         smp_valid;
  logic [5:0]   smp_region;
  logic         smp_polarity;
  logic [11:0]  smp_interval;
  logic [19:0]  smp_tick;
  logic         stat_event;
  logic         stat_suppress;
  logic         stat_misroute;
  logic         stat_sample_drop;
  logic [3:0]   scan_out;
  int           cycles;
  int           unknown = 0;

  // Idle inputs, configuration at the register reset values
  aff_quad dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .quad_id          (2'd0),
    .evt_in_data      (64'd0),
    .evt_in_valid     (1'b0),
    .evt_in_ready     (evt_in_ready),
    .evt_out_data     (evt_out_data),
    .evt_out_valid    (evt_out_valid),
    .evt_out_ready    (1'b1),
    .est_valid        (1'b0),
    .est_quad         (2'd0),
    .est_index        (6'd0),
    .est_data         (73'd0),
    .smp_valid        (smp_valid),
    .smp_ready        (1'b1),
    .smp_region       (smp_region),
    .smp_polarity     (smp_polarity),
    .smp_interval     (smp_interval),
    .smp_tick         (smp_tick),
    .cfg_enable       (1'b1),
    .cfg_burst_ticks  (8'd8),
    .cfg_phase_tol    (12'd20),
    .stat_event       (stat_event),
    .stat_suppress    (stat_suppress),
    .stat_misroute    (stat_misroute),
    .stat_sample_drop (stat_sample_drop),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  `include "xcheck_signals.svh"

  always #0.5 clk = ~clk;

  // rst_n low for the first four edges, then every cycle checked just before its edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    repeat (4) @(posedge clk);
    #0.5 rst_n = 1'b1;
    for (int cycle = 5; cycle <= cycles; cycle++) begin
      #0.4 check_signals(cycle);
      @(posedge clk);
    end
    $display("XCHECK DONE %0d cycles, %0d unknown", cycles, unknown);
    $finish;
  end

endmodule
