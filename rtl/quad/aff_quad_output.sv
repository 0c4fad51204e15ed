// Output queue, evt_out register and issue credits
module aff_quad_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        issue,
  input  logic        word_valid,
  input  logic        word_pass,
  input  logic [63:0] word,

  output logic [63:0] evt_out_data,
  output logic        evt_out_valid,
  input  logic        evt_out_ready,

  output logic        credit_ok
);

  // A word holds its credit from issue into A until it leaves evt_out, five edges in the best case, and the
  // count is registered, so six credits: the evt_out register and five queue entries
  localparam int DEPTH = 5;
  localparam int CREDITS = DEPTH + 1;

  logic [63:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  credit_count;
  logic        output_free;
  logic        take_queue;
  logic        take_direct;
  logic        push;
  logic        leave;
  logic        drop;
  logic        output_clock;

  assign output_free = ~evt_out_valid | evt_out_ready;
  assign take_queue = output_free & (queue_count != 3'd0);
  assign take_direct = output_free & (queue_count == 3'd0) & word_valid & word_pass;
  assign push = word_valid & word_pass & ~take_direct;
  assign leave = evt_out_valid & evt_out_ready;
  assign drop = word_valid & ~word_pass;
  assign credit_ok = credit_count != 3'(CREDITS);

  // Queue
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take_queue) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(take_queue);
    end
  end

  // The entry at the write pointer takes every passing word, also one that goes straight to the port register.
  // The queue is empty then, so that slot is free and the next push writes it again. This keeps evt_out_ready,
  // which arrives late in the cycle, out of the entry gates' enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    aff_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid & word_pass & (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= word;
    end

    assign entry_data[i] = stored;
  end

  // Port register
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_out_valid <= 1'b0;
    end else if (output_free) begin
      evt_out_valid <= take_queue | take_direct;
    end
  end

  aff_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_queue | take_direct),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    evt_out_data <= take_queue ? entry_data[read_pointer] : word;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= 3'd0;
    end else begin
      credit_count <= credit_count + 3'(issue) - 3'(leave) - 3'(drop);
    end
  end

endmodule
