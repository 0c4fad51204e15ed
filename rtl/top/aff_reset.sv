// Reset synchronizer and ready reset of one clock domain
module aff_reset #(
  parameter int LOGIC_DELAY = 0
) (
  input  logic clk,
  input  logic reset_n_port,
  input  logic scan_mode,
  output logic early_reset,
  output logic ready_reset
);

  logic                 sync_reset;
  logic [LOGIC_DELAY:0] delay_reset;
  logic                 stage3_reset;
  logic                 stage4_reset;

  aff_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (~reset_n_port),
    .q     (sync_reset)
  );

  // The logic's reset trails the ready reset by LOGIC_DELAY edges. The clk domain
  // uses this so that an AXI ready, which learns of a clk reset only at an
  // axi_aclk edge, is low before the clk logic behind it enters reset.
  assign delay_reset[0] = sync_reset;

  for (genvar i = 0; i < LOGIC_DELAY; i++) begin : g_delay
    always_ff @(posedge clk) begin
      delay_reset[i + 1] <= delay_reset[i];
    end
  end

  assign early_reset = delay_reset[LOGIC_DELAY];

  // The unit leaves register early_reset once more, like stage3_reset here.
  // The ready flops are held one stage longer on release. Every stage joins
  // the ready reset, so that even a pulse of one cycle leaves no gap in it.
  always_ff @(posedge clk) begin
    stage3_reset <= early_reset;
  end

  always_ff @(posedge clk) begin
    stage4_reset <= stage3_reset;
  end

  assign ready_reset = scan_mode ? ~reset_n_port : (|delay_reset | stage3_reset | stage4_reset);

endmodule
