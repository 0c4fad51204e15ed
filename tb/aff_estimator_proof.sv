// Mutant proof of the estimator (aff_estimator_mutant against aff_estimator)
module estimator_proof (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic        enable,
  input  logic [7:0]  lock_count,
  input  logic [7:0]  tolerance,
  input  logic [11:0] timeout,
  input  logic [11:0] phase_tolerance,
  input  logic        now_valid,
  input  logic [11:0] now,
  input  logic        offer_valid,
  input  logic [1:0]  offer_quad,
  input  logic [5:0]  offer_region,
  input  logic        offer_polarity,
  input  logic [10:0] offer_interval,
  input  logic [11:0] offer_tick,
  input  logic [3:0]  offer_bin,
  input  logic        peak_valid,
  input  logic [1:0]  peak_quad,
  input  logic [5:0]  peak_region,
  input  logic [3:0]  peak_on,
  input  logic [3:0]  peak_off,
  input  logic        peak_found,
  input  logic        axi_request,
  input  logic        axi_write,
  input  logic [7:0]  axi_word,
  input  logic        axi_lane,
  input  logic [31:0] axi_write_data,
  input  logic [3:0]  axi_write_strobe,
  input  logic [1:0]  region_clear_busy,
  input  logic [63:0] read_data
);

  // Both copies
  logic         gold_offer_take;
  logic         gold_peak_take;
  logic         gold_axi_done;
  logic [31:0]  gold_axi_read_data;
  logic [1:0]   gold_region_clear_request;
  logic         gold_region_clear_quad_low;
  logic [5:0]   gold_region_clear_region;
  logic         gold_lock_loss;
  logic [63:0]  gold_global_word;
  logic         gold_entry_valid;
  logic [1:0]   gold_entry_quad;
  logic [5:0]   gold_entry_index;
  logic [63:17] gold_entry_word;
  logic         mutant_offer_take;
  logic         mutant_peak_take;
  logic         mutant_axi_done;
  logic [31:0]  mutant_axi_read_data;
  logic [1:0]   mutant_region_clear_request;
  logic         mutant_region_clear_quad_low;
  logic [5:0]   mutant_region_clear_region;
  logic         mutant_lock_loss;
  logic [63:0]  mutant_global_word;
  logic         mutant_entry_valid;
  logic [1:0]   mutant_entry_quad;
  logic [5:0]   mutant_entry_index;
  logic [63:17] mutant_entry_word;

  aff_estimator #(
    .REGIONS (16)
  ) gold (
    .clk                   (clk),
    .reset                 (reset),
    .scan_mode             (scan_mode),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .enable                (enable),
    .lock_count            (lock_count),
    .tolerance             (tolerance),
    .timeout               (timeout),
    .phase_tolerance       (phase_tolerance),
    .now_valid             (now_valid),
    .now                   (now),
    .offer_valid           (offer_valid),
    .offer_quad            (offer_quad),
    .offer_region          (offer_region),
    .offer_polarity        (offer_polarity),
    .offer_interval        (offer_interval),
    .offer_tick            (offer_tick),
    .offer_bin             (offer_bin),
    .offer_take            (gold_offer_take),
    .peak_valid            (peak_valid),
    .peak_quad             (peak_quad),
    .peak_region           (peak_region),
    .peak_on               (peak_on),
    .peak_off              (peak_off),
    .peak_found            (peak_found),
    .peak_take             (gold_peak_take),
    .axi_request           (axi_request),
    .axi_write             (axi_write),
    .axi_word              (axi_word),
    .axi_lane              (axi_lane),
    .axi_write_data        (axi_write_data),
    .axi_write_strobe      (axi_write_strobe),
    .axi_done              (gold_axi_done),
    .axi_read_data         (gold_axi_read_data),
    .region_clear_busy     (region_clear_busy),
    .region_clear_request  (gold_region_clear_request),
    .region_clear_quad_low (gold_region_clear_quad_low),
    .region_clear_region   (gold_region_clear_region),
    .lock_loss             (gold_lock_loss),
    .global_word           (gold_global_word),
    .entry_valid           (gold_entry_valid),
    .entry_quad            (gold_entry_quad),
    .entry_index           (gold_entry_index),
    .entry_word            (gold_entry_word)
  );

  aff_estimator_mutant #(
    .REGIONS (16)
  ) mutant (
    .clk                   (clk),
    .reset                 (reset),
    .scan_mode             (scan_mode),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .enable                (enable),
    .lock_count            (lock_count),
    .tolerance             (tolerance),
    .timeout               (timeout),
    .phase_tolerance       (phase_tolerance),
    .now_valid             (now_valid),
    .now                   (now),
    .offer_valid           (offer_valid),
    .offer_quad            (offer_quad),
    .offer_region          (offer_region),
    .offer_polarity        (offer_polarity),
    .offer_interval        (offer_interval),
    .offer_tick            (offer_tick),
    .offer_bin             (offer_bin),
    .offer_take            (mutant_offer_take),
    .peak_valid            (peak_valid),
    .peak_quad             (peak_quad),
    .peak_region           (peak_region),
    .peak_on               (peak_on),
    .peak_off              (peak_off),
    .peak_found            (peak_found),
    .peak_take             (mutant_peak_take),
    .axi_request           (axi_request),
    .axi_write             (axi_write),
    .axi_word              (axi_word),
    .axi_lane              (axi_lane),
    .axi_write_data        (axi_write_data),
    .axi_write_strobe      (axi_write_strobe),
    .axi_done              (mutant_axi_done),
    .axi_read_data         (mutant_axi_read_data),
    .region_clear_busy     (region_clear_busy),
    .region_clear_request  (mutant_region_clear_request),
    .region_clear_quad_low (mutant_region_clear_quad_low),
    .region_clear_region   (mutant_region_clear_region),
    .lock_loss             (mutant_lock_loss),
    .global_word           (mutant_global_word),
    .entry_valid           (mutant_entry_valid),
    .entry_quad            (mutant_entry_quad),
    .entry_index           (mutant_entry_index),
    .entry_word            (mutant_entry_word)
  );

  // Operation codes of the estimator's AXI accesses
  localparam logic [2:0] OP_AXI_READ = 3'd3;
  localparam logic [2:0] OP_AXI_WRITE = 3'd4;

  // Register unit's side of the window. A request is outstanding until the estimator's done, no second
  // request is made before that, and the word is held from the request through the done. The register
  // unit's own proof (make prove-registers-protocol) shows that aff_registers keeps to this.
  logic       started = 1'b0;
  logic       outstanding;
  logic [7:0] held_word;
  logic       differed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      outstanding <= 1'b0;
    end else if (axi_request) begin
      outstanding <= 1'b1;
    end else if (gold_axi_done) begin
      outstanding <= 1'b0;
    end
    if (axi_request) begin
      held_word <= axi_word;
    end
    if (reset) begin
      differed <= 1'b0;
    end else if (gold.axi_pending_word != mutant.axi_pending_word) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started && axi_request) begin
      assume (!outstanding);
    end
    if (started && outstanding) begin
      assume (axi_word == held_word);
    end

    // Ports
    if (started) begin
      assert (gold_offer_take == mutant_offer_take);
      assert (gold_peak_take == mutant_peak_take);
      assert (gold_axi_done == mutant_axi_done);
      assert (gold_axi_read_data == mutant_axi_read_data);
      assert (gold_region_clear_request == mutant_region_clear_request);
      assert (gold_region_clear_quad_low == mutant_region_clear_quad_low);
      assert (gold_region_clear_region == mutant_region_clear_region);
      assert (gold_lock_loss == mutant_lock_loss);
      assert (gold_global_word == mutant_global_word);
      assert (gold_entry_valid == mutant_entry_valid);
      assert (gold_entry_quad == mutant_entry_quad);
      assert (gold_entry_index == mutant_entry_index);
      assert (gold_entry_word == mutant_entry_word);
    end

    // Both memories return the same read data. That stands for two real memories only while both copies make
    // the same accesses: every pin while the enable is high, the enable alone while it is low.
    if (started) begin
      assert (gold.u_sram.enable == mutant.u_sram.enable);
      if (gold.u_sram.enable) begin
        assert (gold.u_sram.write == mutant.u_sram.write);
        assert (gold.u_sram.address == mutant.u_sram.address);
        if (gold.u_sram.write) begin
          assert (gold.u_sram.write_data == mutant.u_sram.write_data);
        end
      end
    end

    // Strengthening for induction: the copies agree but for the waiting word while nothing waits
    if (started) begin
      assert (gold.slot == mutant.slot);
      assert (gold.local_now_valid == mutant.local_now_valid);
      assert (gold.local_now == mutant.local_now);
      assert (gold.axi_pending == mutant.axi_pending);
      assert (gold.axi_pending_write == mutant.axi_pending_write);
      assert (gold.axi_pending_lane == mutant.axi_pending_lane);
      assert (gold.axi_pending_data == mutant.axi_pending_data);
      assert (gold.axi_pending_strobe == mutant.axi_pending_strobe);
      assert (gold.sweep_busy == mutant.sweep_busy);
      assert (gold.sweep_global == mutant.sweep_global);
      assert (gold.sweep_quad == mutant.sweep_quad);
      assert (gold.sweep_region == mutant.sweep_region);
      assert (gold.a_valid == mutant.a_valid);
      assert (gold.a_kind == mutant.a_kind);
      assert (gold.a_global == mutant.a_global);
      assert (gold.a_address == mutant.a_address);
      assert (gold.a_polarity == mutant.a_polarity);
      assert (gold.a_interval == mutant.a_interval);
      assert (gold.a_tick == mutant.a_tick);
      assert (gold.a_bin == mutant.a_bin);
      assert (gold.a_peak == mutant.a_peak);
      assert (gold.b_valid == mutant.b_valid);
      assert (gold.b_kind == mutant.b_kind);
      assert (gold.b_global == mutant.b_global);
      assert (gold.b_address == mutant.b_address);
      assert (gold.b_polarity == mutant.b_polarity);
      assert (gold.b_interval == mutant.b_interval);
      assert (gold.b_tick == mutant.b_tick);
      assert (gold.b_bin == mutant.b_bin);
      assert (gold.b_peak == mutant.b_peak);
      assert (gold.c_valid == mutant.c_valid);
      assert (gold.c_kind == mutant.c_kind);
      assert (gold.c_global == mutant.c_global);
      assert (gold.c_address == mutant.c_address);
      assert (gold.c_polarity == mutant.c_polarity);
      assert (gold.c_interval == mutant.c_interval);
      assert (gold.c_tick == mutant.c_tick);
      assert (gold.c_bin == mutant.c_bin);
      assert (gold.c_word == mutant.c_word);
      assert (gold.c_global_word == mutant.c_global_word);
      assert (gold.c_duration == mutant.c_duration);
      assert (gold.c_edge == mutant.c_edge);
      assert (gold.c_peak_bin == mutant.c_peak_bin);
      assert (gold.c_global_duration == mutant.c_global_duration);
      assert (gold.c_global_edge == mutant.c_global_edge);
      assert (gold.d_valid == mutant.d_valid);
      assert (gold.d_kind == mutant.d_kind);
      assert (gold.d_global == mutant.d_global);
      assert (gold.d_address == mutant.d_address);
      assert (gold.e_valid == mutant.e_valid);
      assert (gold.e_kind == mutant.e_kind);
      assert (gold.e_global == mutant.e_global);
      assert (gold.e_address == mutant.e_address);
      assert (gold.w_valid == mutant.w_valid);
      assert (gold.w_kind == mutant.w_kind);
      assert (gold.w_global == mutant.w_global);
      assert (gold.w_address == mutant.w_address);
      assert (gold.global_entry_next == mutant.global_entry_next);
      if (gold.axi_pending) begin
        assert (gold.axi_pending_word == mutant.axi_pending_word);
      end
    end

    // Strengthening for induction: the update units agree
    if (started) begin
      assert (gold.u_region_update.s1_sample == mutant.u_region_update.s1_sample);
      assert (gold.u_region_update.s1_sweep == mutant.u_region_update.s1_sweep);
      assert (gold.u_region_update.s1_global == mutant.u_region_update.s1_global);
      assert (gold.u_region_update.s1_word == mutant.u_region_update.s1_word);
      assert (gold.u_region_update.s1_polarity == mutant.u_region_update.s1_polarity);
      assert (gold.u_region_update.s1_interval == mutant.u_region_update.s1_interval);
      assert (gold.u_region_update.s1_tick == mutant.u_region_update.s1_tick);
      assert (gold.u_region_update.s1_tolerance_low == mutant.u_region_update.s1_tolerance_low);
      assert (gold.u_region_update.s1_tolerance_high == mutant.u_region_update.s1_tolerance_high);
      assert (gold.u_region_update.s1_difference == mutant.u_region_update.s1_difference);
      assert (gold.u_region_update.s1_phase == mutant.u_region_update.s1_phase);
      assert (gold.u_region_update.s1_near_peak == mutant.u_region_update.s1_near_peak);
      assert (gold.u_region_update.s1_age == mutant.u_region_update.s1_age);
      assert (gold.u_region_update.s1_since_on == mutant.u_region_update.s1_since_on);
      assert (gold.u_region_update.s1_since_off == mutant.u_region_update.s1_since_off);
      assert (gold.u_region_update.s1_period == mutant.u_region_update.s1_period);
      assert (gold.u_region_update.s1_now_valid == mutant.u_region_update.s1_now_valid);
      assert (gold.u_region_update.s2_sample == mutant.u_region_update.s2_sample);
      assert (gold.u_region_update.s2_sweep == mutant.u_region_update.s2_sweep);
      assert (gold.u_region_update.s2_global == mutant.u_region_update.s2_global);
      assert (gold.u_region_update.s2_word == mutant.u_region_update.s2_word);
      assert (gold.u_region_update.s2_polarity == mutant.u_region_update.s2_polarity);
      assert (gold.u_region_update.s2_interval == mutant.u_region_update.s2_interval);
      assert (gold.u_region_update.s2_tick == mutant.u_region_update.s2_tick);
      assert (gold.u_region_update.s2_in_window == mutant.u_region_update.s2_in_window);
      assert (gold.u_region_update.s2_in_phase == mutant.u_region_update.s2_in_phase);
      assert (gold.u_region_update.s2_near_peak == mutant.u_region_update.s2_near_peak);
      assert (gold.u_region_update.s2_average == mutant.u_region_update.s2_average);
      assert (gold.u_region_update.s2_edge_step == mutant.u_region_update.s2_edge_step);
      assert (gold.u_region_update.s2_long_average == mutant.u_region_update.s2_long_average);
      assert (gold.u_region_update.s2_long_interval == mutant.u_region_update.s2_long_interval);
      assert (gold.u_region_update.s2_long_period == mutant.u_region_update.s2_long_period);
      assert (gold.u_region_update.s2_score_up == mutant.u_region_update.s2_score_up);
      assert (gold.u_region_update.s2_score_down == mutant.u_region_update.s2_score_down);
      assert (gold.u_region_update.s2_up_locks == mutant.u_region_update.s2_up_locks);
      assert (gold.u_region_update.s2_down_locks == mutant.u_region_update.s2_down_locks);
      assert (gold.u_region_update.s2_keep_locks == mutant.u_region_update.s2_keep_locks);
      assert (gold.u_region_update.s2_timeout == mutant.u_region_update.s2_timeout);
      assert (gold.u_region_update.s2_advance_on == mutant.u_region_update.s2_advance_on);
      assert (gold.u_region_update.s2_advance_off == mutant.u_region_update.s2_advance_off);
      assert (gold.u_region_update.s2_edge_on_next == mutant.u_region_update.s2_edge_on_next);
      assert (gold.u_region_update.s2_edge_off_next == mutant.u_region_update.s2_edge_off_next);
      assert (gold.u_region_update.word_out == mutant.u_region_update.word_out);
      assert (gold.u_region_update.lock_lost == mutant.u_region_update.lock_lost);
      assert (gold.u_global_update.s1_sample == mutant.u_global_update.s1_sample);
      assert (gold.u_global_update.s1_sweep == mutant.u_global_update.s1_sweep);
      assert (gold.u_global_update.s1_global == mutant.u_global_update.s1_global);
      assert (gold.u_global_update.s1_word == mutant.u_global_update.s1_word);
      assert (gold.u_global_update.s1_polarity == mutant.u_global_update.s1_polarity);
      assert (gold.u_global_update.s1_interval == mutant.u_global_update.s1_interval);
      assert (gold.u_global_update.s1_tick == mutant.u_global_update.s1_tick);
      assert (gold.u_global_update.s1_tolerance_low == mutant.u_global_update.s1_tolerance_low);
      assert (gold.u_global_update.s1_tolerance_high == mutant.u_global_update.s1_tolerance_high);
      assert (gold.u_global_update.s1_difference == mutant.u_global_update.s1_difference);
      assert (gold.u_global_update.s1_phase == mutant.u_global_update.s1_phase);
      assert (gold.u_global_update.s1_near_peak == mutant.u_global_update.s1_near_peak);
      assert (gold.u_global_update.s1_age == mutant.u_global_update.s1_age);
      assert (gold.u_global_update.s1_since_on == mutant.u_global_update.s1_since_on);
      assert (gold.u_global_update.s1_since_off == mutant.u_global_update.s1_since_off);
      assert (gold.u_global_update.s1_period == mutant.u_global_update.s1_period);
      assert (gold.u_global_update.s1_now_valid == mutant.u_global_update.s1_now_valid);
      assert (gold.u_global_update.s2_sample == mutant.u_global_update.s2_sample);
      assert (gold.u_global_update.s2_sweep == mutant.u_global_update.s2_sweep);
      assert (gold.u_global_update.s2_global == mutant.u_global_update.s2_global);
      assert (gold.u_global_update.s2_word == mutant.u_global_update.s2_word);
      assert (gold.u_global_update.s2_polarity == mutant.u_global_update.s2_polarity);
      assert (gold.u_global_update.s2_interval == mutant.u_global_update.s2_interval);
      assert (gold.u_global_update.s2_tick == mutant.u_global_update.s2_tick);
      assert (gold.u_global_update.s2_in_window == mutant.u_global_update.s2_in_window);
      assert (gold.u_global_update.s2_in_phase == mutant.u_global_update.s2_in_phase);
      assert (gold.u_global_update.s2_near_peak == mutant.u_global_update.s2_near_peak);
      assert (gold.u_global_update.s2_average == mutant.u_global_update.s2_average);
      assert (gold.u_global_update.s2_edge_step == mutant.u_global_update.s2_edge_step);
      assert (gold.u_global_update.s2_long_average == mutant.u_global_update.s2_long_average);
      assert (gold.u_global_update.s2_long_interval == mutant.u_global_update.s2_long_interval);
      assert (gold.u_global_update.s2_long_period == mutant.u_global_update.s2_long_period);
      assert (gold.u_global_update.s2_score_up == mutant.u_global_update.s2_score_up);
      assert (gold.u_global_update.s2_score_down == mutant.u_global_update.s2_score_down);
      assert (gold.u_global_update.s2_up_locks == mutant.u_global_update.s2_up_locks);
      assert (gold.u_global_update.s2_down_locks == mutant.u_global_update.s2_down_locks);
      assert (gold.u_global_update.s2_keep_locks == mutant.u_global_update.s2_keep_locks);
      assert (gold.u_global_update.s2_timeout == mutant.u_global_update.s2_timeout);
      assert (gold.u_global_update.s2_advance_on == mutant.u_global_update.s2_advance_on);
      assert (gold.u_global_update.s2_advance_off == mutant.u_global_update.s2_advance_off);
      assert (gold.u_global_update.s2_edge_on_next == mutant.u_global_update.s2_edge_on_next);
      assert (gold.u_global_update.s2_edge_off_next == mutant.u_global_update.s2_edge_off_next);
      assert (gold.u_global_update.word_out == mutant.u_global_update.word_out);
      assert (gold.u_global_update.lock_lost == mutant.u_global_update.lock_lost);
    end

    // Strengthening for induction: a waiting access is the outstanding request, and none of its stages has
    // started yet
    if (started && gold.axi_pending) begin
      assert (outstanding);
      assert (gold.axi_pending_word == held_word);
      assert (!(gold.a_valid && (gold.a_kind == OP_AXI_READ || gold.a_kind == OP_AXI_WRITE)));
      assert (!(gold.b_valid && (gold.b_kind == OP_AXI_READ || gold.b_kind == OP_AXI_WRITE)));
      assert (!(gold.c_valid && (gold.c_kind == OP_AXI_READ || gold.c_kind == OP_AXI_WRITE)));
      assert (!gold_axi_done);
    end

    // The mutant's waiting word differs, and an access completes after that
    if (started) begin
      cover (gold.axi_pending_word != mutant.axi_pending_word);
      cover (differed && gold_axi_done);
    end
  end

endmodule

// State memory whose read data is the proof's input
module aff_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  assign read_data = estimator_proof.read_data;

endmodule
