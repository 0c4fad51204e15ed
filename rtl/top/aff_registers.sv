// Register file, statistics counters and memory-window requests on clk. It
// takes one request at a time from the AXI slave, answers registers in the
// cycle after it takes the request and passes memory-window accesses to the
// histogram banks or the estimator. It also runs the memory clear after reset.
module aff_registers (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready_reset,
  input  logic             scan_en,

  // AXI handshake
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [15:2]      req_address,
  input  logic [31:0]      req_write_data,
  input  logic [3:0]       req_strobe,
  output logic             clk_ready,
  output logic             clk_idle,
  output logic             ack,
  output logic [31:0]      ack_data,

  // Memory clear
  output logic             clear_active,
  output logic [7:0]       clear_address,

  // Configuration
  output logic             cfg_enable,
  output logic             estimator_enable,
  output logic [7:0]       burst_ticks,
  output logic [11:0]      phase_tolerance,
  output logic [7:0]       lock_count,
  output logic [7:0]       tolerance,
  output logic [11:0]      timeout,

  // Statistics
  input  logic [3:0]       stat_event,
  input  logic [3:0]       stat_suppress,
  input  logic [3:0]       stat_misroute,
  input  logic [3:0]       stat_sample_drop,
  input  logic             sample_taken,
  input  logic             estimator_drop,
  input  logic             lock_loss,
  input  logic [63:0]      global_word,

  // Memory windows
  output logic [1:0]       histogram_request,
  output logic             estimator_request,
  output logic             memory_write,
  output logic [7:0]       memory_word,
  output logic [1:0]       memory_lane,
  output logic [31:0]      memory_write_data,
  output logic [3:0]       memory_write_strobe,
  input  logic [1:0]       histogram_done,
  input  logic [1:0][31:0] histogram_read_data,
  input  logic             estimator_done,
  input  logic [31:0]      estimator_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4146_0100;
  localparam int COUNTERS = 19;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_MEMORY,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [5:0]  register_index;
  logic        register_space;
  logic        histogram0_space;
  logic        histogram1_space;
  logic        estimator_space;
  logic        memory_space;
  logic [31:0] register_read;
  logic        complete;
  logic [31:0] complete_data;
  logic [27:0] strobe_mask;

  // Memory clear after reset
  logic        clear_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_address <= '0;
    end else if (clear_pending) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= ~clear_pending & ~clear_active;
    end
  end

  // Address decode
  assign register_index = request_address[7:2];
  assign register_space = (request_address[15:8] == 8'h00);
  assign histogram0_space = (request_address[15:12] == 4'h4);
  assign histogram1_space = (request_address[15:12] == 4'h5);
  assign estimator_space = (request_address[15:11] == 5'b01100);
  assign memory_space = histogram0_space | histogram1_space | estimator_space;

  // Handshake with the AXI slave
  assign clk_idle = (state == IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack <= 1'b0;
      ack_data <= '0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid && clk_ready) begin
            state <= EXECUTE;
            request_write <= req_write;
            request_address <= req_address;
            request_data <= req_write_data;
            request_strobe <= req_strobe;
          end
        end
        EXECUTE: begin
          if (memory_space) begin
            state <= WAIT_MEMORY;
          end else begin
            if (req_valid) begin
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
            ack <= req_valid;
            ack_data <= request_write ? 32'd0 : register_read;
          end
        end
        WAIT_MEMORY: begin
          if (complete) begin
            if (req_valid) begin
              state <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
            ack <= req_valid;
            ack_data <= request_write ? 32'd0 : complete_data;
          end
        end
        default: begin
          if (!req_valid) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Memory windows
  assign histogram_request[0] = (state == EXECUTE) & histogram0_space;
  assign histogram_request[1] = (state == EXECUTE) & histogram1_space;
  assign estimator_request = (state == EXECUTE) & estimator_space;
  assign memory_write = request_write;
  assign memory_word = estimator_space ? request_address[10:3] : request_address[11:4];
  assign memory_lane = estimator_space ? {1'b0, request_address[2]} : request_address[3:2];
  assign memory_write_data = request_data;
  assign memory_write_strobe = request_strobe;

  always_comb begin
    complete = 1'b0;
    complete_data = estimator_read_data;
    if (histogram0_space) begin
      complete = histogram_done[0];
      complete_data = histogram_read_data[0];
    end else if (histogram1_space) begin
      complete = histogram_done[1];
      complete_data = histogram_read_data[1];
    end else begin
      complete = estimator_done;
    end
  end

  // Configuration registers
  logic        config_write;
  logic        config_clk;
  logic [7:0]  burst_value;
  logic [11:0] phase_value;
  logic [27:0] lock_value;

  assign config_write = (state == EXECUTE) & request_write & register_space;
  assign strobe_mask = {{4{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  aff_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  assign burst_value = (burst_ticks & ~strobe_mask[7:0]) | (request_data[7:0] & strobe_mask[7:0]);
  assign phase_value = (phase_tolerance & ~strobe_mask[11:0]) | (request_data[11:0] & strobe_mask[11:0]);
  assign lock_value = ({timeout, tolerance, lock_count} & ~strobe_mask[27:0])
                      | (request_data[27:0] & strobe_mask[27:0]);

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_enable <= 1'b1;
      estimator_enable <= 1'b1;
      burst_ticks <= 8'h08;
      phase_tolerance <= 12'h014;
      lock_count <= 8'h08;
      tolerance <= 8'h04;
      timeout <= 12'h800;
    end else if (config_write) begin
      case (register_index)
        6'h01: begin
          if (request_strobe[0]) begin
            cfg_enable <= request_data[0];
            estimator_enable <= request_data[1];
          end
        end
        6'h03: begin
          burst_ticks <= burst_value;
        end
        6'h04: begin
          phase_tolerance <= phase_value;
        end
        6'h05: begin
          lock_count <= lock_value[7:0];
          tolerance <= lock_value[15:8];
          timeout <= lock_value[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Statistics counters, after one register stage for the quadrant pulses
  logic [COUNTERS-1:0]       count_pulse;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_pulse <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        count_pulse[4 * q] <= stat_event[q];
        count_pulse[4 * q + 1] <= stat_suppress[q];
        count_pulse[4 * q + 2] <= stat_misroute[q];
        count_pulse[4 * q + 3] <= stat_sample_drop[q];
      end
      count_pulse[16] <= sample_taken;
      count_pulse[17] <= estimator_drop;
      count_pulse[18] <= lock_loss;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (count_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Register read
  always_comb begin
    register_read = 32'd0;
    if (register_space) begin
      case (register_index)
        6'h00: register_read = BLOCK_ID;
        6'h01: register_read = {30'd0, estimator_enable, cfg_enable};
        6'h02: register_read = {29'd0, global_word[63], 1'b0, clear_pending | clear_active};
        6'h03: register_read = {24'd0, burst_ticks};
        6'h04: register_read = {20'd0, phase_tolerance};
        6'h05: register_read = {4'd0, timeout, tolerance, lock_count};
        6'h1C: register_read = global_word[31:0];
        6'h1D: register_read = global_word[63:32];
        default: begin
          if (register_index >= 6'd8 && register_index <= 6'd26) begin
            register_read = counter[register_index - 6'd8];
          end
        end
      endcase
    end
  end

endmodule
