// Latch and AND model of the kit clock gate for the mutant proofs
module aff_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  always_latch begin
    if (!clk) open = enable | test_enable;
  end

  assign gated_clk = clk & open;

endmodule
