// Scan shift harness for the quadrant netlist
`timescale 1ns/1ps

module aff_quad_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  stimulus [0:MAX_CYCLES-1];
  string              stimulus_path;
  int                 cycles;

  aff_quad dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .quad_id          (2'd0),
    .evt_in_data      (64'd0),
    .evt_in_valid     (1'b0),
    .evt_in_ready     (),
    .evt_out_data     (),
    .evt_out_valid    (),
    .evt_out_ready    (1'b0),
    .est_valid        (1'b0),
    .est_quad         (2'd0),
    .est_index        (6'd0),
    .est_data         (73'd0),
    .smp_valid        (),
    .smp_ready        (1'b0),
    .smp_region       (),
    .smp_polarity     (),
    .smp_interval     (),
    .smp_tick         (),
    .cfg_enable       (1'b0),
    .cfg_burst_ticks  (8'd0),
    .cfg_phase_tol    (12'd0),
    .stat_event       (),
    .stat_suppress    (),
    .stat_misroute    (),
    .stat_sample_drop (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // New scan_in after each rising edge, scan_out read just before the next
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("cycles=%d", cycles)
        || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR no stimulus");
      $finish;
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1 scan_in = stimulus[cycle];
      #3 $display("SHIFT %0d %b", cycle, scan_out);
      @(posedge clk);
    end
    $finish;
  end

endmodule
