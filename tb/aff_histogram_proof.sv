// Mutant proof of the histogram bank (aff_histogram_mutant against aff_histogram)
module histogram_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_load,
  input  logic         in_quad_low,
  input  logic [5:0]   in_region,
  input  logic         in_polarity,
  input  logic [3:0]   in_bin,
  input  logic         region_clear_request,
  input  logic         region_clear_quad_low,
  input  logic [5:0]   region_clear_region,
  input  logic         axi_request,
  input  logic         axi_write,
  input  logic [7:0]   axi_word,
  input  logic [1:0]   axi_lane,
  input  logic [31:0]  axi_write_data,
  input  logic [3:0]   axi_write_strobe,
  input  logic         peak_request,
  input  logic [7:0]   peak_word,
  input  logic         clear_done,
  input  logic [7:0]   clear_address,
  input  logic [7:0]   watched,
  input  logic [127:0] gold_free,
  input  logic [127:0] mutant_free
);

  // Memory clear after reset. It starts as the register unit starts it, and may end at any time and write
  // any words, which covers the register unit's sweep of all 256.
  logic clear_pending;
  logic clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
    end else if (clear_pending) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b1;
    end else if (clear_done) begin
      clear_active <= 1'b0;
    end
  end

  // Both copies
  logic         gold_in_free;
  logic         gold_region_clear_busy;
  logic         gold_axi_done;
  logic [31:0]  gold_axi_read_data;
  logic         gold_peak_grant;
  logic         gold_peak_data_valid;
  logic [127:0] gold_peak_data;
  logic         mutant_in_free;
  logic         mutant_region_clear_busy;
  logic         mutant_axi_done;
  logic [31:0]  mutant_axi_read_data;
  logic         mutant_peak_grant;
  logic         mutant_peak_data_valid;
  logic [127:0] mutant_peak_data;

  aff_histogram #(
    .REGIONS (16)
  ) gold (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .in_free               (gold_in_free),
    .in_load               (in_load),
    .in_quad_low           (in_quad_low),
    .in_region             (in_region),
    .in_polarity           (in_polarity),
    .in_bin                (in_bin),
    .region_clear_request  (region_clear_request),
    .region_clear_quad_low (region_clear_quad_low),
    .region_clear_region   (region_clear_region),
    .region_clear_busy     (gold_region_clear_busy),
    .axi_request           (axi_request),
    .axi_write             (axi_write),
    .axi_word              (axi_word),
    .axi_lane              (axi_lane),
    .axi_write_data        (axi_write_data),
    .axi_write_strobe      (axi_write_strobe),
    .axi_done              (gold_axi_done),
    .axi_read_data         (gold_axi_read_data),
    .peak_request          (peak_request),
    .peak_word             (peak_word),
    .peak_grant            (gold_peak_grant),
    .peak_data_valid       (gold_peak_data_valid),
    .peak_data             (gold_peak_data)
  );

  aff_histogram_mutant #(
    .REGIONS (16)
  ) mutant (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .scan_mode             (1'b0),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .in_free               (mutant_in_free),
    .in_load               (in_load),
    .in_quad_low           (in_quad_low),
    .in_region             (in_region),
    .in_polarity           (in_polarity),
    .in_bin                (in_bin),
    .region_clear_request  (region_clear_request),
    .region_clear_quad_low (region_clear_quad_low),
    .region_clear_region   (region_clear_region),
    .region_clear_busy     (mutant_region_clear_busy),
    .axi_request           (axi_request),
    .axi_write             (axi_write),
    .axi_word              (axi_word),
    .axi_lane              (axi_lane),
    .axi_write_data        (axi_write_data),
    .axi_write_strobe      (axi_write_strobe),
    .axi_done              (mutant_axi_done),
    .axi_read_data         (mutant_axi_read_data),
    .peak_request          (peak_request),
    .peak_word             (peak_word),
    .peak_grant            (mutant_peak_grant),
    .peak_data_valid       (mutant_peak_data_valid),
    .peak_data             (mutant_peak_data)
  );

  defparam mutant.u_sram.MUTANT = 1'b1;

  // First cycle in reset, memories equal once the reset edge has passed
  logic       started = 1'b0;
  logic       settled = 1'b0;
  logic [7:0] watched_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    watched_before <= watched;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assume (watched == watched_before);
    end
    if (started && !settled) begin
      assume (gold.u_sram.word == mutant.u_sram.word);
    end

    // Other words. Each memory keeps only the watched word, and a read of another word returns a free value.
    // Two facts tie the copies' free values together, and both are asserted below for the watched word,
    // which can be any word, one cycle before they are used here. Equal reads of one word give equal data,
    // and a word that the mutant writes back now is the word that the gold copy has just read.
    if (started && gold.u_sram.read_other && mutant.u_sram.read_other
        && gold.u_sram.read_address == mutant.u_sram.read_address) begin
      assume (gold.u_sram.read_data == mutant.u_sram.read_data);
    end
    if (started && gold.u_sram.read_other && mutant.w_valid && !gold.w_valid
        && mutant.w_word == gold.u_sram.read_address) begin
      assume (gold.u_sram.read_data == mutant.w_data);
    end

    // Ports
    if (started) begin
      assert (gold_in_free == mutant_in_free);
      assert (gold_region_clear_busy == mutant_region_clear_busy);
      assert (gold_axi_done == mutant_axi_done);
      assert (gold_axi_read_data == mutant_axi_read_data);
      assert (gold_peak_grant == mutant_peak_grant);
      assert (gold_peak_data_valid == mutant_peak_data_valid);
      assert (gold_peak_data == mutant_peak_data);
    end

    // The watched word, and the facts that the assumptions above take for other words
    if (started) begin
      assert (gold.u_sram.word == mutant.u_sram.word);
      if (gold.c_valid && gold.c_word == watched) begin
        assert (gold.c_data == gold.u_sram.word);
        assert (mutant.c_data == mutant.u_sram.word);
      end
      if (mutant.w_valid && !gold.w_valid && mutant.w_word == watched) begin
        assert (mutant.w_data == mutant.u_sram.word);
      end
    end

    // Strengthening for induction: the pipelines agree, and the mutant writes whenever the gold copy does
    if (started) begin
      assert (gold.slot == mutant.slot);
      assert (gold.in_valid == mutant.in_valid);
      assert (gold.in_word == mutant.in_word);
      assert (gold.in_lane == mutant.in_lane);
      assert (gold.in_base == mutant.in_base);
      assert (gold.halve_active == mutant.halve_active);
      assert (gold.halve_base == mutant.halve_base);
      assert (gold.halve_count == mutant.halve_count);
      assert (gold.zero_active == mutant.zero_active);
      assert (gold.zero_base == mutant.zero_base);
      assert (gold.zero_count == mutant.zero_count);
      assert (gold.axi_pending == mutant.axi_pending);
      assert (gold.axi_pending_write == mutant.axi_pending_write);
      assert (gold.axi_pending_word == mutant.axi_pending_word);
      assert (gold.axi_pending_lane == mutant.axi_pending_lane);
      assert (gold.axi_pending_data == mutant.axi_pending_data);
      assert (gold.axi_pending_strobe == mutant.axi_pending_strobe);
      assert (gold.update_cooldown == mutant.update_cooldown);
      assert (gold.a_valid == mutant.a_valid);
      assert (gold.a_kind == mutant.a_kind);
      assert (gold.a_word == mutant.a_word);
      assert (gold.a_lane == mutant.a_lane);
      assert (gold.a_base == mutant.a_base);
      assert (gold.b_valid == mutant.b_valid);
      assert (gold.b_kind == mutant.b_kind);
      assert (gold.b_word == mutant.b_word);
      assert (gold.b_lane == mutant.b_lane);
      assert (gold.b_base == mutant.b_base);
      assert (gold.c_valid == mutant.c_valid);
      assert (gold.c_kind == mutant.c_kind);
      assert (gold.c_word == mutant.c_word);
      assert (gold.c_lane == mutant.c_lane);
      assert (gold.c_base == mutant.c_base);
      assert (gold.c_data == mutant.c_data);
      assert (gold.c_bin_count == mutant.c_bin_count);
      assert (gold.w_word == mutant.w_word);
      assert (!gold.w_valid || mutant.w_valid);
      assert (!gold.w_valid || gold.w_data == mutant.w_data);
    end

    // Strengthening for induction: reads and writes alternate, and nothing is in flight during the clear
    if (started) begin
      if (clear_pending || clear_active) begin
        assert (!gold.a_valid && !gold.b_valid && !gold.c_valid && !gold.w_valid && !mutant.w_valid);
      end
      if (gold.a_valid) assert (!gold.slot);
      if (gold.b_valid) assert (gold.slot);
      if (gold.c_valid) assert (!gold.slot);
      if (mutant.w_valid) assert (gold.slot);
      if (gold.b_valid) begin
        assert (gold.u_sram.read_address == gold.b_word);
        assert (mutant.u_sram.read_address == gold.b_word);
        assert (gold.u_sram.read_other == (gold.b_word != watched));
        assert (mutant.u_sram.read_other == (gold.b_word != watched));
        if (gold.b_word == watched) begin
          assert (gold.u_sram.read_data == gold.u_sram.word);
          assert (mutant.u_sram.read_data == mutant.u_sram.word);
        end
      end
    end

    // The mutant's extra write of the watched word happens, and is forwarded to the next operation
    if (started) begin
      cover (mutant.w_valid && !gold.w_valid && mutant.w_word == watched);
      cover (mutant.forward && !gold.forward && mutant.b_word == watched);
    end
  end

endmodule

// One watched word of the bank. A read of another word, and any read while the bank is off, returns the free
// value of its own copy.
module aff_sram_256x128 #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] word;
  logic         read_other;
  logic [7:0]   read_address;
  logic         hit;

  assign hit = address == histogram_proof.watched;

  always_ff @(posedge clk) begin
    read_other <= enable & ~write & ~hit;
    read_address <= address;
    if (enable & hit) begin
      read_data <= word;
    end else if (MUTANT) begin
      read_data <= histogram_proof.mutant_free;
    end else begin
      read_data <= histogram_proof.gold_free;
    end
    if (enable & write & hit) begin
      word <= write_data;
    end
  end

endmodule
