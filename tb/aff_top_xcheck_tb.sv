// Four-state reset harness for the top with its quadrants, from an unknown start
`timescale 1ns/1ps

module aff_top_xcheck_tb;

  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic         evt_in_q0_ready;
  logic         evt_in_q1_ready;
  logic         evt_in_q2_ready;
  logic         evt_in_q3_ready;
  logic         pt_in_ready;
  logic [63:0]  evt_out_q0_data;
  logic         evt_out_q0_valid;
  logic [63:0]  evt_out_q1_data;
  logic         evt_out_q1_valid;
  logic [63:0]  evt_out_q2_data;
  logic         evt_out_q2_valid;
  logic [63:0]  evt_out_q3_data;
  logic         evt_out_q3_valid;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [19:0]  scan_out;
  int           cycles;
  int           unknown = 0;

  // Idle inputs, outputs always taken
  aff_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_aclk         (axi_aclk),
    .axi_aresetn      (axi_aresetn),
    .evt_in_q0_data   (64'd0),
    .evt_in_q0_valid  (1'b0),
    .evt_in_q0_ready  (evt_in_q0_ready),
    .evt_in_q1_data   (64'd0),
    .evt_in_q1_valid  (1'b0),
    .evt_in_q1_ready  (evt_in_q1_ready),
    .evt_in_q2_data   (64'd0),
    .evt_in_q2_valid  (1'b0),
    .evt_in_q2_ready  (evt_in_q2_ready),
    .evt_in_q3_data   (64'd0),
    .evt_in_q3_valid  (1'b0),
    .evt_in_q3_ready  (evt_in_q3_ready),
    .pt_in_data       (256'd0),
    .pt_in_valid      (1'b0),
    .pt_in_ready      (pt_in_ready),
    .evt_out_q0_data  (evt_out_q0_data),
    .evt_out_q0_valid (evt_out_q0_valid),
    .evt_out_q0_ready (1'b1),
    .evt_out_q1_data  (evt_out_q1_data),
    .evt_out_q1_valid (evt_out_q1_valid),
    .evt_out_q1_ready (1'b1),
    .evt_out_q2_data  (evt_out_q2_data),
    .evt_out_q2_valid (evt_out_q2_valid),
    .evt_out_q2_ready (1'b1),
    .evt_out_q3_data  (evt_out_q3_data),
    .evt_out_q3_valid (evt_out_q3_valid),
    .evt_out_q3_ready (1'b1),
    .pt_out_data      (pt_out_data),
    .pt_out_valid     (pt_out_valid),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (1'b1),
    .s_axi_araddr     (16'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (1'b1),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  `include "xcheck_signals.svh"

  // axi_aclk is clk divided by two, rising with it
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      axi_aclk = ~axi_aclk;
      #1;
    end
  end

  // rst_n low for four clk edges and axi_aresetn for four axi_aclk edges, both from
  // time zero. Checks start once both are high again.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    repeat (4) @(posedge clk);
    #0.5 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.5 axi_aresetn = 1'b1;
    for (int cycle = 8; cycle <= cycles; cycle++) begin
      #0.4 check_signals(cycle);
      @(posedge clk);
    end
    $display("XCHECK DONE %0d cycles, %0d unknown", cycles, unknown);
    $finish;
  end

endmodule
