// Scan shift harness for the top netlist with its four quadrants
`timescale 1ns/1ps

module aff_top_scan_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 16384;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  stimulus [0:MAX_CYCLES-1];
  string              stimulus_path;
  int                 cycles;

  // Both clocks run at the shift rate, in phase
  aff_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_aclk         (clk),
    .axi_aresetn      (1'b1),
    .evt_in_q0_data   (64'd0),
    .evt_in_q0_valid  (1'b0),
    .evt_in_q0_ready  (),
    .evt_in_q1_data   (64'd0),
    .evt_in_q1_valid  (1'b0),
    .evt_in_q1_ready  (),
    .evt_in_q2_data   (64'd0),
    .evt_in_q2_valid  (1'b0),
    .evt_in_q2_ready  (),
    .evt_in_q3_data   (64'd0),
    .evt_in_q3_valid  (1'b0),
    .evt_in_q3_ready  (),
    .pt_in_data       (256'd0),
    .pt_in_valid      (1'b0),
    .pt_in_ready      (),
    .evt_out_q0_data  (),
    .evt_out_q0_valid (),
    .evt_out_q0_ready (1'b0),
    .evt_out_q1_data  (),
    .evt_out_q1_valid (),
    .evt_out_q1_ready (1'b0),
    .evt_out_q2_data  (),
    .evt_out_q2_valid (),
    .evt_out_q2_ready (1'b0),
    .evt_out_q3_data  (),
    .evt_out_q3_valid (),
    .evt_out_q3_ready (1'b0),
    .pt_out_data      (),
    .pt_out_valid     (),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (16'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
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
