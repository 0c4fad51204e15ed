// One histogram bank, holding the interval bins of two quadrants in an aff_sram_256x128.
// The bank starts an operation every other cycle, reading in one phase and
// writing three cycles later in the other, and forwards the word being written
// to a read of the same word, so operations take effect in the order they start.
// A bin that saturates makes the bank halve its whole region before the next
// sample update, and a lock loss makes it clear the region.
module aff_histogram #(
  parameter int REGIONS = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         scan_mode,

  // Memory clear after reset
  input  logic         clear_active,
  input  logic [7:0]   clear_address,

  // Sample input register
  output logic         in_free,
  input  logic         in_load,
  input  logic         in_quad_low,
  input  logic [5:0]   in_region,
  input  logic         in_polarity,
  input  logic [3:0]   in_bin,

  // Region clear after lock loss
  input  logic         region_clear_request,
  input  logic         region_clear_quad_low,
  input  logic [5:0]   region_clear_region,
  output logic         region_clear_busy,

  // AXI window
  input  logic         axi_request,
  input  logic         axi_write,
  input  logic [7:0]   axi_word,
  input  logic [1:0]   axi_lane,
  input  logic [31:0]  axi_write_data,
  input  logic [3:0]   axi_write_strobe,
  output logic         axi_done,
  output logic [31:0]  axi_read_data,

  // Peak search reads
  input  logic         peak_request,
  input  logic [7:0]   peak_word,
  output logic         peak_grant,
  output logic         peak_data_valid,
  output logic [127:0] peak_data
);

  localparam int WORDS = (REGIONS > 32) ? 2 : 4;

  typedef enum logic [2:0] {
    OP_UPDATE,
    OP_HALVE,
    OP_ZERO,
    OP_AXI_READ,
    OP_AXI_WRITE,
    OP_PEAK
  } op_t;

  function automatic logic [7:0] region_base(input logic quad_low, input logic [5:0] region);
    logic [6:0] offset;
    offset = 7'(region) * 7'(WORDS);
    region_base = {quad_low, offset};
  endfunction

  logic         slot;
  logic         decide;

  // Waiting work
  logic         in_valid;
  logic [7:0]   in_word;
  logic [2:0]   in_lane;
  logic [7:0]   in_base;
  logic         halve_active;
  logic [7:0]   halve_base;
  logic [1:0]   halve_count;
  logic         zero_active;
  logic [7:0]   zero_base;
  logic [1:0]   zero_count;
  logic         axi_pending;
  logic         axi_pending_write;
  logic [7:0]   axi_pending_word;
  logic [1:0]   axi_pending_lane;
  logic [31:0]  axi_pending_data;
  logic [3:0]   axi_pending_strobe;
  logic         update_cooldown;

  // Issue choice
  logic         issue;
  op_t          issue_kind;
  logic [7:0]   issue_word;
  logic [2:0]   issue_lane;
  logic [7:0]   issue_base;

  // Pipeline
  logic         a_valid;
  op_t          a_kind;
  logic [7:0]   a_word;
  logic [2:0]   a_lane;
  logic [7:0]   a_base;
  logic         b_valid;
  op_t          b_kind;
  logic [7:0]   b_word;
  logic [2:0]   b_lane;
  logic [7:0]   b_base;
  logic         c_valid;
  op_t          c_kind;
  logic [7:0]   c_word;
  logic [2:0]   c_lane;
  logic [7:0]   c_base;
  logic [127:0] c_data;
  logic         w_valid;
  logic [7:0]   w_word;
  logic [127:0] w_data;
  logic [127:0] c_result;
  logic [15:0]  c_bin_count;
  logic [15:0]  c_bin_next;
  logic         c_writes;
  logic         c_saturated;
  logic         forward;
  logic [127:0] b_data;
  logic         read_clk;
  logic         write_clk;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  // Read slots in one phase, write slots in the other
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  assign decide = slot & ~clear_active;

  // Sample input register
  assign in_free = ~in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_word <= '0;
      in_lane <= '0;
      in_base <= '0;
    end else if (in_load) begin
      in_valid <= 1'b1;
      in_base <= region_base(in_quad_low, in_region);
      in_lane <= in_bin[2:0];
      if (WORDS == 4) begin
        in_word <= region_base(in_quad_low, in_region) | {6'd0, ~in_polarity, in_bin[3]};
      end else begin
        in_word <= region_base(in_quad_low, in_region) | {7'd0, ~in_polarity};
      end
    end else if (issue && issue_kind == OP_UPDATE) begin
      in_valid <= 1'b0;
    end
  end

  // Issue in order of priority
  always_comb begin
    issue = 1'b0;
    issue_kind = OP_PEAK;
    issue_word = peak_word;
    issue_lane = '0;
    issue_base = '0;
    if (decide) begin
      if (halve_active) begin
        issue = 1'b1;
        issue_kind = OP_HALVE;
        issue_word = halve_base | {6'd0, halve_count};
      end else if (zero_active) begin
        issue = 1'b1;
        issue_kind = OP_ZERO;
        issue_word = zero_base | {6'd0, zero_count};
      end else if (axi_pending) begin
        issue = 1'b1;
        if (axi_pending_write) begin
          issue_kind = OP_AXI_WRITE;
        end else begin
          issue_kind = OP_AXI_READ;
        end
        issue_word = axi_pending_word;
        issue_lane = {1'b0, axi_pending_lane};
      end else if (in_valid && !update_cooldown) begin
        issue = 1'b1;
        issue_kind = OP_UPDATE;
        issue_word = in_word;
        issue_lane = in_lane;
        issue_base = in_base;
      end else if (peak_request) begin
        issue = 1'b1;
        issue_kind = OP_PEAK;
        issue_word = peak_word;
      end
    end
  end

  assign peak_grant = issue & (issue_kind == OP_PEAK);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_cooldown <= 1'b0;
    end else if (decide) begin
      update_cooldown <= issue & (issue_kind == OP_UPDATE);
    end
  end

  // Halving of a saturated region
  always_ff @(posedge clk) begin
    if (reset) begin
      halve_active <= 1'b0;
      halve_base <= '0;
      halve_count <= '0;
    end else if (c_valid && c_kind == OP_UPDATE && c_saturated) begin
      halve_active <= 1'b1;
      halve_base <= c_base;
      halve_count <= '0;
    end else if (issue && issue_kind == OP_HALVE) begin
      halve_count <= halve_count + 2'd1;
      if (halve_count == 2'(WORDS - 1)) begin
        halve_active <= 1'b0;
      end
    end
  end

  // Region clear after lock loss
  assign region_clear_busy = zero_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_active <= 1'b0;
      zero_base <= '0;
      zero_count <= '0;
    end else if (region_clear_request) begin
      zero_active <= 1'b1;
      zero_base <= region_base(region_clear_quad_low, region_clear_region);
      zero_count <= '0;
    end else if (issue && issue_kind == OP_ZERO) begin
      zero_count <= zero_count + 2'd1;
      if (zero_count == 2'(WORDS - 1)) begin
        zero_active <= 1'b0;
      end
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
      axi_pending_lane <= '0;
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

  // Stage A drives the read, stage B waits for the data
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_kind <= OP_PEAK;
      a_word <= '0;
      a_lane <= '0;
      a_base <= '0;
      b_valid <= 1'b0;
      b_kind <= OP_PEAK;
      b_word <= '0;
      b_lane <= '0;
      b_base <= '0;
      c_valid <= 1'b0;
      c_kind <= OP_PEAK;
      c_word <= '0;
      c_lane <= '0;
      c_base <= '0;
    end else begin
      a_valid <= issue;
      a_kind <= issue_kind;
      a_word <= issue_word;
      a_lane <= issue_lane;
      a_base <= issue_base;
      b_valid <= a_valid;
      b_kind <= a_kind;
      b_word <= a_word;
      b_lane <= a_lane;
      b_base <= a_base;
      c_valid <= b_valid;
      c_kind <= b_kind;
      c_word <= b_word;
      c_lane <= b_lane;
      c_base <= b_base;
    end
  end

  // Read data, or the word being written by the operation one slot ahead
  assign forward = w_valid & (w_word == b_word);

  aff_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (b_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign b_data = forward ? w_data : sram_read_data;

  always_ff @(posedge read_clk) begin
    if (reset) begin
      c_data <= '0;
      c_bin_count <= '0;
    end else begin
      c_data <= b_data;
      c_bin_count <= b_data[16 * b_lane +: 16];
    end
  end

  // Word update
  assign c_bin_next = (c_bin_count == 16'hFFFF) ? c_bin_count : c_bin_count + 16'd1;
  assign c_saturated = (c_bin_count >= 16'hFFFE);

  always_comb begin
    c_result = c_data;
    case (c_kind)
      OP_UPDATE: begin
        for (int lane = 0; lane < 8; lane++) begin
          if (c_lane == lane[2:0]) begin
            c_result[16 * lane +: 16] = c_bin_next;
          end
        end
      end
      OP_HALVE: begin
        for (int lane = 0; lane < 8; lane++) begin
          c_result[16 * lane +: 16] = {1'b0, c_data[16 * lane + 1 +: 15]};
        end
      end
      OP_ZERO: begin
        c_result = '0;
      end
      OP_AXI_WRITE: begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (c_lane[1:0] == lane[1:0] && axi_pending_strobe[byte_index]) begin
              c_result[32 * lane + 8 * byte_index +: 8] = axi_pending_data[8 * byte_index +: 8];
            end
          end
        end
      end
      default: begin
        c_result = c_data;
      end
    endcase
  end

  assign c_writes = c_valid & (c_kind == OP_UPDATE || c_kind == OP_HALVE || c_kind == OP_ZERO
                                || c_kind == OP_AXI_WRITE);

  aff_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (c_writes | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      w_data <= '0;
    end else begin
      w_data <= c_result;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_word <= '0;
    end else begin
      w_valid <= c_writes;
      w_word <= c_word;
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_done <= 1'b0;
      axi_read_data <= '0;
    end else begin
      axi_done <= c_valid & (c_kind == OP_AXI_READ || c_kind == OP_AXI_WRITE);
      axi_read_data <= c_data[32 * c_lane[1:0] +: 32];
    end
  end

  assign peak_data_valid = c_valid & (c_kind == OP_PEAK);
  assign peak_data = c_data;

  // Memory port, read in stage A and written in stage W or by the clear
  assign sram_enable = ~scan_mode & (clear_active | a_valid | w_valid);
  assign sram_write = clear_active | w_valid;
  assign sram_address = clear_active ? clear_address : (w_valid ? w_word : a_word);
  assign sram_write_data = clear_active ? 128'd0 : w_data;

  aff_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

endmodule
