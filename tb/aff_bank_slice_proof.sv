// Mutant proof of the bank slice (aff_bank_slice_mutant against aff_bank_slice)
module slice_proof (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         clear_write,
  input  logic [7:0]   clear_address,
  input  logic         read_issue,
  input  logic [7:0]   read_address,
  input  logic [2:0]   read_slot,
  input  logic [127:0] previous_word,
  input  logic         scrub_request,
  input  logic         scrub_forced,
  input  logic [7:0]   scrub_address,
  input  logic [11:0]  current_tick,
  input  logic [127:0] read_data
);

  logic         gold_scrub_done;
  logic         gold_scrub_started;
  logic         gold_buffer_full;
  logic [127:0] gold_forward_word;
  logic [15:0]  gold_slot_entry;
  logic         mutant_scrub_done;
  logic         mutant_scrub_started;
  logic         mutant_buffer_full;
  logic [127:0] mutant_forward_word;
  logic [15:0]  mutant_slot_entry;

  aff_bank_slice gold (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .read_issue    (read_issue),
    .read_address  (read_address),
    .read_slot     (read_slot),
    .previous_word (previous_word),
    .scrub_request (scrub_request),
    .scrub_forced  (scrub_forced),
    .scrub_address (scrub_address),
    .current_tick  (current_tick),
    .scrub_done    (gold_scrub_done),
    .scrub_started (gold_scrub_started),
    .buffer_full   (gold_buffer_full),
    .forward_word  (gold_forward_word),
    .slot_entry    (gold_slot_entry)
  );

  aff_bank_slice_mutant mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .read_issue    (read_issue),
    .read_address  (read_address),
    .read_slot     (read_slot),
    .previous_word (previous_word),
    .scrub_request (scrub_request),
    .scrub_forced  (scrub_forced),
    .scrub_address (scrub_address),
    .current_tick  (current_tick),
    .scrub_done    (mutant_scrub_done),
    .scrub_started (mutant_scrub_started),
    .buffer_full   (mutant_buffer_full),
    .forward_word  (mutant_forward_word),
    .slot_entry    (mutant_slot_entry)
  );

  logic started = 1'b0;
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    differed <= gold.port_address != mutant.port_address;
  end

  // Both banks get the same read data, so the memories stay equal as long as both see the same accesses:
  // every bank pin while the chip enable is high, and only the enable while it is low.
  always_comb begin
    if (!started) begin
      assume (reset);
    end

    if (started) begin
      assert (gold_scrub_done == mutant_scrub_done);
      assert (gold_scrub_started == mutant_scrub_started);
      assert (gold_buffer_full == mutant_buffer_full);
      assert (gold_forward_word == mutant_forward_word);
      assert (gold_slot_entry == mutant_slot_entry);
      assert (gold.u_sram.enable == mutant.u_sram.enable);
      if (gold.u_sram.enable) begin
        assert (gold.u_sram.write == mutant.u_sram.write);
        assert (gold.u_sram.address == mutant.u_sram.address);
        if (gold.u_sram.write) begin
          assert (gold.u_sram.write_data == mutant.u_sram.write_data);
        end
      end
    end

    // The mutant's address differs while the bank is off, and the next access follows
    if (started) begin
      cover (gold.port_address != mutant.port_address);
      cover (gold.port_enable && differed);
    end
  end

endmodule

// Bank whose read data is the proof's input
module aff_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  assign read_data = slice_proof.read_data;

endmodule
