// Estimator window protocol of the register unit
module registers_protocol (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready_reset,
  input  logic             scan_en,
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [15:2]      req_address,
  input  logic [31:0]      req_write_data,
  input  logic [3:0]       req_strobe,
  input  logic [3:0]       stat_event,
  input  logic [3:0]       stat_suppress,
  input  logic [3:0]       stat_misroute,
  input  logic [3:0]       stat_sample_drop,
  input  logic             sample_taken,
  input  logic             estimator_drop,
  input  logic             lock_loss,
  input  logic [63:0]      global_word,
  input  logic [1:0]       histogram_done,
  input  logic [1:0][31:0] histogram_read_data,
  input  logic             estimator_done,
  input  logic [31:0]      estimator_read_data
);

  logic             clk_ready;
  logic             clk_idle;
  logic             ack;
  logic [31:0]      ack_data;
  logic             clear_active;
  logic [7:0]       clear_address;
  logic             cfg_enable;
  logic             estimator_enable;
  logic [7:0]       burst_ticks;
  logic [11:0]      phase_tolerance;
  logic [7:0]       lock_count;
  logic [7:0]       tolerance;
  logic [11:0]      timeout;
  logic [1:0]       histogram_request;
  logic             estimator_request;
  logic             memory_write;
  logic [7:0]       memory_word;
  logic [1:0]       memory_lane;
  logic [31:0]      memory_write_data;
  logic [3:0]       memory_write_strobe;

  aff_registers dut (
    .clk                 (clk),
    .reset               (reset),
    .ready_reset         (ready_reset),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_address         (req_address),
    .req_write_data      (req_write_data),
    .req_strobe          (req_strobe),
    .clk_ready           (clk_ready),
    .clk_idle            (clk_idle),
    .ack                 (ack),
    .ack_data            (ack_data),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .cfg_enable          (cfg_enable),
    .estimator_enable    (estimator_enable),
    .burst_ticks         (burst_ticks),
    .phase_tolerance     (phase_tolerance),
    .lock_count          (lock_count),
    .tolerance           (tolerance),
    .timeout             (timeout),
    .stat_event          (stat_event),
    .stat_suppress       (stat_suppress),
    .stat_misroute       (stat_misroute),
    .stat_sample_drop    (stat_sample_drop),
    .sample_taken        (sample_taken),
    .estimator_drop      (estimator_drop),
    .lock_loss           (lock_loss),
    .global_word         (global_word),
    .histogram_request   (histogram_request),
    .estimator_request   (estimator_request),
    .memory_write        (memory_write),
    .memory_word         (memory_word),
    .memory_lane         (memory_lane),
    .memory_write_data   (memory_write_data),
    .memory_write_strobe (memory_write_strobe),
    .histogram_done      (histogram_done),
    .histogram_read_data (histogram_read_data),
    .estimator_done      (estimator_done),
    .estimator_read_data (estimator_read_data)
  );

  // Outstanding estimator request, as the estimator proof's harness keeps it. Every input is free,
  // estimator_done included, so the protocol holds whatever the estimator answers and whenever.
  logic       started = 1'b0;
  logic       outstanding;
  logic [7:0] held_word;
  logic       served;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      outstanding <= 1'b0;
      served <= 1'b0;
    end else if (estimator_request) begin
      outstanding <= 1'b1;
    end else if (estimator_done && outstanding) begin
      outstanding <= 1'b0;
      served <= 1'b1;
    end
    if (estimator_request) begin
      held_word <= memory_word;
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end

    if (started && estimator_request) begin
      assert (!outstanding);
    end
    if (started && outstanding) begin
      assert (memory_word == held_word);
    end

    // A second request after the first has been served
    if (started) begin
      cover (estimator_request && served);
    end
  end

endmodule
