// Quadrant partition: filters one event stream against the group entries in eight banks.
// Words move through stages I, D, A, R, X and O in order, one per cycle, and a word enters A only when its bank
// can take the read and the output queue has a credit for it. Pixel events read their word in R, are decided
// in X against the newest copy of the word and write it back through the bank's write buffer. Other words and
// misrouted events take the same stages without a bank access. The ageing scrub runs in each bank slice on
// cycles its bank has free.
module aff_quad #(
  parameter int REGIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   quad_id,

  input  logic [63:0]  evt_in_data,
  input  logic         evt_in_valid,
  output logic         evt_in_ready,

  output logic [63:0]  evt_out_data,
  output logic         evt_out_valid,
  input  logic         evt_out_ready,

  input  logic         est_valid,
  input  logic [1:0]   est_quad,
  input  logic [5:0]   est_index,
  input  logic [72:0]  est_data,

  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [5:0]   smp_region,
  output logic         smp_polarity,
  output logic [11:0]  smp_interval,
  output logic [19:0]  smp_tick,

  input  logic         cfg_enable,
  input  logic [7:0]   cfg_burst_ticks,
  input  logic [11:0]  cfg_phase_tol,

  output logic         stat_event,
  output logic         stat_suppress,
  output logic         stat_misroute,
  output logic         stat_sample_drop,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic         reset;
  logic         clear_busy;
  logic [8:0]   clear_count;
  logic         clear_write;

  logic         head_valid;
  logic [63:0]  head_data;
  logic [7:0]   waiting_bank;
  logic [7:0]   bank_near;
  logic [7:0]   scrub_allowed;
  logic         head_access;
  logic         head_misroute;
  logic [2:0]   head_bank;
  logic [7:0]   head_address;
  logic [2:0]   head_slot;
  logic [5:0]   head_region;
  logic [11:0]  current_tick;
  logic         last_tick;

  logic         d_valid;
  logic         d_load;
  logic         d_clock;
  logic [63:0]  d_data;
  logic         d_access;
  logic         d_misroute;
  logic [2:0]   d_bank;
  logic [7:0]   d_bank_access;
  logic [7:0]   d_address;
  logic [2:0]   d_slot;
  logic [5:0]   d_region;
  logic         lookup_lock;
  logic [11:0]  lookup_edge;
  logic [11:0]  lookup_low;
  logic [11:0]  lookup_high;

  logic [7:0]   bank_full;
  logic [7:0]   bank_open;
  logic [7:0]   scrub_request;
  logic [7:0]   scrub_forced;
  logic [7:0]   scrub_address;
  logic [7:0]   scrub_done;
  logic [7:0]   scrub_started;
  logic         credit_ok;
  logic         d_issue;
  logic         event_issue;
  logic [7:0]   read_issue;

  logic         a_valid;
  logic         a_access;
  logic         a_clock;
  logic [63:0]  a_data;
  logic         a_misroute;
  logic [2:0]   a_bank;
  logic [7:0]   a_address;
  logic [2:0]   a_slot;
  logic [5:0]   a_region;
  logic         a_lock;
  logic [11:0]  a_edge;
  logic [11:0]  a_low;
  logic [11:0]  a_high;
  logic         a_match;
  logic [12:0]  a_low_limit;
  logic [12:0]  a_high_limit;
  logic [12:0]  a_burst_limit;

  logic         r_valid;
  logic         r_access;
  logic         r_clock;
  logic [63:0]  r_data;
  logic         r_misroute;
  logic [2:0]   r_bank;
  logic [15:0]  slot_from_bank;
  logic [7:0]   r_address;
  logic [2:0]   r_slot;
  logic [5:0]   r_region;
  logic         r_match;
  logic [12:0]  r_low_limit;
  logic [12:0]  r_high_limit;
  logic [12:0]  r_burst_limit;

  logic         x_valid;
  logic         x_access;
  logic         x_clock;
  logic [63:0]  x_data;
  logic         x_misroute;
  logic [2:0]   x_bank;
  logic [7:0]   x_address;
  logic [7:0]   x_slot;
  logic [5:0]   x_region;
  logic         x_match;
  logic [12:0]  x_low_limit;
  logic [12:0]  x_high_limit;
  logic [12:0]  x_burst_limit;
  logic         x_repeat;
  logic         repeat_next;

  logic [127:0] forward_word [8];
  logic [15:0]  slot_entry [8];
  logic [15:0]  x_entry;
  logic [15:0]  entry_next;
  logic [127:0] source_word;
  logic [15:0]  updated_entry;
  logic [127:0] previous_word;
  logic         previous_clock;
  logic [127:0] result_word;
  logic         suppress;
  logic         transition;
  logic [11:0]  interval;
  logic         sample_drop;

  logic         o_valid;
  logic         o_pass;
  logic         o_clock;
  logic [63:0]  o_data;

  assign reset = ~rst_n;

  // Memory clear: a zero word to every address of every bank. evt_in opens two edges after the last write.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_count <= 9'd0;
    end else if (clear_busy) begin
      if (clear_count == 9'd257) begin
        clear_busy <= 1'b0;
      end else begin
        clear_count <= clear_count + 9'd1;
      end
    end
  end

  assign clear_write = clear_busy & ~clear_count[8];

  // Stage I
  aff_quad_input u_input (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .closed       (clear_busy),
    .evt_in_data  (evt_in_data),
    .evt_in_valid (evt_in_valid),
    .evt_in_ready (evt_in_ready),
    .pop          (d_load),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .waiting_bank (waiting_bank)
  );

  aff_quad_map #(
    .REGIONS (REGIONS)
  ) u_map (
    .quad_id  (quad_id),
    .kind     (head_data[63:62]),
    .x        (head_data[10:0]),
    .y        (head_data[20:11]),
    .access   (head_access),
    .misroute (head_misroute),
    .bank     (head_bank),
    .address  (head_address),
    .slot     (head_slot),
    .region   (head_region)
  );

  // Stage D
  assign d_load = head_valid & (~d_valid | d_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else if (d_load) begin
      d_valid <= 1'b1;
    end else if (d_issue) begin
      d_valid <= 1'b0;
    end
  end

  aff_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_load),
    .test_enable (scan_en),
    .gated_clk   (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_data <= head_data;
    d_access <= head_access;
    d_misroute <= head_misroute;
    d_bank <= head_bank;
    d_bank_access <= head_access ? 8'(1 << head_bank) : 8'd0;
    d_address <= head_address;
    d_slot <= head_slot;
    d_region <= head_region;
  end

  // Current tick: newest pixel or time-base word; last tick of a four-tick period kept as a flag for issue
  always_ff @(posedge clk) begin
    if (reset) begin
      current_tick <= 12'd0;
      last_tick <= 1'b0;
    end else if (d_load & ~head_data[63]) begin
      current_tick <= head_data[47:36];
      last_tick <= &head_data[37:36];
    end
  end

  aff_quad_region_table #(
    .REGIONS (REGIONS)
  ) u_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .quad_id     (quad_id),
    .est_valid   (est_valid),
    .est_quad    (est_quad),
    .est_index   (est_index),
    .est_data    (est_data),
    .region      (d_region),
    .polarity    (d_data[21]),
    .lock        (lookup_lock),
    .edge_tick   (lookup_edge),
    .window_low  (lookup_low),
    .window_high (lookup_high)
  );

  // A bank whose scrub visit is forced takes no event until the visit's read is one edge past the bank, so
  // that no event read can overtake it. A free visit waits until no event of its bank is in D or in the input
  // buffer, which gives its word time to reach the bank before the next event of the bank needs the room.
  assign bank_open = ~bank_full & ~(scrub_forced & ~scrub_started);
  assign bank_near = waiting_bank | (d_valid ? d_bank_access : 8'd0);
  assign scrub_allowed = scrub_request & (scrub_forced | ~bank_near);

  // Issue into A
  assign d_issue = d_valid & credit_ok & (~d_access | bank_open[d_bank]);
  assign event_issue = d_issue & d_access;

  // The bank's read request comes from its own bit of the one-hot copy of d_bank, so that it does not wait for
  // the bank_open select. Bit b is set exactly when d_access is set and d_bank is b.
  assign read_issue = {8{d_valid & credit_ok}} & d_bank_access & bank_open;

  aff_quad_scrub u_scrub (
    .clk      (clk),
    .reset    (reset),
    .period   (current_tick[2]),
    .last     (last_tick),
    .done     (scrub_done),
    .request  (scrub_request),
    .forced   (scrub_forced),
    .address  (scrub_address)
  );

  // Stage A
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_access <= 1'b0;
    end else begin
      a_valid <= d_issue;
      a_access <= event_issue;
    end
  end

  aff_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (d_issue),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_data <= d_data;
    a_misroute <= d_misroute;
    a_bank <= d_bank;
    a_address <= d_address;
    a_slot <= d_slot;
    a_region <= d_region;
    a_lock <= lookup_lock;
    a_edge <= lookup_edge;
    a_low <= lookup_low;
    a_high <= lookup_high;
  end

  aff_quad_bounds u_bounds (
    .tick        (a_data[47:36]),
    .lock        (a_lock),
    .edge_tick   (a_edge),
    .window_low  (a_low),
    .window_high (a_high),
    .phase_tol   (cfg_phase_tol),
    .burst_ticks (cfg_burst_ticks),
    .phase_match (a_match),
    .low_limit   (a_low_limit),
    .high_limit  (a_high_limit),
    .burst_limit (a_burst_limit)
  );

  // Stage R
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_access <= 1'b0;
    end else begin
      r_valid <= a_valid;
      r_access <= a_access;
    end
  end

  aff_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_data <= a_data;
    r_misroute <= a_misroute;
    r_bank <= a_bank;
    r_address <= a_address;
    r_slot <= a_slot;
    r_region <= a_region;
    r_match <= a_match;
    r_low_limit <= a_low_limit;
    r_high_limit <= a_high_limit;
    r_burst_limit <= a_burst_limit;
  end

  // Bank slices
  for (genvar b = 0; b < 8; b++) begin : g_bank
    aff_bank_slice u_slice (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .clear_write       (clear_write),
      .clear_address     (clear_count[7:0]),
      .read_issue        (read_issue[b]),
      .read_address      (d_address),
      .read_slot         (d_slot),
      .previous_word     (previous_word),
      .scrub_request     (scrub_allowed[b]),
      .scrub_forced      (scrub_forced[b]),
      .scrub_address     (scrub_address),
      .current_tick      (current_tick),
      .scrub_done        (scrub_done[b]),
      .scrub_started     (scrub_started[b]),
      .buffer_full       (bank_full[b]),
      .forward_word      (forward_word[b]),
      .slot_entry        (slot_entry[b])
    );
  end

  // Stage X
  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
      x_access <= 1'b0;
      x_repeat <= 1'b0;
    end else begin
      x_valid <= r_valid;
      x_access <= r_access;
      x_repeat <= repeat_next;
    end
  end

  // R repeats the word that X is making now
  assign repeat_next = r_access & x_access & (x_bank == r_bank) & (x_address == r_address);

  // Entry for X: from the word X is making now if R repeats its word, else from the slice of the event in R,
  // whose output is the only one not zero
  always_comb begin
    slot_from_bank = '0;
    for (int b = 0; b < 8; b++) begin
      slot_from_bank = slot_from_bank | slot_entry[b];
    end
  end

  always_comb begin
    if (!repeat_next) begin
      entry_next = slot_from_bank;
    end else if (x_slot[r_slot]) begin
      entry_next = updated_entry;
    end else begin
      entry_next = source_word[16*r_slot +: 16];
    end
  end

  aff_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (x_clock)
  );

  always_ff @(posedge x_clock) begin
    x_data <= r_data;
    x_misroute <= r_misroute;
    x_bank <= r_bank;
    x_address <= r_address;
    x_slot <= 8'(1 << r_slot);
    x_region <= r_region;
    x_match <= r_match;
    x_low_limit <= r_low_limit;
    x_high_limit <= r_high_limit;
    x_burst_limit <= r_burst_limit;
    x_entry <= entry_next;
  end

  // The newest copy of the word is the one X made last cycle, else the slice's buffered or read word
  aff_quad_decide u_decide (
    .previous      (previous_word),
    .forward       (forward_word),
    .repeat_select (x_repeat),
    .slot_select   (x_slot),
    .entry         (x_entry),
    .polarity      (x_data[21]),
    .tick          (x_data[47:36]),
    .phase_match   (x_match),
    .low_limit     (x_low_limit),
    .high_limit    (x_high_limit),
    .burst_limit   (x_burst_limit),
    .enable        (cfg_enable),
    .result        (result_word),
    .source        (source_word),
    .updated       (updated_entry),
    .suppress      (suppress),
    .transition    (transition),
    .interval      (interval)
  );

  // Previous-word register: the only load of the X result word. The write buffers take it one edge later.
  // Reset zeroes it, and the memory clear writes that zero word.
  aff_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (x_access | reset),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_word <= reset ? '0 : result_word;
  end

  // Stage O
  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
      o_pass <= 1'b0;
    end else begin
      o_valid <= x_valid;
      o_pass <= ~(x_access & suppress);
    end
  end

  aff_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (x_valid),
    .test_enable (scan_en),
    .gated_clk   (o_clock)
  );

  always_ff @(posedge o_clock) begin
    o_data <= x_data;
  end

  aff_quad_output u_output (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .issue         (d_issue),
    .word_valid    (o_valid),
    .word_pass     (o_pass),
    .word          (o_data),
    .evt_out_data  (evt_out_data),
    .evt_out_valid (evt_out_valid),
    .evt_out_ready (evt_out_ready),
    .credit_ok     (credit_ok)
  );

  aff_quad_sample u_sample (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .candidate    (x_access & transition),
    .region       (x_region),
    .polarity     (x_data[21]),
    .interval     (interval),
    .tick         (x_data[55:36]),
    .drop         (sample_drop),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_region   (smp_region),
    .smp_polarity (smp_polarity),
    .smp_interval (smp_interval),
    .smp_tick     (smp_tick)
  );

  // Statistics pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_event <= 1'b0;
      stat_suppress <= 1'b0;
      stat_misroute <= 1'b0;
      stat_sample_drop <= 1'b0;
    end else begin
      stat_event <= x_access;
      stat_suppress <= x_access & suppress;
      stat_misroute <= x_valid & x_misroute;
      stat_sample_drop <= sample_drop;
    end
  end

  assign scan_out = 4'd0;

endmodule
