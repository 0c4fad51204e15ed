// Estimator with the state words of all regions in an aff_sram_256x64 and the
// global estimate in flip-flops. An operation starts every other cycle (a
// sample, an AXI access, a peak result or a sweep visit), reads its word, goes
// through aff_estimate_update and writes back five cycles after the read. The
// word written by the operation two slots earlier is forwarded, and the issue
// logic holds back an operation whose word, or the global estimate, is still
// being worked on by the operation one slot ahead.
module aff_estimator #(
  parameter int REGIONS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  // Memory clear after reset
  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  // Configuration
  input  logic        enable,
  input  logic [7:0]  lock_count,
  input  logic [7:0]  tolerance,
  input  logic [11:0] timeout,
  input  logic [11:0] phase_tolerance,
  input  logic        now_valid,
  input  logic [11:0] now,

  // Samples
  input  logic        offer_valid,
  input  logic [1:0]  offer_quad,
  input  logic [5:0]  offer_region,
  input  logic        offer_polarity,
  input  logic [10:0] offer_interval,
  input  logic [11:0] offer_tick,
  input  logic [3:0]  offer_bin,
  output logic        offer_take,

  // Peak search results
  input  logic        peak_valid,
  input  logic [1:0]  peak_quad,
  input  logic [5:0]  peak_region,
  input  logic [3:0]  peak_on,
  input  logic [3:0]  peak_off,
  input  logic        peak_found,
  output logic        peak_take,

  // AXI window
  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [7:0]  axi_word,
  input  logic        axi_lane,
  input  logic [31:0] axi_write_data,
  input  logic [3:0]  axi_write_strobe,
  output logic        axi_done,
  output logic [31:0] axi_read_data,

  // Histogram clears after lock loss
  input  logic [1:0]  region_clear_busy,
  output logic [1:0]  region_clear_request,
  output logic        region_clear_quad_low,
  output logic [5:0]  region_clear_region,

  output logic        lock_loss,
  output logic [63:0] global_word,

  // Broadcast entries
  output logic        entry_valid,
  output logic [1:0]  entry_quad,
  output logic [5:0]  entry_index,
  output logic [63:17] entry_word
);

  typedef enum logic [2:0] {
    OP_SAMPLE,
    OP_SWEEP,
    OP_PEAK,
    OP_AXI_READ,
    OP_AXI_WRITE
  } op_t;

  logic        slot;
  logic        decide;
  logic        local_now_valid;
  logic [11:0] local_now;

  // Waiting AXI access
  logic        axi_pending;
  logic        axi_pending_write;
  logic [7:0]  axi_pending_word;
  logic        axi_pending_lane;
  logic [31:0] axi_pending_data;
  logic [3:0]  axi_pending_strobe;

  // Sweep position
  logic        sweep_busy;
  logic        sweep_global;
  logic [1:0]  sweep_quad;
  logic [5:0]  sweep_region;

  // Issue choice
  logic        issue;
  op_t         issue_kind;
  logic        issue_global;
  logic [7:0]  issue_address;
  logic        sample_ready;
  logic        axi_ready;
  logic        peak_ready;
  logic        sweep_ready;

  // Pipeline
  logic        a_valid;
  op_t         a_kind;
  logic        a_global;
  logic [7:0]  a_address;
  logic        a_polarity;
  logic [10:0] a_interval;
  logic [11:0] a_tick;
  logic [3:0]  a_bin;
  logic [8:0]  a_peak;
  logic        b_valid;
  op_t         b_kind;
  logic        b_global;
  logic [7:0]  b_address;
  logic        b_polarity;
  logic [10:0] b_interval;
  logic [11:0] b_tick;
  logic [3:0]  b_bin;
  logic [8:0]  b_peak;
  logic        c_valid;
  op_t         c_kind;
  logic        c_global;
  logic [7:0]  c_address;
  logic        c_polarity;
  logic [10:0] c_interval;
  logic [11:0] c_tick;
  logic [3:0]  c_bin;
  logic [63:0] c_word;
  logic [63:0] c_global_word;
  logic [10:0] c_duration;
  logic [11:0] c_edge;
  logic [3:0]  c_peak_bin;
  logic [10:0] c_global_duration;
  logic [11:0] c_global_edge;
  logic [63:0] b_word;
  logic [63:0] b_global_word;
  logic        d_valid;
  op_t         d_kind;
  logic        d_global;
  logic [7:0]  d_address;
  logic        e_valid;
  op_t         e_kind;
  logic        e_global;
  logic [7:0]  e_address;
  logic        w_valid;
  op_t         w_kind;
  logic        w_global;
  logic [7:0]  w_address;
  logic        w_writes;
  logic        w_touches_global;
  logic        global_entry_next;

  logic [63:0] region_result;
  logic        region_lost;
  logic [63:0] global_result;
  logic        global_lost;
  logic        b_touches_global;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  assign decide = slot & ~clear_active;

  // The tick unit sits near the event pins, so its current tick is registered
  // here once more before the update's subtracts. The sweep lags by a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      local_now_valid <= 1'b0;
      local_now <= '0;
    end else begin
      local_now_valid <= now_valid;
      local_now <= now;
    end
  end

  // Byte strobes of the waiting AXI write
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_pending_strobe <= '0;
    end else if (axi_request) begin
      axi_pending_strobe <= axi_write_strobe;
    end
  end

  // AXI request
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_pending <= 1'b0;
      axi_pending_write <= 1'b0;
      axi_pending_word <= '0;
      axi_pending_lane <= 1'b0;
      axi_pending_data <= '0;
    end else if (axi_request) begin
      axi_pending <= 1'b1;
      axi_pending_write <= axi_write;
      axi_pending_word <= axi_word;
      axi_pending_lane <= axi_lane;
      axi_pending_data <= axi_write_data;
    end else if (issue && (issue_kind == OP_AXI_READ || issue_kind == OP_AXI_WRITE)) begin
      axi_pending <= 1'b0;
    end
  end

  // Hazards against the operation one slot ahead, which sits in stage B
  assign b_touches_global = b_valid & (b_global | (b_kind == OP_SAMPLE));

  assign sample_ready = offer_valid & enable & ~b_touches_global
                        & ~(b_valid & ~b_global & (b_address == {offer_quad, offer_region}));
  assign axi_ready = axi_pending & ~(b_valid & ~b_global & (b_address == axi_pending_word));
  assign peak_ready = peak_valid & enable & ~(b_valid & ~b_global & (b_address == {peak_quad, peak_region}));
  assign sweep_ready = ~sweep_busy & (region_clear_busy == 2'b00)
                       & (sweep_global ? ~b_touches_global
                                       : ~(b_valid & ~b_global & (b_address == {sweep_quad, sweep_region})));

  // Issue in order of priority
  always_comb begin
    issue = 1'b0;
    issue_kind = OP_SWEEP;
    issue_global = 1'b0;
    issue_address = {sweep_quad, sweep_region};
    if (decide) begin
      if (axi_ready) begin
        issue = 1'b1;
        if (axi_pending_write) begin
          issue_kind = OP_AXI_WRITE;
        end else begin
          issue_kind = OP_AXI_READ;
        end
        issue_address = axi_pending_word;
      end else if (sample_ready) begin
        issue = 1'b1;
        issue_kind = OP_SAMPLE;
        issue_address = {offer_quad, offer_region};
      end else if (peak_ready) begin
        issue = 1'b1;
        issue_kind = OP_PEAK;
        issue_address = {peak_quad, peak_region};
      end else if (sweep_ready) begin
        issue = 1'b1;
        issue_kind = OP_SWEEP;
        issue_global = sweep_global;
        issue_address = {sweep_quad, sweep_region};
      end
    end
  end

  assign offer_take = issue & (issue_kind == OP_SAMPLE);
  assign peak_take = issue & (issue_kind == OP_PEAK);

  // Sweep order, every region of quadrants 0 to 3 and then the global estimate
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_global <= 1'b0;
      sweep_quad <= '0;
      sweep_region <= '0;
    end else if (issue && issue_kind == OP_SWEEP) begin
      if (sweep_global) begin
        sweep_global <= 1'b0;
        sweep_quad <= '0;
        sweep_region <= '0;
      end else if (sweep_region == 6'(REGIONS - 1)) begin
        sweep_region <= '0;
        sweep_quad <= sweep_quad + 2'd1;
        sweep_global <= (sweep_quad == 2'd3);
      end else begin
        sweep_region <= sweep_region + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy <= 1'b0;
    end else if (issue && issue_kind == OP_SWEEP) begin
      sweep_busy <= 1'b1;
    end else if (w_valid && w_kind == OP_SWEEP) begin
      sweep_busy <= 1'b0;
    end
  end

  // Stages A (read), B (data on its way) and C (update input)
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_kind <= OP_SWEEP;
      a_global <= 1'b0;
      a_address <= '0;
      a_polarity <= 1'b0;
      a_interval <= '0;
      a_tick <= '0;
      a_bin <= '0;
      a_peak <= '0;
    end else begin
      a_valid <= issue;
      a_kind <= issue_kind;
      a_global <= issue_global;
      a_address <= issue_address;
      a_polarity <= offer_polarity;
      a_interval <= offer_interval;
      a_tick <= offer_tick;
      a_bin <= offer_bin;
      a_peak <= {peak_on, peak_off, peak_found};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_kind <= OP_SWEEP;
      b_global <= 1'b0;
      b_address <= '0;
      b_polarity <= 1'b0;
      b_interval <= '0;
      b_tick <= '0;
      b_bin <= '0;
      b_peak <= '0;
      c_valid <= 1'b0;
      c_kind <= OP_SWEEP;
      c_global <= 1'b0;
      c_address <= '0;
      c_polarity <= 1'b0;
      c_interval <= '0;
      c_tick <= '0;
      c_bin <= '0;
    end else begin
      b_valid <= a_valid;
      b_kind <= a_kind;
      b_global <= a_global;
      b_address <= a_address;
      b_polarity <= a_polarity;
      b_interval <= a_interval;
      b_tick <= a_tick;
      b_bin <= a_bin;
      b_peak <= a_peak;
      c_valid <= b_valid;
      c_kind <= b_kind;
      c_global <= b_global;
      c_address <= b_address;
      c_polarity <= b_polarity;
      c_interval <= b_interval;
      c_tick <= b_tick;
      c_bin <= b_bin;
    end
  end

  // Word arriving in stage B, from the SRAM or forwarded from stage W, with a
  // peak result or an AXI write merged in
  always_comb begin
    if (w_writes && w_address == b_address) begin
      b_word = region_result;
    end else begin
      b_word = sram_read_data;
    end
    if (b_kind == OP_PEAK && !b_word[63]) begin
      b_word[8:0] = b_peak;
    end
    if (b_kind == OP_AXI_WRITE) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (axi_pending_lane == lane[0] && axi_pending_strobe[byte_index]) begin
            b_word[32 * lane + 8 * byte_index +: 8] = axi_pending_data[8 * byte_index +: 8];
          end
        end
      end
    end
    if (w_touches_global) begin
      b_global_word = global_result;
    end else begin
      b_global_word = global_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c_word <= '0;
      c_duration <= '0;
      c_edge <= '0;
      c_peak_bin <= '0;
      c_global_word <= '0;
      c_global_duration <= '0;
      c_global_edge <= '0;
    end else begin
      if (b_valid && !b_global) begin
        c_word <= b_word;
        c_duration <= b_polarity ? b_word[62:52] : b_word[51:41];
        c_edge <= b_polarity ? b_word[40:29] : b_word[28:17];
        c_peak_bin <= b_polarity ? b_word[8:5] : b_word[4:1];
      end
      c_global_word <= b_global_word;
      c_global_duration <= b_polarity ? b_global_word[62:52] : b_global_word[51:41];
      c_global_edge <= b_polarity ? b_global_word[40:29] : b_global_word[28:17];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_done <= 1'b0;
      axi_read_data <= '0;
    end else begin
      axi_done <= c_valid & (c_kind == OP_AXI_READ || c_kind == OP_AXI_WRITE);
      axi_read_data <= axi_pending_lane ? c_word[63:32] : c_word[31:0];
    end
  end

  aff_estimate_update u_region_update (
    .clk               (clk),
    .reset             (reset),
    .sample            (c_valid & ~c_global & (c_kind == OP_SAMPLE)),
    .sweep             (c_valid & ~c_global & (c_kind == OP_SWEEP)),
    .is_global         (1'b0),
    .word_in           (c_word),
    .polarity          (c_polarity),
    .polarity_duration (c_duration),
    .polarity_edge     (c_edge),
    .polarity_peak     (c_peak_bin),
    .interval          (c_interval),
    .tick              (c_tick),
    .bin               (c_bin),
    .now_valid         (local_now_valid),
    .now               (local_now),
    .lock_count        (lock_count),
    .tolerance         (tolerance),
    .timeout           (timeout),
    .phase_tolerance   (phase_tolerance),
    .word_out          (region_result),
    .lock_lost         (region_lost)
  );

  aff_estimate_update u_global_update (
    .clk               (clk),
    .reset             (reset),
    .sample            (c_valid & (c_kind == OP_SAMPLE)),
    .sweep             (c_valid & c_global & (c_kind == OP_SWEEP)),
    .is_global         (1'b1),
    .word_in           (c_global_word),
    .polarity          (c_polarity),
    .polarity_duration (c_global_duration),
    .polarity_edge     (c_global_edge),
    .polarity_peak     (4'd0),
    .interval          (c_interval),
    .tick              (c_tick),
    .bin               (c_bin),
    .now_valid         (local_now_valid),
    .now               (local_now),
    .lock_count        (lock_count),
    .tolerance         (tolerance),
    .timeout           (timeout),
    .phase_tolerance   (phase_tolerance),
    .word_out          (global_result),
    .lock_lost         (global_lost)
  );

  // Stages D, E and W follow the update
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      d_kind <= OP_SWEEP;
      d_global <= 1'b0;
      d_address <= '0;
      e_valid <= 1'b0;
      e_kind <= OP_SWEEP;
      e_global <= 1'b0;
      e_address <= '0;
      w_valid <= 1'b0;
      w_kind <= OP_SWEEP;
      w_global <= 1'b0;
      w_address <= '0;
    end else begin
      d_valid <= c_valid;
      d_kind <= c_kind;
      d_global <= c_global;
      d_address <= c_address;
      e_valid <= d_valid;
      e_kind <= d_kind;
      e_global <= d_global;
      e_address <= d_address;
      w_valid <= e_valid;
      w_kind <= e_kind;
      w_global <= e_global;
      w_address <= e_address;
    end
  end

  assign w_writes = w_valid & ~w_global & (w_kind != OP_AXI_READ);
  assign w_touches_global = w_valid & (w_global | (w_kind == OP_SAMPLE));

  // Global estimate
  always_ff @(posedge clk) begin
    if (reset) begin
      global_word <= '0;
    end else if (w_touches_global) begin
      global_word <= global_result;
    end
  end

  // Lock loss and histogram clear
  always_ff @(posedge clk) begin
    if (reset) begin
      lock_loss <= 1'b0;
    end else begin
      lock_loss <= w_valid & (w_kind == OP_SWEEP) & (w_global ? global_lost : region_lost);
    end
  end

  assign region_clear_request[0] = w_valid & (w_kind == OP_SWEEP) & ~w_global & region_lost & ~w_address[7];
  assign region_clear_request[1] = w_valid & (w_kind == OP_SWEEP) & ~w_global & region_lost & w_address[7];
  assign region_clear_quad_low = w_address[6];
  assign region_clear_region = w_address[5:0];

  // Broadcast of the word in stage W, and of the global estimate after a sample
  always_ff @(posedge clk) begin
    if (reset) begin
      global_entry_next <= 1'b0;
    end else begin
      global_entry_next <= w_valid & (w_kind == OP_SAMPLE);
    end
  end

  always_comb begin
    entry_valid = 1'b0;
    entry_quad = w_address[7:6];
    entry_index = w_address[5:0];
    entry_word = region_result[63:17];
    if (global_entry_next) begin
      entry_valid = 1'b1;
      entry_quad = 2'd0;
      entry_index = 6'(REGIONS);
      entry_word = global_word[63:17];
    end else if (w_valid && (w_kind == OP_SAMPLE || w_kind == OP_SWEEP)) begin
      entry_valid = 1'b1;
      if (w_global) begin
        entry_quad = 2'd0;
        entry_index = 6'(REGIONS);
        entry_word = global_result[63:17];
      end
    end
  end

  // Memory port, read in stage A and written in stage W or by the clear
  assign sram_enable = ~scan_mode & (clear_active | (a_valid & ~a_global) | w_writes);
  assign sram_write = clear_active | w_writes;
  assign sram_address = clear_active ? clear_address : (w_writes ? w_address : a_address);
  assign sram_write_data = clear_active ? 64'd0 : region_result;

  aff_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

endmodule
