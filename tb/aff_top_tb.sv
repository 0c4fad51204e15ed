// Top-level testbench of the anti-flicker event filter
`timescale 1ns / 1ps

module aff_top_tb;

  localparam int REGIONS = 16;
  localparam int COLUMNS = (REGIONS == 16) ? 4 : 8;
  localparam int ROWS = REGIONS / COLUMNS;
  localparam int BINS = (REGIONS <= 32) ? 16 : 8;
  localparam int REGION_WORDS = BINS / 4;
  localparam int GROUPS = 14400;
  localparam int LAMPS = 40;
  localparam int AXI_TIMEOUT = 3000;

  // Edges of an rst_n assertion and release at which the clk logic enters and leaves reset, at which the clk
  // domain is free for AXI again, and at which evt_in_q*_ready rises
  localparam int LOGIC_RESET_EDGE = 6;
  localparam int AXI_FREE_EDGE = 263;
  localparam int EVENT_READY_EDGE = 264;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BURST = 16'h000C;
  localparam logic [15:0] ADDR_PHASE_TOL = 16'h0010;
  localparam logic [15:0] ADDR_LOCK = 16'h0014;
  localparam logic [15:0] ADDR_EVENTS = 16'h0020;
  localparam logic [15:0] ADDR_SUPPRESSED = 16'h0024;
  localparam logic [15:0] ADDR_MISROUTED = 16'h0028;
  localparam logic [15:0] ADDR_SAMPLE_DROPS = 16'h002C;
  localparam logic [15:0] ADDR_SAMPLES = 16'h0060;
  localparam logic [15:0] ADDR_ESTIMATOR_DROPS = 16'h0064;
  localparam logic [15:0] ADDR_LOCK_LOSSES = 16'h0068;
  localparam logic [15:0] ADDR_GLOBAL_LO = 16'h0070;
  localparam logic [15:0] ADDR_GLOBAL_HI = 16'h0074;
  localparam logic [15:0] ADDR_HISTOGRAM = 16'h4000;
  localparam logic [15:0] ADDR_STATE = 16'h6000;

  localparam logic [31:0] ID_VALUE = 32'h4146_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] BURST_RESET = 32'h0000_0008;
  localparam logic [31:0] PHASE_TOL_RESET = 32'h0000_0014;
  localparam logic [31:0] LOCK_RESET = 32'h0800_0408;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Generators of background traffic
  localparam int NOISE_NONE = 0;
  localparam int NOISE_WORKLOAD = 1;
  localparam int NOISE_SINGLE_BANK = 2;
  localparam int NOISE_SAFE = 3;
  localparam int NOISE_RANDOM = 4;
  localparam int NOISE_SPARSE = 5;

  // Clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  longint edge_number = 0;
  longint axi_edge_number = 0;
  bit axi_edge = 1'b0;
  event cycle_done;

  // axi_aclk toggles on every rising edge of clk, in the same time step, so both edge sets share one
  // scheduling region and no domain sees the other's updates early.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_number = edge_number + 1;
      axi_edge = !axi_aclk;
      if (axi_edge) axi_edge_number = axi_edge_number + 1;
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [63:0] evt_in_data [4];
  logic evt_in_valid [4];
  logic evt_in_ready [4];
  logic [63:0] evt_out_data [4];
  logic evt_out_valid [4];
  logic evt_out_ready [4];
  logic [255:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic pt_in_ready;
  logic [255:0] pt_out_data;
  logic pt_out_valid;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  initial begin
    for (int q = 0; q < 4; q++) begin
      evt_in_data[q] = '0;
      evt_in_valid[q] = 1'b0;
      evt_out_ready[q] = 1'b1;
    end
  end

  aff_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_aclk          (axi_aclk),
    .axi_aresetn       (axi_aresetn),
    .evt_in_q0_data    (evt_in_data[0]),
    .evt_in_q0_valid   (evt_in_valid[0]),
    .evt_in_q0_ready   (evt_in_ready[0]),
    .evt_in_q1_data    (evt_in_data[1]),
    .evt_in_q1_valid   (evt_in_valid[1]),
    .evt_in_q1_ready   (evt_in_ready[1]),
    .evt_in_q2_data    (evt_in_data[2]),
    .evt_in_q2_valid   (evt_in_valid[2]),
    .evt_in_q2_ready   (evt_in_ready[2]),
    .evt_in_q3_data    (evt_in_data[3]),
    .evt_in_q3_valid   (evt_in_valid[3]),
    .evt_in_q3_ready   (evt_in_ready[3]),
    .evt_out_q0_data   (evt_out_data[0]),
    .evt_out_q0_valid  (evt_out_valid[0]),
    .evt_out_q0_ready  (evt_out_ready[0]),
    .evt_out_q1_data   (evt_out_data[1]),
    .evt_out_q1_valid  (evt_out_valid[1]),
    .evt_out_q1_ready  (evt_out_ready[1]),
    .evt_out_q2_data   (evt_out_data[2]),
    .evt_out_q2_valid  (evt_out_valid[2]),
    .evt_out_q2_ready  (evt_out_ready[2]),
    .evt_out_q3_data   (evt_out_data[3]),
    .evt_out_q3_valid  (evt_out_valid[3]),
    .evt_out_q3_ready  (evt_out_ready[3]),
    .pt_in_data        (pt_in_data),
    .pt_in_valid       (pt_in_valid),
    .pt_in_ready       (pt_in_ready),
    .pt_out_data       (pt_out_data),
    .pt_out_valid      (pt_out_valid),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run state
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;

  // Register shadows
  bit cfg_enable = 1'b1;
  int cfg_burst = 8;
  int cfg_phase_tol = 20;
  int lock_k = 4;

  // Reset history, bit i set when the reset was sampled low i edges of its own clock ago
  logic [7:0] rst_history = 8'hFF;
  logic [7:0] axi_history = 8'hFF;
  longint rst_first_low = 0;
  longint rst_last_low = 0;
  longint axi_first_low = 0;
  longint axi_last_low = 0;
  bit model_cleared = 1'b0;

  // Event stimulus
  logic [65:0] send_queue [4][$];
  int tick = 0;
  int tick_period = 0;
  logic [3:0] tick_mask = 4'b1111;
  longint next_tick_edge = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  int candidate_spacing = 0;
  int noise = NOISE_NONE;
  int noise_percent = 0;
  int misroute_permille = 0;
  int busy_bank = 0;
  longint last_candidate_edge [4];
  bit last_sent_urgent [4];
  int last_bank [4];
  logic [15:0] sequence_tag [4];
  longint accepted_words [4];
  longint accepted_pixels [4];
  longint held_cycles [4];
  longint empty_cycles [4];

  // Entries as the stimulus side sees them, at push and at acceptance
  bit pushed_valid [4][GROUPS];
  bit pushed_polarity [4][GROUPS];
  int pushed_time [4][GROUPS];
  bit taken_valid [4][GROUPS];
  bit taken_polarity [4][GROUPS];
  int taken_time [4][GROUPS];
  bit group_reserved [4][GROUPS];
  int group_lamp [4][GROUPS];

  // Words between input and output
  typedef struct packed {
    logic [63:0] word;
    longint accepted;
  } flight_t;
  flight_t flight [4][$];
  logic [63:0] drain_marker [4];
  bit drain_seen [4];
  logic [63:0] last_taken [4];
  longint last_taken_edge [4];
  bit out_stalled [4];
  logic [63:0] out_stalled_data [4];
  int latency_max = 0;
  int latency_min = 1000;

  // Reference model of the entries and the decisions
  bit entry_valid [4][GROUPS];
  bit entry_polarity [4][GROUPS];
  int entry_count [4][GROUPS];
  int entry_time [4][GROUPS];
  bit exact_mode = 1'b1;
  bit strict_observed = 1'b1;
  longint model_events [4];
  longint model_suppressed [4];
  longint model_misrouted [4];
  longint model_candidates [4];
  longint model_loaded [4];
  longint model_drops [4];
  bit sample_exact [4];
  longint last_load_edge [4];
  int histogram [2][256][8];

  // Region table as the model expects it, valid in exact mode
  bit table_lock [4][REGIONS];
  int table_on [4][REGIONS];
  int table_off [4][REGIONS];
  int table_edge_on [4][REGIONS];
  int table_edge_off [4][REGIONS];
  bit global_lock = 1'b0;
  int global_on = 0;
  int global_off = 0;
  int global_edge_on = 0;
  int global_edge_off = 0;

  // Lamps and pedestrians
  bit lamp_active [LAMPS];
  bit lamp_walker [LAMPS];
  int lamp_quadrant [LAMPS];
  int lamp_region [LAMPS];
  int lamp_period [LAMPS];
  int lamp_light [LAMPS];
  int lamp_start [LAMPS];
  int lamp_groups [LAMPS];
  int lamp_gx [LAMPS][8];
  int lamp_gy [LAMPS][8];
  int lamp_pixels [LAMPS];
  int lamp_spacing [LAMPS];
  bit lamp_locked [LAMPS];
  int lamp_count_from [LAMPS];
  int lamp_total [LAMPS];
  int lamp_hits [LAMPS];
  int lamp_used = 0;

  // Scheduled words, keyed by tick and order of planning
  typedef struct packed {
    logic [1:0] quadrant;
    logic [1:0] kind;
    logic [10:0] x;
    logic [9:0] y;
    logic polarity;
    logic urgent;
  } item_t;
  item_t schedule [longint];
  longint schedule_serial = 0;

  // Pass-through
  typedef struct packed {
    logic [255:0] data;
    longint accepted;
  } passthrough_t;
  passthrough_t pt_flight [$];
  int pt_percent = 0;
  int pt_latency_min = 1000;
  int pt_latency_max = 0;
  longint pt_words = 0;

  // AXI bookkeeping
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  // Reporting
  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 25) $display("BENCH FAIL edge %0d tick %0d: %s", edge_number, tick, message);
    if (errors == 25) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_number, message);
  endfunction

  // Geometry
  function automatic int x_origin(int q);
    return 640 * (q % 2);
  endfunction

  function automatic int y_origin(int q);
    return 360 * (q / 2);
  endfunction

  function automatic int region_of(int gx, int gy);
    return (gy * ROWS / 90) * COLUMNS + gx * COLUMNS / 160;
  endfunction

  // First group column and row of a region
  function automatic int region_gx(int r);
    return (160 * (r % COLUMNS) + COLUMNS - 1) / COLUMNS;
  endfunction

  function automatic int region_gy(int r);
    return (90 * (r / COLUMNS) + ROWS - 1) / ROWS;
  endfunction

  function automatic int region_group(int r, int dx, int dy);
    return (region_gy(r) + dy) * 160 + region_gx(r) + dx;
  endfunction

  function automatic int signed12(int value);
    int wrapped;
    wrapped = value & 4095;
    return (wrapped >= 2048) ? wrapped - 4096 : wrapped;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bin_of(int interval);
    int leading;
    leading = 3;
    for (int b = 10; b >= 3; b--) begin
      if (interval[b]) begin
        leading = b;
        break;
      end
    end
    if (BINS == 8) return leading - 3;
    return 2 * (leading - 3) + interval[leading - 1];
  endfunction

  // Histogram word and 16-bit lane of a bin
  function automatic int region_word(int q, int r);
    return 128 * (q % 2) + REGION_WORDS * r;
  endfunction

  function automatic int histogram_word(int q, int r, bit polarity, int b);
    return region_word(q, r) + (REGION_WORDS / 2) * (polarity ? 0 : 1) + b / 8;
  endfunction

  function automatic logic [15:0] histogram_address(int bank, int word, int lane);
    return ADDR_HISTOGRAM + 16'(bank * 16'h1000 + word * 16 + lane * 4);
  endfunction

  function automatic logic [15:0] state_address(int word, int lane);
    return ADDR_STATE + 16'(word * 8 + lane * 4);
  endfunction

  // Event words, each tagged in its reserved bits so that it can be told from every other in flight
  function automatic logic [63:0] make_word(int q, int kind, int x, int y, bit polarity);
    logic [63:0] word;
    logic [15:0] tag;
    tag = sequence_tag[q];
    sequence_tag[q] = sequence_tag[q] + 16'd1;
    word = {$urandom, $urandom};
    word[63:62] = 2'(kind);
    word[61:56] = tag[15:10];
    word[31:22] = tag[9:0];
    if (kind <= 1) word[55:36] = 20'(tick);
    if (kind <= 1) word[35:32] = 4'($urandom_range(9));
    if (kind == 0) begin
      word[21] = polarity;
      word[20:11] = 10'(y);
      word[10:0] = 11'(x);
    end
    return word;
  endfunction

  function automatic bit in_range(int q, logic [63:0] word, output int group);
    int local_x;
    int local_y;
    local_x = int'(word[10:0]) - x_origin(q);
    local_y = int'(word[20:11]) - y_origin(q);
    group = 0;
    if (word[63:62] != 2'd0) return 1'b0;
    if (local_x < 0 || local_x >= 640 || local_y < 0 || local_y >= 360) return 1'b0;
    group = (local_y / 4) * 160 + local_x / 4;
    return 1'b1;
  endfunction

  function automatic void push_word(int q, logic [63:0] word, bit urgent);
    int group;
    int age;
    send_queue[q].push_back({urgent, 1'b0, word});
    if (in_range(q, word, group)) begin
      age = int'(word[55:36]) - pushed_time[q][group];
      if (!pushed_valid[q][group] || age >= 2048) begin
        pushed_valid[q][group] = 1'b1;
        pushed_polarity[q][group] = word[21];
        pushed_time[q][group] = int'(word[55:36]);
      end else if (pushed_polarity[q][group] != word[21]) begin
        pushed_polarity[q][group] = word[21];
        pushed_time[q][group] = int'(word[55:36]);
      end
      last_bank[q] = (group % 160) % 8;
    end
  endfunction

  function automatic void push_pixel(int q, int local_x, int local_y, bit polarity, bit urgent);
    push_word(q, make_word(q, 0, x_origin(q) + local_x, y_origin(q) + local_y, polarity), urgent);
  endfunction

  function automatic void push_idle(int q, bit urgent);
    send_queue[q].push_back({urgent, 1'b1, 64'd0});
  endfunction

  function automatic bit is_candidate(int q, logic [63:0] word);
    int group;
    int age;
    if (!in_range(q, word, group)) return 1'b0;
    age = int'(word[55:36]) - taken_time[q][group];
    return taken_valid[q][group] && age < 2048 && taken_polarity[q][group] != word[21];
  endfunction

  // Acceptance at an input edge
  function automatic void accept_word(int q, logic [63:0] word);
    int group;
    int age;
    flight[q].push_back({word, edge_number});
    accepted_words[q] = accepted_words[q] + 1;
    if (in_range(q, word, group)) begin
      accepted_pixels[q] = accepted_pixels[q] + 1;
      age = int'(word[55:36]) - taken_time[q][group];
      if (!taken_valid[q][group] || age >= 2048) begin
        taken_valid[q][group] = 1'b1;
        taken_polarity[q][group] = word[21];
        taken_time[q][group] = int'(word[55:36]);
      end else if (taken_polarity[q][group] != word[21]) begin
        last_candidate_edge[q] = edge_number;
        taken_polarity[q][group] = word[21];
        taken_time[q][group] = int'(word[55:36]);
      end
    end
  endfunction

  function automatic bit next_word(int q, output logic [63:0] word);
    logic [65:0] head;
    word = '0;
    if (send_queue[q].size() == 0) return 1'b0;
    head = send_queue[q][0];
    if (head[64]) begin
      last_sent_urgent[q] = head[65];
      void'(send_queue[q].pop_front());
      return 1'b0;
    end
    if (valid_percent < 100 && $urandom_range(99) >= valid_percent) return 1'b0;
    // an urgent word follows the one before it at once, if that was urgent too
    if (candidate_spacing > 0 && !(head[65] && last_sent_urgent[q]) && is_candidate(q, head[63:0])
        && edge_number - last_candidate_edge[q] < candidate_spacing) return 1'b0;
    word = head[63:0];
    last_sent_urgent[q] = head[65];
    void'(send_queue[q].pop_front());
    return 1'b1;
  endfunction

  // Background traffic
  function automatic int pick_group(int q, int avoid_bank);
    int gx;
    int gy;
    int group;
    for (int attempt = 0; attempt < 50; attempt++) begin
      gx = $urandom_range(159);
      gy = $urandom_range(89);
      group = gy * 160 + gx;
      if (gx % 8 != avoid_bank && !group_reserved[q][group]) return group;
    end
    return -1;
  endfunction

  function automatic void push_noise(int q);
    int group;
    int gx;
    int gy;
    int age;
    bit polarity;
    if (misroute_permille > 0 && $urandom_range(999) < misroute_permille) begin
      case ($urandom_range(3))
        0: push_word(q, make_word(q, 0, 1280 + $urandom_range(767), $urandom_range(719), 1'($urandom)), 1'b0);
        1: push_word(q, make_word(q, 0, $urandom_range(1279), 720 + $urandom_range(303), 1'($urandom)), 1'b0);
        2: push_word(q, make_word(q, 0, x_origin(q ^ 1) + $urandom_range(639), y_origin(q) + $urandom_range(359), 1'($urandom)), 1'b0);
        default: push_word(q, make_word(q, 2 + $urandom_range(1), 0, 0, 1'b0), 1'b0);
      endcase
      return;
    end
    if (noise == NOISE_SINGLE_BANK) begin
      gx = (q + busy_bank) % 8 + 8 * $urandom_range(2);
      gy = $urandom_range(7);
      group = gy * 160 + gx;
    end else if (noise == NOISE_SPARSE) begin
      gx = (q + busy_bank) % 8 + 8 * $urandom_range(1);
      gy = $urandom_range(7);
      group = gy * 160 + gx;
    end else begin
      group = pick_group(q, last_bank[q]);
      if (group < 0) return;
      gx = group % 160;
      gy = group / 160;
    end
    // Entries older than 3,000 ticks are left alone, because the scrub keeps its schedule only for ticks of 32
    // cycles or more and most runs use shorter ones
    if (pushed_valid[q][group] && tick - pushed_time[q][group] >= 3000) return;
    polarity = 1'($urandom);
    if (noise == NOISE_SAFE && pushed_valid[q][group]) begin
      age = tick - pushed_time[q][group];
      if (age < 2048 && age > 7) polarity = pushed_polarity[q][group];
    end
    push_pixel(q, gx * 4 + $urandom_range(3), gy * 4 + $urandom_range(3), polarity, 1'b0);
    if (noise == NOISE_SPARSE)
      for (int gap = 0; gap < 3; gap++) push_idle(q, 1'b0);
  endfunction

  // Planned words
  function automatic void plan_at(int q, int at_tick, int kind, int x, int y, bit polarity, bit urgent);
    item_t item;
    item.quadrant = 2'(q);
    item.kind = 2'(kind);
    item.x = 11'(x);
    item.y = 10'(y);
    item.polarity = polarity;
    item.urgent = urgent;
    schedule[(longint'(at_tick) << 32) + schedule_serial] = item;
    schedule_serial = schedule_serial + 1;
  endfunction

  function automatic void plan(int q, int at_tick, int kind, int x, int y, bit polarity, bit urgent);
    if (at_tick <= tick) fail($sformatf("word planned for tick %0d at tick %0d", at_tick, tick));
    plan_at(q, at_tick, kind, x, y, polarity, urgent);
  endfunction

  function automatic void plan_pixel(int q, int at_tick, int group, int pixel, bit polarity);
    plan(q, at_tick, 0, (group % 160) * 4 + pixel % 4, (group / 160) * 4 + pixel / 4, polarity, 1'b0);
  endfunction

  // Lamps fire every group at each edge, in pixel order when the groups share a tick
  function automatic void lamp_edge(int lamp, bit polarity);
    int q;
    q = lamp_quadrant[lamp];
    if (lamp_spacing[lamp] == 0) begin
      for (int pixel = 0; pixel < lamp_pixels[lamp]; pixel++)
        for (int i = 0; i < lamp_groups[lamp]; i++)
          plan_at(q, tick, 0, lamp_gx[lamp][i] * 4 + pixel % 4, lamp_gy[lamp][i] * 4 + pixel / 4, polarity, 1'b0);
    end else begin
      for (int i = 0; i < lamp_groups[lamp]; i++)
        for (int pixel = 0; pixel < lamp_pixels[lamp]; pixel++)
          plan_at(q, tick + lamp_spacing[lamp] * i, 0, lamp_gx[lamp][i] * 4 + pixel % 4, lamp_gy[lamp][i] * 4 + pixel / 4,
                  polarity, 1'b0);
    end
  endfunction

  function automatic void lamps_step();
    int phase;
    for (int lamp = 0; lamp < lamp_used; lamp++) begin
      if (lamp_active[lamp] && tick >= lamp_start[lamp]) begin
        phase = (tick - lamp_start[lamp]) % lamp_period[lamp];
        if (phase == 0) lamp_edge(lamp, 1'b1);
        if (phase == lamp_light[lamp]) lamp_edge(lamp, 1'b0);
      end
    end
  endfunction

  function automatic void release_schedule();
    longint key;
    item_t item;
    while (schedule.first(key) && (key >> 32) <= longint'(tick)) begin
      item = schedule[key];
      schedule.delete(key);
      case (item.kind)
        2'd0: push_pixel(item.quadrant, item.x, item.y, item.polarity, item.urgent);
        2'd1: push_word(item.quadrant, make_word(item.quadrant, 0, item.x, item.y, item.polarity), item.urgent);
        2'd2: push_word(item.quadrant, make_word(item.quadrant, 2 + item.polarity, 0, 0, 1'b0), item.urgent);
        default: push_idle(item.quadrant, item.urgent);
      endcase
    end
  endfunction

  function automatic void advance_tick();
    tick = tick + 1;
    for (int q = 0; q < 4; q++)
      if (tick_mask[q]) push_word(q, make_word(q, 1, 0, 0, 1'b0), 1'b0);
    lamps_step();
    release_schedule();
  endfunction

  // Model
  function automatic int caught_up(int edge_tick, int period, int now);
    int result;
    int distance;
    result = edge_tick;
    for (int step = 0; step < 400; step++) begin
      distance = (now - result) & 4095;
      if (period > 0 && distance >= period / 2 && distance <= 2047) result = (result + period) & 4095;
      else break;
    end
    return result;
  endfunction

  function automatic bit window_hit(int duration, int interval);
    int tolerance;
    int low;
    int high;
    tolerance = duration * lock_k / 64;
    low = (duration - tolerance < 0) ? 0 : duration - tolerance;
    high = (duration + tolerance > 4095) ? 4095 : duration + tolerance;
    return duration != 0 && interval >= low && interval <= high;
  endfunction

  function automatic bit expected_match(int q, int r, bit polarity, int stamp, int interval);
    int duration;
    int predicted;
    int now;
    now = stamp & 4095;
    if (table_lock[q][r]) begin
      table_edge_on[q][r] = caught_up(table_edge_on[q][r], table_on[q][r] + table_off[q][r], now);
      table_edge_off[q][r] = caught_up(table_edge_off[q][r], table_on[q][r] + table_off[q][r], now);
      duration = polarity ? table_on[q][r] : table_off[q][r];
      predicted = polarity ? table_edge_on[q][r] : table_edge_off[q][r];
    end else if (global_lock) begin
      global_edge_on = caught_up(global_edge_on, global_on + global_off, now);
      global_edge_off = caught_up(global_edge_off, global_on + global_off, now);
      duration = polarity ? global_on : global_off;
      predicted = polarity ? global_edge_on : global_edge_off;
    end else begin
      return 1'b0;
    end
    return window_hit(duration, interval) && magnitude(signed12(now - predicted)) <= cfg_phase_tol;
  endfunction

  function automatic int region_lamp(int q, int r);
    for (int lamp = lamp_used - 1; lamp >= 0; lamp--)
      if (lamp_active[lamp] && !lamp_walker[lamp] && lamp_quadrant[lamp] == q && lamp_region[lamp] == r) return lamp;
    return -1;
  endfunction

  function automatic bit near_edge(int lamp, bit polarity, int stamp, int slack);
    int offset;
    int period;
    period = lamp_period[lamp];
    offset = stamp - lamp_start[lamp] - (polarity ? 0 : lamp_light[lamp]);
    offset = ((offset % period) + period) % period;
    return offset <= slack || period - offset <= slack;
  endfunction

  // With the estimator running, a transition may be suppressed only near the edges of the lamp that its locked
  // region follows, and never with an interval under 100 ticks, below every lamp's window.
  function automatic bit may_match(int q, int r, bit polarity, int stamp, int interval);
    int lamp;
    if (!strict_observed) return 1'b1;
    if (interval < 100) return 1'b0;
    lamp = region_lamp(q, r);
    if (lamp >= 0 && lamp_locked[lamp]) return near_edge(lamp, polarity, stamp, cfg_phase_tol + 16);
    return 1'b1;
  endfunction

  function automatic void histogram_add(int q, int r, bit polarity, int interval);
    int bank;
    int word;
    int lane;
    bank = q / 2;
    word = histogram_word(q, r, polarity, bin_of(interval));
    lane = bin_of(interval) % 8;
    if (histogram[bank][word][lane] < 65535) histogram[bank][word][lane] = histogram[bank][word][lane] + 1;
    if (histogram[bank][word][lane] == 65535) begin
      for (int w = region_word(q, r); w < region_word(q, r) + REGION_WORDS; w++)
        for (int l = 0; l < 8; l++)
          histogram[bank][w][l] = histogram[bank][w][l] / 2;
    end
  endfunction

  function automatic void histogram_clear_region(int q, int r);
    for (int w = region_word(q, r); w < region_word(q, r) + REGION_WORDS; w++)
      for (int l = 0; l < 8; l++)
        histogram[q / 2][w][l] = 0;
  endfunction

  // A candidate loads the sample slot when eight cycles have passed since the last load. Spacing at the input
  // carries over to X except for stalls, so gaps of 4 to 11 cycles are not predicted.
  function automatic void candidate(int q, int r, bit polarity, int interval, longint accepted);
    longint gap;
    model_candidates[q] = model_candidates[q] + 1;
    gap = accepted - last_load_edge[q];
    if (gap >= 12) begin
      last_load_edge[q] = accepted;
      model_loaded[q] = model_loaded[q] + 1;
      if (interval >= 8 && interval <= 2047) histogram_add(q, r, polarity, interval);
    end else if (gap <= 3) begin
      model_drops[q] = model_drops[q] + 1;
    end else begin
      sample_exact[q] = 1'b0;
    end
  endfunction

  function automatic string verdict(bit suppressed);
    if (suppressed) return "suppressed";
    return "passed";
  endfunction

  function automatic void resolve(int q, flight_t record, bit suppressed, longint taken);
    logic [63:0] word;
    int group;
    int region;
    int stamp;
    int age;
    int lamp;
    int count;
    bit polarity;
    bit match;
    bit known;
    word = record.word;
    if (!suppressed) begin
      if (taken - record.accepted > latency_max) latency_max = int'(taken - record.accepted);
      if (taken - record.accepted < latency_min) latency_min = int'(taken - record.accepted);
    end
    if (word[63:62] != 2'd0) begin
      if (suppressed) fail($sformatf("q%0d word %h of type %0d was dropped", q, word, word[63:62]));
      return;
    end
    if (!in_range(q, word, group)) begin
      if (suppressed) fail($sformatf("q%0d misrouted event %h was dropped", q, word));
      model_misrouted[q] = model_misrouted[q] + 1;
      return;
    end
    model_events[q] = model_events[q] + 1;
    if (suppressed) model_suppressed[q] = model_suppressed[q] + 1;
    region = region_of(group % 160, group / 160);
    stamp = int'(word[55:36]);
    polarity = word[21];
    age = stamp - entry_time[q][group];
    lamp = group_lamp[q][group];
    count = entry_count[q][group];

    // empty entry
    if (!entry_valid[q][group] || age >= 2048) begin
      if (suppressed) fail($sformatf("q%0d event %h on an empty entry was suppressed", q, word));
      entry_valid[q][group] = 1'b1;
      entry_polarity[q][group] = polarity;
      entry_count[q][group] = 0;
      entry_time[q][group] = stamp;
      return;
    end

    // transition
    if (polarity != entry_polarity[q][group]) begin
      candidate(q, region, polarity, age, record.accepted);
      known = 1'b1;
      if (exact_mode) begin
        match = expected_match(q, region, polarity, stamp, age);
        if (suppressed != (match && cfg_enable))
          fail($sformatf("q%0d region %0d transition %h (interval %0d) %s, expected %s", q, region, word, age,
                         verdict(suppressed), verdict(match && cfg_enable)));
      end else if (!cfg_enable) begin
        if (suppressed) fail($sformatf("q%0d transition %h suppressed with the filter off", q, word));
        match = 1'b0;
        known = 1'b0;
      end else begin
        match = suppressed;
        if (match && !may_match(q, region, polarity, stamp, age))
          fail($sformatf("q%0d region %0d transition %h (interval %0d) suppressed out of phase", q, region, word, age));
      end
      if (lamp >= 0 && stamp >= lamp_count_from[lamp]) begin
        lamp_total[lamp] = lamp_total[lamp] + 1;
        if (suppressed) lamp_hits[lamp] = lamp_hits[lamp] + 1;
      end
      if (!known) entry_count[q][group] = -1;
      else if (!match) entry_count[q][group] = 0;
      else if (count < 0 || count > 3) entry_count[q][group] = 4;
      else if (count < 3) entry_count[q][group] = count + 1;
      entry_polarity[q][group] = polarity;
      entry_time[q][group] = stamp;
      return;
    end

    // repeat within the burst window
    if (age <= cfg_burst) begin
      if (count == -1) begin
        if (cfg_enable) entry_count[q][group] = suppressed ? 4 : 0;
      end else if (suppressed != (count >= 1 && cfg_enable)) begin
        fail($sformatf("q%0d burst repeat %h %s with count %0d", q, word, verdict(suppressed), count));
      end
      if (lamp >= 0 && stamp >= lamp_count_from[lamp]) begin
        lamp_total[lamp] = lamp_total[lamp] + 1;
        if (suppressed) lamp_hits[lamp] = lamp_hits[lamp] + 1;
      end
      return;
    end

    // later repeat
    if (suppressed) fail($sformatf("q%0d repeat %h after the burst window was suppressed", q, word));
  endfunction

  function automatic void take_output(int q, logic [63:0] word);
    flight_t record;
    while (flight[q].size() > 0) begin
      record = flight[q].pop_front();
      if (record.word == word) begin
        if (word == drain_marker[q]) drain_seen[q] = 1'b1;
        last_taken[q] = word;
        last_taken_edge[q] = edge_number;
        resolve(q, record, 1'b0, edge_number);
        return;
      end
      resolve(q, record, 1'b1, edge_number);
    end
    fail($sformatf("q%0d unexpected output %h, last taken %h at edge %0d", q, word, last_taken[q], last_taken_edge[q]));
  endfunction

  function automatic void clear_stimulus_entries();
    for (int q = 0; q < 4; q++) begin
      for (int g = 0; g < GROUPS; g++) begin
        pushed_valid[q][g] = 1'b0;
        taken_valid[q][g] = 1'b0;
        entry_valid[q][g] = 1'b0;
        entry_count[q][g] = 0;
      end
    end
  endfunction

  // What rst_n leaves: empty memories, registers at their reset values, counters at zero
  function automatic void model_reset();
    clear_stimulus_entries();
    for (int q = 0; q < 4; q++) begin
      flight[q].delete();
      model_events[q] = 0;
      model_suppressed[q] = 0;
      model_misrouted[q] = 0;
      model_candidates[q] = 0;
      model_loaded[q] = 0;
      model_drops[q] = 0;
      sample_exact[q] = 1'b1;
      last_load_edge[q] = -1000;
      last_candidate_edge[q] = -1000;
      out_stalled[q] = 1'b0;
      for (int r = 0; r < REGIONS; r++) table_lock[q][r] = 1'b0;
    end
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 256; w++)
        for (int l = 0; l < 8; l++)
          histogram[b][w][l] = 0;
    global_lock = 1'b0;
    cfg_enable = 1'b1;
    cfg_burst = 8;
    cfg_phase_tol = 20;
    lock_k = 4;
    for (int lamp = 0; lamp < LAMPS; lamp++) lamp_locked[lamp] = 1'b0;
  endfunction

  function automatic void init_bench();
    for (int q = 0; q < 4; q++) begin
      send_queue[q].delete();
      sequence_tag[q] = 16'(q * 4099);
      last_bank[q] = -1;
      last_sent_urgent[q] = 1'b0;
      accepted_words[q] = 0;
      accepted_pixels[q] = 0;
      held_cycles[q] = 0;
      empty_cycles[q] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        group_reserved[q][g] = 1'b0;
        group_lamp[q][g] = -1;
        pushed_time[q][g] = 0;
        taken_time[q][g] = 0;
        entry_time[q][g] = 0;
        pushed_polarity[q][g] = 1'b0;
        taken_polarity[q][g] = 1'b0;
        entry_polarity[q][g] = 1'b0;
      end
    end
    for (int lamp = 0; lamp < LAMPS; lamp++) begin
      lamp_active[lamp] = 1'b0;
      lamp_walker[lamp] = 1'b0;
      lamp_total[lamp] = 0;
      lamp_hits[lamp] = 0;
      lamp_count_from[lamp] = 1 << 30;
    end
    model_reset();
  endfunction

  // axi_aclk edges are the odd clk edges
  function automatic longint first_axi_after(longint clk_edge);
    return (clk_edge % 2 == 0) ? clk_edge + 1 : clk_edge + 2;
  endfunction

  // The flow times scan_en and scan_mode as multicycle paths of ten clk cycles, so the
  // tester must hold each for ten cycles after a change, and nothing is checked before.
  int test_input_age = 1000;
  logic [1:0] test_inputs_seen = 2'b00;
  always @(posedge clk) begin
    if ({scan_en, scan_mode} !== test_inputs_seen) begin
      if (test_input_age < 10) fail("scan_en or scan_mode changed within ten cycles of its last change");
      test_input_age <= 0;
      test_inputs_seen <= {scan_en, scan_mode};
    end else if (test_input_age < 1000) begin
      test_input_age <= test_input_age + 1;
    end
  end

  // Per-edge work: reset bookkeeping, port checks, drivers and monitors
  always @(posedge clk) begin
    logic [63:0] word;
    bit busy;
    passthrough_t head;
    longint since;

    rst_history = {rst_history[6:0], !rst_n};
    if (!rst_n) begin
      if (!rst_history[1]) rst_first_low = edge_number;
      rst_last_low = edge_number;
    end
    if (axi_edge) begin
      axi_history = {axi_history[6:0], !axi_aresetn};
      if (!axi_aresetn) begin
        if (!axi_history[1]) axi_first_low = axi_edge_number;
        axi_last_low = axi_edge_number;
      end
    end

    // the first sample with reset values follows the edge at which the logic enters reset
    if (edge_number == rst_first_low + LOGIC_RESET_EDGE && !model_cleared) begin
      model_reset();
      pt_flight.delete();
      model_cleared = 1'b1;
    end
    if (edge_number > rst_first_low + LOGIC_RESET_EDGE) model_cleared = 1'b0;

    // ready edges of the reset table
    if (checks_on) begin
      if (pt_in_ready !== !(|rst_history[LOGIC_RESET_EDGE + 1:3]))
        fail($sformatf("pt_in_ready is %b, rst_n history %b", pt_in_ready, rst_history));
      since = edge_number - rst_last_low;
      for (int q = 0; q < 4; q++) begin
        if (edge_number >= rst_first_low + 3 && since <= EVENT_READY_EDGE && evt_in_ready[q] !== 1'b0)
          fail($sformatf("evt_in_q%0d_ready high %0d edges after rst_n was last low", q, since));
        if (since == EVENT_READY_EDGE + 1 && rst_history == 8'h00 && evt_in_ready[q] !== 1'b1)
          fail($sformatf("evt_in_q%0d_ready not high at edge %0d of release", q, EVENT_READY_EDGE));
        if (edge_number >= rst_first_low + LOGIC_RESET_EDGE && edge_number <= rst_last_low + LOGIC_RESET_EDGE
            && evt_out_valid[q] !== 1'b0)
          fail($sformatf("evt_out_q%0d_valid high in reset", q));
      end
      if (axi_edge) begin
        if ((axi_history[3] | axi_history[4] | axi_history[5]
             || (edge_number > first_axi_after(rst_first_low + 2)
                 && edge_number <= first_axi_after(rst_last_low + AXI_FREE_EDGE)))
            && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
          fail($sformatf("AXI ready high in reset (axi_aresetn history %b, %0d edges after rst_n)", axi_history, since));
        if (axi_edge_number >= axi_first_low && axi_edge_number <= axi_last_low + 4
            && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
          if (axi_history[0]) fail($sformatf("AXI response valid at edge %0d of an axi_aresetn assertion", axi_edge_number - axi_first_low + 1));
          else fail($sformatf("AXI response valid at edge %0d of an axi_aresetn release", axi_edge_number - axi_last_low));
        end
        if (s_axi_bvalid && s_axi_bready && writes_outstanding == 0) fail("write response without a write");
        if (s_axi_rvalid && s_axi_rready && reads_outstanding == 0) fail("read response without a read");
      end
    end

    // pass-through, exactly two edges from entry to exit unless the reset cleared the stages in between
    if (pt_in_valid && pt_in_ready) pt_flight.push_back({pt_in_data, edge_number});
    if (pt_flight.size() > 0 && pt_flight[0].accepted <= edge_number - 2) begin
      head = pt_flight.pop_front();
      if (head.accepted < edge_number - 2) begin
        fail("pass-through word overtaken");
      end else if (rst_history[LOGIC_RESET_EDGE]) begin
        if (checks_on && pt_out_valid !== 1'b0) fail("pass-through word survived the reset");
      end else if (checks_on) begin
        if (pt_out_valid !== 1'b1 || pt_out_data !== head.data) begin
          fail($sformatf("pass-through word accepted at edge %0d missing", head.accepted));
        end else begin
          pt_words = pt_words + 1;
          if (edge_number - head.accepted > pt_latency_max) pt_latency_max = int'(edge_number - head.accepted);
          if (edge_number - head.accepted < pt_latency_min) pt_latency_min = int'(edge_number - head.accepted);
        end
      end
    end else if (checks_on && pt_out_valid !== 1'b0) begin
      fail("pass-through valid without a word");
    end
    if (pt_in_valid && !pt_in_ready) begin
      // hold the offered word
    end else if (pt_percent > 0 && $urandom_range(99) < pt_percent) begin
      pt_in_valid <= 1'b1;
      pt_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      pt_in_valid <= 1'b0;
    end

    // ticks, planned words and background traffic
    if (tick_period > 0 && edge_number >= next_tick_edge) begin
      advance_tick();
      next_tick_edge = edge_number + tick_period;
    end
    for (int q = 0; q < 4; q++) begin
      if (noise != NOISE_NONE && send_queue[q].size() < 2 && $urandom_range(99) < noise_percent) push_noise(q);
    end

    // event inputs and outputs
    for (int q = 0; q < 4; q++) begin
      busy = evt_in_valid[q];
      if (evt_in_valid[q] && !evt_in_ready[q]) held_cycles[q] = held_cycles[q] + 1;
      if (!evt_in_valid[q]) empty_cycles[q] = empty_cycles[q] + 1;
      if (evt_in_valid[q] && evt_in_ready[q]) begin
        accept_word(q, evt_in_data[q]);
        busy = 1'b0;
      end
      if (!busy) begin
        if (next_word(q, word)) begin
          evt_in_data[q] <= word;
          evt_in_valid[q] <= 1'b1;
        end else begin
          evt_in_valid[q] <= 1'b0;
        end
      end

      if (checks_on && out_stalled[q] && rst_history[LOGIC_RESET_EDGE] == 1'b0
          && (evt_out_valid[q] !== 1'b1 || evt_out_data[q] !== out_stalled_data[q]))
        fail($sformatf("evt_out_q%0d changed while stalled", q));
      out_stalled[q] = evt_out_valid[q] && !evt_out_ready[q];
      out_stalled_data[q] = evt_out_data[q];
      if (evt_out_valid[q] === 1'b1 && evt_out_ready[q] && checks_on) take_output(q, evt_out_data[q]);
      evt_out_ready[q] <= (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    end

    -> cycle_done;
  end

  // The response valids follow the axi_aresetn pin between edges as well. Each change is judged 1 ps later,
  // after the zero-delay logic behind it has settled.
  always @(axi_aresetn or s_axi_bvalid or s_axi_rvalid) begin
    #0.001;
    if (checks_on && axi_aresetn === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      fail($sformatf("s_axi_bvalid %b, s_axi_rvalid %b while axi_aresetn is low", s_axi_bvalid, s_axi_rvalid));
  end

  // Waiting
  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic next_axi_edge();
    do @(cycle_done); while (!axi_edge);
  endtask

  task automatic ticks(int count);
    int target;
    target = tick + count;
    while (tick < target) @(cycle_done);
  endtask

  task automatic wait_until_tick(int target);
    while (tick < target) @(cycle_done);
  endtask

  // AXI master, one transfer at a time per channel
  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    longint start;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    start = edge_number;
    writes_outstanding = writes_outstanding + 1;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      next_axi_edge();
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (edge_number - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        writes_outstanding = writes_outstanding - 1;
        return;
      end
    end
    do begin
      next_axi_edge();
      if (edge_number - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        writes_outstanding = writes_outstanding - 1;
        return;
      end
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    writes_outstanding = writes_outstanding - 1;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    longint start;
    data = '0;
    response = 2'bxx;
    start = edge_number;
    reads_outstanding = reads_outstanding + 1;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      next_axi_edge();
      if (edge_number - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", address));
        s_axi_arvalid <= 1'b0;
        reads_outstanding = reads_outstanding - 1;
        return;
      end
    end while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do begin
      next_axi_edge();
      if (edge_number - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", address));
        reads_outstanding = reads_outstanding - 1;
        return;
      end
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    reads_outstanding = reads_outstanding - 1;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write to %h answered %b", address, response));
    case (address)
      ADDR_CTRL: cfg_enable = data[0];
      ADDR_BURST: cfg_burst = int'(data[7:0]);
      ADDR_PHASE_TOL: cfg_phase_tol = int'(data[11:0]);
      ADDR_LOCK: lock_k = int'(data[15:8]);
      default: ;
    endcase
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Estimator state words, lane 0 first so that a sweep never sees a half-written locked word
  task automatic write_state(int word, logic [63:0] value);
    write_register(state_address(word, 0), value[31:0]);
    write_register(state_address(word, 1), value[63:32]);
  endtask

  task automatic read_state(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    read_register(state_address(word, 0), low);
    read_register(state_address(word, 1), high);
    read_register(state_address(word, 0), again);
    if (again !== low) begin
      read_register(state_address(word, 1), high);
      read_register(state_address(word, 0), low);
    end
    value = {high, low};
  endtask

  function automatic logic [63:0] locked_state(int on_duration, int off_duration, int edge_on, int edge_off, int last);
    logic [63:0] value;
    value = '0;
    value[63] = 1'b1;
    value[62:52] = 11'(on_duration);
    value[51:41] = 11'(off_duration);
    value[40:29] = 12'(edge_on);
    value[28:17] = 12'(edge_off);
    value[16:5] = 12'(last);
    return value;
  endfunction

  function automatic void table_from_state(int q, int r, logic [63:0] value);
    table_lock[q][r] = value[63];
    table_on[q][r] = int'(value[62:52]);
    table_off[q][r] = int'(value[51:41]);
    table_edge_on[q][r] = int'(value[40:29]);
    table_edge_off[q][r] = int'(value[28:17]);
  endfunction

  task automatic load_table(int q, int r);
    logic [63:0] value;
    read_state(64 * q + r, value);
    table_from_state(q, r, value);
  endtask

  task automatic load_global();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    read_register(ADDR_GLOBAL_LO, low);
    read_register(ADDR_GLOBAL_HI, high);
    read_register(ADDR_GLOBAL_LO, again);
    if (again !== low) begin
      read_register(ADDR_GLOBAL_HI, high);
      read_register(ADDR_GLOBAL_LO, low);
    end
    global_lock = high[31];
    global_on = int'(high[30:20]);
    global_off = int'(high[19:9]);
    global_edge_on = int'({high[8:0], low[31:29]});
    global_edge_off = int'(low[28:17]);
  endtask

  task automatic set_config(logic [31:0] ctrl, int burst, int phase_tol, logic [31:0] lock);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_BURST, 32'(burst));
    write_register(ADDR_PHASE_TOL, 32'(phase_tol));
    write_register(ADDR_LOCK, lock);
    write_register(ADDR_CTRL, ctrl);
  endtask

  // Estimator off and time-out off, so that only the sweep's edge advance changes the region table
  task automatic freeze_estimate();
    write_register(ADDR_LOCK, 32'h0FFF_0408);
    write_register(ADDR_CTRL, 32'h1);
    cycles(50);
  endtask

  // Resets: both ports go low together after an axi_aclk edge and rise after their own counts of edges
  task automatic pulse_resets(int clk_edges, int axi_edges);
    int clk_seen;
    int axi_seen;
    next_axi_edge();
    if (clk_edges > 0) rst_n <= 1'b0;
    if (axi_edges > 0) axi_aresetn <= 1'b0;
    clk_seen = 0;
    axi_seen = 0;
    while ((clk_edges > 0 && clk_seen < clk_edges) || (axi_edges > 0 && axi_seen < axi_edges)) begin
      @(cycle_done);
      clk_seen = clk_seen + 1;
      if (axi_edge) axi_seen = axi_seen + 1;
      if (clk_edges > 0 && clk_seen == clk_edges) rst_n <= 1'b1;
      if (axi_edges > 0 && axi_edge && axi_seen == axi_edges) axi_aresetn <= 1'b1;
    end
  endtask

  task automatic wait_available();
    while (edge_number < rst_last_low + 270 || !rst_n || !axi_aresetn || axi_edge_number < axi_last_low + 6)
      @(cycle_done);
  endtask

  // Both resets are low from time zero and held for the minimum length
  task automatic power_on();
    repeat (4) @(cycle_done);
    rst_n <= 1'b1;
    repeat (3) @(cycle_done);
    axi_aresetn <= 1'b1;
    repeat (4) @(cycle_done);
    checks_on = 1'b1;
    wait_available();
    if (pt_out_data !== '0) fail("pass-through data not zero after reset");
  endtask

  // Every word queued so far has left: a time-base marker goes in behind them and must come out
  task automatic drain();
    longint start;
    for (int q = 0; q < 4; q++) begin
      drain_marker[q] = make_word(q, 1, 0, 0, 1'b0);
      drain_seen[q] = 1'b0;
      push_word(q, drain_marker[q], 1'b1);
    end
    start = edge_number;
    while (!(drain_seen[0] && drain_seen[1] && drain_seen[2] && drain_seen[3])) begin
      @(cycle_done);
      if (edge_number - start > 20000) begin
        fail("outputs did not drain");
        break;
      end
    end
    cycles(8);
  endtask

  task automatic stop_traffic();
    noise = NOISE_NONE;
    for (int lamp = 0; lamp < lamp_used; lamp++) lamp_active[lamp] = 1'b0;
    schedule.delete();
    drain();
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    longint candidates;
    longint drops;
    bit exact;
    candidates = 0;
    drops = 0;
    exact = 1'b1;
    cycles(10);
    for (int q = 0; q < 4; q++) begin
      expect_register(16'(ADDR_EVENTS + 16 * q), 32'(model_events[q]), '1, $sformatf("%s EVENTS_Q%0d", where, q));
      expect_register(16'(ADDR_SUPPRESSED + 16 * q), 32'(model_suppressed[q]), '1, $sformatf("%s SUPPRESSED_Q%0d", where, q));
      expect_register(16'(ADDR_MISROUTED + 16 * q), 32'(model_misrouted[q]), '1, $sformatf("%s MISROUTED_Q%0d", where, q));
      read_register(16'(ADDR_SAMPLE_DROPS + 16 * q), value);
      drops = drops + value;
      candidates = candidates + model_candidates[q];
      if (sample_exact[q] && value != 32'(model_drops[q]))
        fail($sformatf("%s SAMPLE_DROPS_Q%0d reads %0d, expected %0d", where, q, value, model_drops[q]));
      exact = exact && sample_exact[q];
    end
    read_register(ADDR_SAMPLES, value);
    if (exact && longint'(value) != model_loaded[0] + model_loaded[1] + model_loaded[2] + model_loaded[3])
      fail($sformatf("%s SAMPLES reads %0d, expected %0d", where, value, model_loaded[0] + model_loaded[1] + model_loaded[2] + model_loaded[3]));
    if (longint'(value) + drops != candidates)
      fail($sformatf("%s SAMPLES %0d and drops %0d do not add up to %0d candidates", where, value, drops, candidates));
    note($sformatf("%s: %0d candidates, %0d samples, %0d dropped", where, candidates, value, drops));
  endtask

  task automatic check_histogram_region(int q, int r, string where);
    logic [31:0] value;
    int word;
    if (!sample_exact[q]) fail($sformatf("%s: q%0d had a candidate 4 to 11 cycles after a load, bins not predicted", where, q));
    for (int w = 0; w < REGION_WORDS; w++) begin
      word = region_word(q, r) + w;
      for (int lane = 0; lane < 4; lane++) begin
        read_register(histogram_address(q / 2, word, lane), value);
        if (value !== {16'(histogram[q / 2][word][2 * lane + 1]), 16'(histogram[q / 2][word][2 * lane])})
          fail($sformatf("%s histogram q%0d region %0d word %0d lane %0d reads %h, expected %04h%04h", where, q, r, word,
                         lane, value, 16'(histogram[q / 2][word][2 * lane + 1]), 16'(histogram[q / 2][word][2 * lane])));
      end
    end
  endtask

  task automatic start_ticks(int first, int period);
    tick = first;
    tick_period = period;
    next_tick_edge = edge_number + period;
  endtask

  // Lamps
  function automatic int add_lamp(int q, int r, int period, int light, int start, int groups, int pixels, int spacing);
    int lamp;
    int gx0;
    int gy0;
    lamp = lamp_used;
    lamp_used = lamp_used + 1;
    lamp_active[lamp] = 1'b1;
    lamp_walker[lamp] = 1'b0;
    lamp_quadrant[lamp] = q;
    lamp_region[lamp] = r;
    lamp_period[lamp] = period;
    lamp_light[lamp] = light;
    lamp_start[lamp] = start;
    lamp_groups[lamp] = groups;
    lamp_pixels[lamp] = pixels;
    lamp_spacing[lamp] = spacing;
    lamp_locked[lamp] = 1'b0;
    gx0 = region_gx(r) + 2;
    gy0 = region_gy(r) + 3;
    for (int i = 0; i < groups; i++) begin
      lamp_gx[lamp][i] = gx0 + i;
      lamp_gy[lamp][i] = gy0;
      group_reserved[q][gy0 * 160 + gx0 + i] = 1'b1;
      group_lamp[q][gy0 * 160 + gx0 + i] = lamp;
    end
    return lamp;
  endfunction

  // A pedestrian in a lamp's region: the same durations, a quarter period out of phase
  function automatic int add_walker(int parent, int groups);
    int lamp;
    int q;
    lamp = lamp_used;
    lamp_used = lamp_used + 1;
    q = lamp_quadrant[parent];
    lamp_active[lamp] = 1'b1;
    lamp_walker[lamp] = 1'b1;
    lamp_quadrant[lamp] = q;
    lamp_region[lamp] = lamp_region[parent];
    lamp_period[lamp] = lamp_period[parent];
    lamp_light[lamp] = lamp_light[parent];
    lamp_start[lamp] = lamp_start[parent] + lamp_period[parent] / 4;
    while (lamp_start[lamp] < tick + 2) lamp_start[lamp] = lamp_start[lamp] + lamp_period[lamp];
    lamp_groups[lamp] = groups;
    lamp_pixels[lamp] = 2;
    lamp_spacing[lamp] = 1;
    for (int i = 0; i < groups; i++) begin
      lamp_gx[lamp][i] = lamp_gx[parent][0] + 10 + i;
      lamp_gy[lamp][i] = lamp_gy[parent][0] + 6;
      group_reserved[q][lamp_gy[lamp][i] * 160 + lamp_gx[lamp][i]] = 1'b1;
    end
    return lamp;
  endfunction

  // Tests

  // Sustained traffic on every input: throughput, latency and the activity for power. A warm-up with ticks 20
  // cycles apart gives the entries a history, and the measured window runs at the real tick of 10,000 cycles,
  // because the scrub takes its forced visits once in four ticks and a faster tick would inflate their share.
  // The window holds the start of a scrub period, where every bank's visit is pending but none is forced yet.
  task automatic test_workload();
    longint start_words [4];
    longint lowest;
    power_on();
    exact_mode = 1'b0;
    strict_observed = 1'b0;
    pt_percent = 70;
    start_ticks(3898, 20);
    noise = NOISE_WORKLOAD;
    noise_percent = 100;
    misroute_permille = 2;
    cycles(2000);
    tick_period = 10000;
    next_tick_edge = edge_number + 100;
    cycles(2000);
    for (int q = 0; q < 4; q++) begin
      start_words[q] = accepted_words[q];
      held_cycles[q] = 0;
      empty_cycles[q] = 0;
    end
    latency_max = 0;
    latency_min = 1000;
    cycles(10000);
    lowest = 1 << 40;
    for (int q = 0; q < 4; q++) begin
      note($sformatf("q%0d took %0d words in 10000 cycles, held off %0d cycles, idle %0d", q,
                     accepted_words[q] - start_words[q], held_cycles[q], empty_cycles[q]));
      if (accepted_words[q] - start_words[q] < lowest) lowest = accepted_words[q] - start_words[q];
    end
    $display("FIGURE events_per_kcycle %0d", lowest / 10);
    $display("FIGURE event_latency_cycles %0d", latency_max);
    note($sformatf("event latency %0d to %0d cycles", latency_min, latency_max));
    if (latency_max > 7) fail($sformatf("event latency %0d cycles", latency_max));
    if (lowest < 10000) fail($sformatf("a quadrant took only %0d words in 10000 cycles", lowest));
    misroute_permille = 0;
    stop_traffic();
    pt_percent = 0;
    cycles(4);
    $display("FIGURE passthrough_latency_cycles %0d", pt_latency_max);
    if (pt_words == 0 || pt_latency_min != 2 || pt_latency_max != 2)
      fail($sformatf("pass-through latency %0d to %0d over %0d words", pt_latency_min, pt_latency_max, pt_words));
    check_counters("workload");
  endtask

  // Every pixel event of a quadrant on one bank, over a few words so that neighbours share words. The rate is
  // measured at the real tick; the decisions are then checked again with ticks 8 cycles apart, so that ages
  // move across a window of 3 to 9 ticks.
  task automatic test_single_bank();
    longint start_pixels [4];
    longint lowest;
    power_on();
    start_ticks(4000, 10000);
    set_config(32'h1, 3, 4095, 32'h0FFF_2008);
    for (int q = 0; q < 4; q++) write_state(64 * q, locked_state(6, 6, 0, 0, 0));
    cycles(1200);
    for (int q = 0; q < 4; q++) table_from_state(q, 0, locked_state(6, 6, 0, 0, 0));
    exact_mode = 1'b1;
    noise = NOISE_SINGLE_BANK;
    noise_percent = 100;
    cycles(300);
    for (int q = 0; q < 4; q++) start_pixels[q] = accepted_pixels[q];
    cycles(4000);
    lowest = 1 << 40;
    for (int q = 0; q < 4; q++) begin
      note($sformatf("q%0d took %0d pixel events in 4000 cycles", q, accepted_pixels[q] - start_pixels[q]));
      if (accepted_pixels[q] - start_pixels[q] < lowest) lowest = accepted_pixels[q] - start_pixels[q];
    end
    $display("FIGURE single_bank_events_per_kcycle %0d", lowest / 4);

    // the last tick of a scrub period, where the busy bank's visit is forced once and costs about one event
    tick_period = 20;
    next_tick_edge = edge_number + 20;
    wait_until_tick(4003);
    tick_period = 10000;
    next_tick_edge = edge_number + 10000;
    for (int q = 0; q < 4; q++) start_pixels[q] = accepted_pixels[q];
    cycles(4000);
    for (int q = 0; q < 4; q++)
      if (accepted_pixels[q] - start_pixels[q] < 1980)
        fail($sformatf("q%0d took %0d pixel events in 4000 cycles of a forced scrub tick", q, accepted_pixels[q] - start_pixels[q]));

    // Ticks 8 cycles apart, with each quadrant's events on each bank in turn. The scrub takes exactly one read
    // and one write of the busy bank in each period of four ticks, which leaves 15 events a period. Window
    // edges can move one visit in or out, hence the two events either side.
    tick_period = 8;
    for (int bank = 0; bank < 8; bank++) begin
      busy_bank = bank;
      ticks(4);
      wait_until_tick((tick / 4 + 1) * 4);
      for (int q = 0; q < 4; q++) start_pixels[q] = accepted_pixels[q];
      ticks(64);
      for (int q = 0; q < 4; q++)
        if (accepted_pixels[q] - start_pixels[q] < 238 || accepted_pixels[q] - start_pixels[q] > 242)
          fail($sformatf("q%0d took %0d pixel events on bank %0d in 16 scrub periods of 8-cycle ticks, expected 238 to 242",
                         q, accepted_pixels[q] - start_pixels[q], (q + bank) % 8));
    end
    busy_bank = 0;
    stop_traffic();

    // One event in four cycles on one bank, in one tick out of five, leaves every bank free cycles for its scrub
    // visit. No visit is forced, so every word that passes keeps the latency of an empty pipeline. The busy tick
    // moves through the four ticks of a scrub period.
    tick_period = 40;
    latency_max = 0;
    latency_min = 1000;
    for (int bank = 0; bank < 8; bank++) begin
      busy_bank = bank;
      for (int round = 0; round < 4; round++) begin
        noise = NOISE_NONE;
        ticks(4);
        noise = NOISE_SPARSE;
        ticks(1);
      end
    end
    stop_traffic();
    note($sformatf("sparse single-bank latency %0d to %0d cycles", latency_min, latency_max));
    if (latency_min != 7 || latency_max != 7) fail($sformatf("sparse single-bank latency %0d to %0d cycles", latency_min, latency_max));
    check_counters("single bank");
  endtask

  // Directed decisions against region entries written through the state window, with the estimator off
  task automatic plan_pair(int q, int group, bit polarity, int at_tick, int interval);
    plan_pixel(q, at_tick - interval, group, 0, !polarity);
    plan_pixel(q, at_tick, group, 5, polarity);
    group_reserved[q][group] = 1'b1;
  endtask

  task automatic test_filter();
    int start;
    int group;
    int edge_tick;
    logic [63:0] state;
    int a_on;
    int a_off;
    int b_on;
    int b_off;
    int misroute_group;
    int last;
    int region_a;
    int region_b;
    int base;
    power_on();
    set_config(32'h1, 8, 20, 32'h0FFF_0408);

    // Region A holds gx 20..39, gy 23..44 with a 600-tick period and ON edges at start+100. Region B holds gx 44,
    // gy 50 with 501 ticks and ON edges at start+150. Every other region has ON edges 25 ticks apart from region
    // to region and an ON duration 40 ticks longer in each quadrant, so that an entry landing in the wrong region
    // or quadrant shows, and every third one is unlocked.
    region_a = region_of(22, 30);
    region_b = region_of(44, 50);
    start = 3600;
    a_on = start + 100;
    a_off = a_on + 250;
    b_on = start + 150;
    b_off = b_on + 250;
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < REGIONS; r++) begin
        if (r == region_a) state = locked_state(350, 250, a_on & 4095, a_off & 4095, 0);
        else if (r == region_b) state = locked_state(251, 250, b_on & 4095, b_off & 4095, 0);
        else state = locked_state(350 + 40 * q, 250, (a_on + 25 * r) & 4095, (a_off + 25 * r) & 4095, 0);
        if (r % 3 == 2 && r != region_a && r != region_b) state[63] = 1'b0;
        write_state(64 * q + r, state);
        table_from_state(q, r, state);
      end
    end
    start_ticks(start, 5);
    exact_mode = 1'b1;
    candidate_spacing = 16;

    // a match at each region's own ON edges, and an OFF transition just outside its phase tolerance
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < REGIONS; r++) begin
        if (r == region_a || r == region_b) continue;
        group = region_group(r, 10, 11);
        plan_pair(q, group, 1'b1, a_on + 25 * r + 600 + 40 * q, 350 + 40 * q);
        plan_pair(q, group + 1, 1'b0, a_off + 25 * r + 600 + 40 * q + 21, 250);
        plan_pair(q, group + 2, 1'b1, a_on + 25 * r + 1200 + 80 * q, 350 + 40 * q);
      end
    end

    for (int q = 0; q < 4; q++) begin
      // match, burst and count saturation in region A
      group = 30 * 160 + 22;
      group_reserved[q][group] = 1'b1;
      plan_pixel(q, a_off, group, 0, 1'b0);
      for (int n = 1; n <= 4; n++) begin
        plan_pixel(q, a_on + 600 * n, group, 1, 1'b1);
        plan_pixel(q, a_on + 600 * n + 3, group, 2, 1'b1);
        plan_pixel(q, a_off + 600 * n, group, 3, 1'b0);
        plan_pixel(q, a_off + 600 * n + 8, group, 4, 1'b0);
        plan_pixel(q, a_off + 600 * n + 9, group, 6, 1'b0);
      end
      plan_pixel(q, a_on + 2500, group, 7, 1'b0);
      plan_pixel(q, a_on + 2502, group, 8, 1'b0);

      // phase tolerance either side of the ON edge, interval 350
      plan_pair(q, 31 * 160 + 24, 1'b1, a_on + 600 + 20, 350);
      plan_pair(q, 31 * 160 + 25, 1'b1, a_on + 600 + 21, 350);
      plan_pair(q, 31 * 160 + 26, 1'b1, a_on + 600 - 20, 350);
      plan_pair(q, 31 * 160 + 27, 1'b1, a_on + 600 - 21, 350);

      // window bounds, ON 329..371 and OFF 235..265
      plan_pair(q, 33 * 160 + 24, 1'b1, a_on + 1200, 329);
      plan_pair(q, 33 * 160 + 25, 1'b1, a_on + 1200 + 1, 328);
      plan_pair(q, 33 * 160 + 26, 1'b1, a_on + 1200 + 2, 371);
      plan_pair(q, 33 * 160 + 27, 1'b1, a_on + 1200 + 3, 372);
      plan_pair(q, 34 * 160 + 24, 1'b0, a_off + 1200, 235);
      plan_pair(q, 34 * 160 + 25, 1'b0, a_off + 1200 + 1, 234);
      plan_pair(q, 34 * 160 + 26, 1'b0, a_off + 1200 + 2, 265);
      plan_pair(q, 34 * 160 + 27, 1'b0, a_off + 1200 + 3, 266);

      // the ON window at an OFF edge, and a few ticks either side of later edges
      plan_pair(q, 35 * 160 + 24, 1'b1, a_off + 600, 350);
      plan_pair(q, 35 * 160 + 25, 1'b1, a_on + 1800 + 4, 350);
      plan_pair(q, 35 * 160 + 26, 1'b1, a_on + 1800 - 4, 350);
      plan_pair(q, 35 * 160 + 27, 1'b0, a_off + 1800 + 5, 250);
      plan_pair(q, 35 * 160 + 28, 1'b0, a_off + 1800 - 5, 250);

      // odd period in region B, where half a period is 250 ticks
      plan_pair(q, 50 * 160 + 44, 1'b1, b_on + 501 + 3, 251);
      plan_pair(q, 50 * 160 + 45, 1'b1, b_on + 1002 - 3, 251);
      plan_pair(q, 50 * 160 + 46, 1'b0, b_off + 1002 + 19, 250);
      plan_pair(q, 50 * 160 + 47, 1'b0, b_off + 1503 - 20, 250);
      plan_pair(q, 50 * 160 + 48, 1'b1, b_on + 1503 + 249, 251);

      // two slots of one word, back to back (gy 24 even, gx 20, 28 and 36 on bank 4)
      for (int i = 0; i < 3; i++) group_reserved[q][24 * 160 + 20 + 8 * i] = 1'b1;
      plan_pixel(q, a_off + 600, 24 * 160 + 20, 0, 1'b0);
      plan_pixel(q, a_off + 600, 24 * 160 + 28, 0, 1'b0);
      plan_pixel(q, a_off + 600, 24 * 160 + 36, 0, 1'b0);
      plan(q, a_on + 1200, 0, 20 * 4, 24 * 4, 1'b1, 1'b1);
      plan(q, a_on + 1200, 0, 28 * 4, 24 * 4, 1'b1, 1'b1);
      plan(q, a_on + 1200, 0, 20 * 4 + 1, 24 * 4, 1'b1, 1'b1);
      plan(q, a_on + 1200, 0, 28 * 4 + 1, 24 * 4, 1'b1, 1'b1);

      // the same group two cycles apart on one bank
      plan(q, a_on + 1201, 0, 36 * 4, 24 * 4, 1'b1, 1'b1);
      plan(q, a_on + 1201, 3, 0, 0, 1'b0, 1'b1);
      plan(q, a_on + 1201, 0, 36 * 4 + 2, 24 * 4, 1'b0, 1'b1);

      // ages of 2,047 and 2,048 ticks
      plan_pair(q, 40 * 160 + 30, 1'b0, a_off + 2400, 2047);
      plan_pair(q, 40 * 160 + 31, 1'b0, a_off + 2400, 2048);
    end

    // misrouted events: x = 640 in q0 would alias to group (0, gy + 1)
    misroute_group = 11 * 160;
    group_reserved[0][misroute_group] = 1'b1;
    plan_pixel(0, a_on + 600, misroute_group, 0, 1'b1);
    plan(0, a_on + 700, 1, 640, 40, 1'b0, 1'b0);
    plan(0, a_on + 700, 1, 641, 43, 1'b1, 1'b0);
    plan_pixel(0, a_on + 900, misroute_group, 1, 1'b0);
    for (int q = 0; q < 4; q++) begin
      plan(q, a_on + 710, 1, 1280 + 17 * q, 30, 1'b1, 1'b0);
      plan(q, a_on + 711, 1, 100, 720 + q, 1'b0, 1'b0);
      plan(q, a_on + 712, 1, x_origin(q ^ 1) + 5, y_origin(q) + 5, 1'b0, 1'b0);
      plan(q, a_on + 713, 1, x_origin(q) + 5, y_origin(q ^ 2) + 5, 1'b1, 1'b0);
      plan(q, a_on + 714, 2, 0, 0, 1'b0, 1'b0);
      plan(q, a_on + 715, 2, 0, 0, 1'b1, 1'b0);
    end

    noise = NOISE_RANDOM;
    noise_percent = 30;
    wait_until_tick(a_on + 2700);
    noise = NOISE_NONE;
    drain();
    check_counters("filter");

    // filter off: matches pass and still count, which a long burst window shows once the filter is back on
    set_config(32'h0, 255, 20, 32'h0FFF_0408);
    for (int q = 0; q < 4; q++) begin
      plan_pair(q, 42 * 160 + 30, 1'b1, a_on + 3600, 350);
      plan_pair(q, 42 * 160 + 31, 1'b1, a_on + 3600 + 30, 350);
    end
    wait_until_tick(a_on + 3600 + 40);
    drain();
    write_register(ADDR_CTRL, 32'h1);
    for (int q = 0; q < 4; q++) begin
      plan_pixel(q, tick + 2, 42 * 160 + 30, 9, 1'b1);
      plan_pixel(q, tick + 2, 42 * 160 + 31, 9, 1'b1);
    end
    ticks(10);
    drain();

    // wider interval tolerance and a tighter phase tolerance, after a full sweep has carried the new bounds
    set_config(32'h1, 8, 5, 32'h0FFF_0808);
    cycles(1300);
    for (int q = 0; q < 4; q++) begin
      plan_pair(q, 43 * 160 + 20, 1'b1, a_on + 4800 + 5, 393);
      plan_pair(q, 43 * 160 + 21, 1'b1, a_on + 4800 - 5, 394);
      plan_pair(q, 43 * 160 + 22, 1'b1, a_on + 4800 + 6, 307);
      plan_pair(q, 43 * 160 + 23, 1'b1, a_on + 4800 - 5, 307);
    end
    noise = NOISE_RANDOM;
    noise_percent = 20;
    wait_until_tick(a_on + 4800 + 20);
    noise = NOISE_NONE;
    drain();
    check_counters("tolerances");
    for (int q = 0; q < 4; q++) begin
      check_histogram_region(q, region_a, "filter");
      check_histogram_region(q, region_b, "filter");
    end
    check_histogram_region(0, 0, "misrouted");

    // only quadrant 1 carries the time for a period, so the edges advance on its taps alone
    tick_mask = 4'b0010;
    edge_tick = a_on + ((tick + 700 - a_on) / 600 + 1) * 600;
    plan_pair(1, 44 * 160 + 21, 1'b1, edge_tick, 350);
    plan_pair(1, 44 * 160 + 22, 1'b0, edge_tick + 250 + 3, 250);
    wait_until_tick(edge_tick + 260);
    tick_mask = 4'b1111;
    drain();
    check_counters("one quadrant's time");

    // a quiet input for 4,596 ticks with only time-base words: the old entry must read as empty. The scrub
    // keeps its schedule only for ticks of 32 cycles or more.
    for (int q = 0; q < 4; q++) plan_pixel(q, tick + 2, 60 * 160 + 150, 0, 1'b1);
    ticks(4);
    drain();
    tick_period = 32;
    ticks(4596);
    tick_period = 5;
    for (int q = 0; q < 4; q++) plan_pixel(q, tick + 2, 60 * 160 + 150, 1, 1'b0);
    ticks(4);
    drain();
    check_counters("long gap");
    for (int q = 0; q < 4; q++) check_histogram_region(q, region_of(150, 60), "long gap");

    // The top's tick follows a lone time-base word 8 ticks ahead but not one 2,048 ticks ahead. A locked word
    // with a 100-tick period shows it, because its ON edge moves on only once the tick is 50 past it.
    tick_period = 0;
    drain();
    // The sweep moves the edges and nothing else, so the last sample tick (all ones in its low nine bits here)
    // must read back as written.
    base = tick & 4095;
    last = (base | 511) & 4095;
    write_state(64 * 3 + 1, locked_state(50, 50, (base - 45) & 4095, (base + 5) & 4095, last));
    cycles(1200);
    read_state(64 * 3 + 1, state);
    if (state[40:29] !== 12'((base - 45) & 4095)) fail($sformatf("ON edge %0d moved before the tick reached it", state[40:29]));
    if (state[16:5] !== 12'(last)) fail($sformatf("last sample tick %0d after sweeps, written as %0d", state[16:5], last));
    tick_mask = 4'b0001;
    tick = tick + 7;
    advance_tick();
    cycles(1200);
    read_state(64 * 3 + 1, state);
    if (state[40:29] !== 12'((base + 55) & 4095) || state[28:17] !== 12'((base + 5) & 4095))
      fail($sformatf("edges %0d and %0d after a step of 8 ticks from %0d", state[40:29], state[28:17], base));
    if (state[16:5] !== 12'(last)) fail($sformatf("last sample tick %0d after an edge advance, written as %0d", state[16:5], last));
    push_word(0, make_word(0, 1, 0, 0, 1'b0) ^ (64'd2048 << 36), 1'b0);
    cycles(1200);
    read_state(64 * 3 + 1, state);
    if (state[40:29] !== 12'((base + 55) & 4095)) fail($sformatf("ON edge %0d after a step of 2,048 ticks", state[40:29]));
    tick_mask = 4'b1111;
  endtask

  // Lamps at four periods and duties acquire lock, are then suppressed, while pedestrians out of phase pass
  task automatic test_flicker();
    int lamp [4];
    int deadline;
    int locked_count;
    logic [63:0] value;
    logic [31:0] status;
    logic [31:0] global_high;
    power_on();
    start_ticks(2000, 6);
    exact_mode = 1'b0;
    strict_observed = 1'b1;
    candidate_spacing = 16;
    ready_percent = 85;
    lamp[0] = add_lamp(0, 5, 500, 250, 2050, 8, 16, 2);
    lamp[1] = add_lamp(1, 12, 640, 160, 2087, 8, 16, 2);
    lamp[2] = add_lamp(2, 10, 560, 392, 2124, 8, 16, 2);
    lamp[3] = add_lamp(3, 15, 720, 360, 2161, 8, 16, 2);
    noise = NOISE_SAFE;
    noise_percent = 20;

    // acquisition
    deadline = 2000 + 6 * 720;
    locked_count = 0;
    while (locked_count < 4 && tick < deadline) begin
      ticks(100);
      for (int i = 0; i < 4; i++) begin
        if (!lamp_locked[lamp[i]]) begin
          read_state(64 * i + lamp_region[lamp[i]], value);
          if (value[63]) begin
            lamp_locked[lamp[i]] = 1'b1;
            lamp_count_from[lamp[i]] = tick + lamp_period[lamp[i]];
            locked_count = locked_count + 1;
            note($sformatf("q%0d region %0d locked at tick %0d: ON %0d OFF %0d", i, lamp_region[lamp[i]], tick,
                           value[62:52], value[51:41]));
            if (magnitude(int'(value[62:52]) - (lamp_period[lamp[i]] - lamp_light[lamp[i]])) > 3
                || magnitude(int'(value[51:41]) - lamp_light[lamp[i]]) > 3)
              fail($sformatf("q%0d region %0d locked to durations %0d and %0d", i, lamp_region[lamp[i]], value[62:52],
                             value[51:41]));
            void'(add_walker(lamp[i], 2));
          end
        end
      end
    end
    if (locked_count < 4) fail($sformatf("only %0d of 4 lamp regions locked", locked_count));
    read_register(ADDR_STATUS, status);
    read_register(ADDR_GLOBAL_HI, global_high);
    note($sformatf("STATUS %h, GLOBAL_HI %h", status, global_high));
    if (status[2] !== global_high[31] || status[1:0] !== 2'b00) fail($sformatf("STATUS %h with GLOBAL_HI %h", status, global_high));

    // tracking: two more periods of the slowest lamp
    ticks(2 * 720 + 200);
    for (int i = 0; i < 4; i++) begin
      note($sformatf("lamp %0d: %0d of %0d events suppressed while tracking", i, lamp_hits[lamp[i]], lamp_total[lamp[i]]));
      if (lamp_total[lamp[i]] == 0 || lamp_hits[lamp[i]] * 100 < lamp_total[lamp[i]] * 95)
        fail($sformatf("lamp %0d: only %0d of %0d events suppressed", i, lamp_hits[lamp[i]], lamp_total[lamp[i]]));
    end

    // frozen estimate, every decision predicted from the state read back
    for (int l = 0; l < lamp_used; l++) lamp_active[l] = 1'b0;
    noise = NOISE_NONE;
    schedule.delete();
    drain();
    freeze_estimate();
    for (int i = 0; i < 4; i++) load_table(i, lamp_region[lamp[i]]);
    load_global();
    exact_mode = 1'b1;
    for (int l = 0; l < lamp_used; l++) begin
      lamp_active[l] = 1'b1;
      lamp_total[l] = 0;
      lamp_hits[l] = 0;
      lamp_count_from[l] = tick + lamp_period[l];
    end
    noise = NOISE_SAFE;
    for (int step = 0; step < 18; step++) begin
      ticks(120);
      for (int i = 0; i < 4; i++) begin
        read_register(state_address(64 * i + lamp_region[lamp[i]], 1), status);
        if (!status[31]) fail($sformatf("q%0d region %0d lost lock with the time-out off", i, lamp_region[lamp[i]]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (lamp_total[lamp[i]] == 0 || lamp_hits[lamp[i]] != lamp_total[lamp[i]])
        fail($sformatf("lamp %0d: %0d of %0d events suppressed with the estimate frozen", i, lamp_hits[lamp[i]],
                       lamp_total[lamp[i]]));
    end
    stop_traffic();
    check_counters("flicker");
  endtask

  // All four quadrants send samples at the full rate and each quadrant's regions must still lock
  task automatic test_round_robin();
    int lamp [32];
    int probe;
    int deadline;
    int unlocked;
    int quiet_latency;
    int busy_latency;
    longint start;
    logic [63:0] value;
    logic [31:0] data;
    logic [63:0] pattern;
    power_on();
    start_ticks(1000, 6);
    exact_mode = 1'b0;
    strict_observed = 1'b1;
    candidate_spacing = 8;
    ready_percent = 85;
    for (int q = 0; q < 4; q++)
      for (int r = 0; r < 8; r++)
        lamp[8 * q + r] = add_lamp(q, r, 500, 250, 1040, 4, 2, 0);
    noise = NOISE_SAFE;
    noise_percent = 10;

    // a quiet word as the target of reads during the bursts
    pattern = 64'h1234_5678_9ABC_DE00;
    write_state(64 * 3 + 31, pattern);
    start = edge_number;
    read_state(64 * 3 + 31, value);
    quiet_latency = int'(edge_number - start);

    deadline = 1000 + 9 * 500;
    unlocked = 32;
    while (unlocked > 0 && tick < deadline) begin
      // land in an ON burst, when every quadrant is sampling
      wait_until_tick(1040 + ((tick - 1040) / 500 + 1) * 500 + 2);
      start = edge_number;
      read_state(64 * 3 + 31, value);
      busy_latency = int'(edge_number - start);
      if (value !== pattern) fail($sformatf("quiet state word reads %h during a burst", value));
      if (busy_latency > quiet_latency + 48)
        fail($sformatf("state read took %0d cycles in a burst against %0d when quiet", busy_latency, quiet_latency));
      unlocked = 0;
      for (int i = 0; i < 32; i++) begin
        if (!lamp_locked[lamp[i]]) begin
          read_register(state_address(64 * lamp_quadrant[lamp[i]] + lamp_region[lamp[i]], 1), data);
          if (data[31]) begin
            lamp_locked[lamp[i]] = 1'b1;
            lamp_count_from[lamp[i]] = tick + 500;
          end else begin
            unlocked = unlocked + 1;
          end
        end
      end
      note($sformatf("tick %0d: %0d regions unlocked, state read %0d cycles in a burst", tick, unlocked, busy_latency));
    end
    if (unlocked > 0) begin
      for (int i = 0; i < 32; i++)
        if (!lamp_locked[lamp[i]]) fail($sformatf("q%0d region %0d never locked", lamp_quadrant[lamp[i]], lamp_region[lamp[i]]));
    end
    read_register(ADDR_ESTIMATOR_DROPS, data);
    note($sformatf("ESTIMATOR_DROPS %0d", data));
    if (data == 0) fail("no estimator drops at four quadrants' full sample rate");
    read_register(ADDR_STATUS, data);
    if (data[2] !== 1'b1) fail($sformatf("STATUS %h: global estimate not locked under one common lamp", data));
    read_register(ADDR_GLOBAL_HI, data);
    if (data[31] !== 1'b1 || magnitude(int'(data[30:20]) - 250) > 3 || magnitude(int'(data[19:9]) - 250) > 3)
      fail($sformatf("GLOBAL_HI %h", data));

    // frozen estimate: a lamp in a region that never locked is judged by the global estimate
    for (int l = 0; l < lamp_used; l++) lamp_active[l] = 1'b0;
    noise = NOISE_NONE;
    schedule.delete();
    drain();
    freeze_estimate();
    load_global();
    if (!global_lock) fail("global estimate not locked before the probe");
    exact_mode = 1'b1;
    probe = add_lamp(2, 12, 500, 250, 1040 + ((tick - 1040) / 500 + 1) * 500, 4, 4, 0);
    lamp_count_from[probe] = lamp_start[probe] + 500;
    noise = NOISE_SAFE;
    wait_until_tick(lamp_start[probe] + 3 * 500 + 50);
    note($sformatf("probe in an unlocked region: %0d of %0d events suppressed", lamp_hits[probe], lamp_total[probe]));
    if (lamp_total[probe] == 0 || lamp_hits[probe] != lamp_total[probe])
      fail($sformatf("probe under the global estimate: %0d of %0d events suppressed", lamp_hits[probe], lamp_total[probe]));
    stop_traffic();
    check_counters("round robin");
  endtask

  // Bins preloaded near saturation, halving, acquisition and the clear on lock loss
  task automatic test_histogram();
    int lamp;
    int r;
    int deadline;
    int losses;
    logic [63:0] value;
    logic [31:0] data;
    power_on();
    write_register(ADDR_LOCK, 32'h0200_0408);
    r = 3;
    start_ticks(1500, 6);
    exact_mode = 1'b0;
    strict_observed = 1'b1;
    candidate_spacing = 16;

    // The lamp's ON bin (9 for 250 ticks) at 65,530 under a stale ON peak, and its OFF bin full beside a stale OFF
    // peak three bins lower
    for (int polarity = 0; polarity < 2; polarity++)
      for (int b = 0; b < BINS; b++)
        histogram[0][histogram_word(0, r, polarity[0], b)][b % 8] = 1000 * (b + 1) + polarity;
    histogram[0][histogram_word(0, r, 1'b1, bin_of(250))][bin_of(250) % 8] = 65530;
    histogram[0][histogram_word(0, r, 1'b1, bin_of(250) / 2)][(bin_of(250) / 2) % 8] = 65533;
    histogram[0][histogram_word(0, r, 1'b0, bin_of(250))][bin_of(250) % 8] = 65535;
    histogram[0][histogram_word(0, r, 1'b0, bin_of(250) - 3)][(bin_of(250) - 3) % 8] = 65534;
    for (int w = region_word(0, r); w < region_word(0, r) + REGION_WORDS; w++)
      for (int lane = 0; lane < 4; lane++)
        write_register(histogram_address(0, w, lane), {16'(histogram[0][w][2 * lane + 1]), 16'(histogram[0][w][2 * lane])});
    check_histogram_region(0, r, "preload");

    lamp = add_lamp(0, r, 500, 250, 1520, 8, 16, 2);
    noise = NOISE_SAFE;
    noise_percent = 10;
    deadline = 1500 + 10 * 500;
    while (!lamp_locked[lamp] && tick < deadline) begin
      ticks(100);
      read_register(state_address(r, 1), data);
      if (data[31]) lamp_locked[lamp] = 1'b1;
    end
    if (!lamp_locked[lamp]) fail("region with saturated bins never locked");
    read_state(r, value);
    if (magnitude(int'(value[62:52]) - 250) > 3 || magnitude(int'(value[51:41]) - 250) > 3)
      fail($sformatf("saturated region locked to %h", value));

    // freeze the samples, then compare every bin
    lamp_active[lamp] = 1'b0;
    noise = NOISE_NONE;
    schedule.delete();
    drain();
    if (!sample_exact[0]) fail("histogram check lost its exact sample count");
    check_histogram_region(0, r, "after halving");
    read_register(ADDR_GLOBAL_HI, data);
    losses = 1 + (data[31] ? 1 : 0);

    // lock loss after the time-out clears the region's bins and its state
    ticks(512 + 300);
    expect_register(ADDR_LOCK_LOSSES, 32'(losses), '1, "LOCK_LOSSES");
    histogram_clear_region(0, r);
    check_histogram_region(0, r, "after lock loss");
    read_state(r, value);
    if (value !== 64'd0) fail($sformatf("state after lock loss %h", value));
    expect_register(ADDR_GLOBAL_HI, 32'h0, '1, "GLOBAL_HI after lock loss");
    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after lock loss");

    // a new period in the cleared region
    lamp = add_lamp(0, r, 360, 120, tick + 20, 8, 16, 2);
    lamp_active[lamp] = 1'b1;
    deadline = tick + 10 * 360;
    while (!lamp_locked[lamp] && tick < deadline) begin
      ticks(100);
      read_register(state_address(r, 1), data);
      if (data[31]) lamp_locked[lamp] = 1'b1;
    end
    if (!lamp_locked[lamp]) fail("cleared region did not lock to a new period");
    read_state(r, value);
    if (magnitude(int'(value[62:52]) - 240) > 3 || magnitude(int'(value[51:41]) - 120) > 3)
      fail($sformatf("new period locked to %h", value));
    stop_traffic();
    check_histogram_region(0, r, "new period");
    check_counters("histogram");
  endtask

  // Register file, memory windows and requests that meet
  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'h3;
      1: return 32'h7;
      2: return 32'hFF;
      3: return 32'hFFF;
      default: return 32'h0FFF_FFFF;
    endcase
  endfunction

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] shadow [5];
    logic [15:0] address;
    logic [63:0] pattern;
    logic [63:0] state;
    int index;
    int word;
    int lane;
    int shared_word;
    longint start;
    int quiet_latency;
    int worst_latency;
    logic [31:0] last_written;
    power_on();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    expect_register(ADDR_CTRL, CTRL_RESET, 32'h3, "CTRL");
    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS");
    expect_register(ADDR_BURST, BURST_RESET, 32'hFF, "BURST");
    expect_register(ADDR_PHASE_TOL, PHASE_TOL_RESET, 32'hFFF, "PHASE_TOL");
    expect_register(ADDR_LOCK, LOCK_RESET, 32'h0FFF_FFFF, "LOCK");
    for (int offset = 16'h20; offset <= 16'h74; offset += 4) expect_register(16'(offset), 32'h0, '1, "counter or estimate");
    for (int i = 0; i < 8; i++) begin
      expect_register(histogram_address(i % 2, 37 * i, i % 4), 32'h0, '1, "cleared histogram");
      expect_register(state_address(31 * i, i % 2), 32'h0, '1, "cleared state");
    end

    // writes, byte strobes and read-only registers
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after a write");
    write_register(ADDR_BURST, 32'h0000_00A5);
    write_register(ADDR_PHASE_TOL, 32'h0000_0ABC);
    write_register(ADDR_LOCK, 32'h0ABC_1234);
    write_register(ADDR_CTRL, 32'h0000_0002);
    expect_register(ADDR_BURST, 32'hA5, 32'hFF, "BURST");
    expect_register(ADDR_PHASE_TOL, 32'hABC, 32'hFFF, "PHASE_TOL");
    expect_register(ADDR_LOCK, 32'h0ABC_1234, 32'h0FFF_FFFF, "LOCK");
    expect_register(ADDR_CTRL, 32'h2, 32'h3, "CTRL");
    axi_write(ADDR_LOCK, 32'hFFFF_FFFF, 4'b0100, response);
    expect_register(ADDR_LOCK, 32'h0AFF_1234, 32'h0FFF_FFFF, "LOCK after a byte-2 write");
    axi_write(ADDR_LOCK, 32'h0500_0000, 4'b1000, response);
    expect_register(ADDR_LOCK, 32'h05FF_1234, 32'h0FFF_FFFF, "LOCK after a byte-3 write");
    axi_write(ADDR_LOCK, 32'h0000_0000, 4'b0000, response);
    expect_register(ADDR_LOCK, 32'h05FF_1234, 32'h0FFF_FFFF, "LOCK after a write with no strobes");
    axi_write(ADDR_CTRL, 32'h0000_0001, 4'b1110, response);
    expect_register(ADDR_CTRL, 32'h2, 32'h3, "CTRL after a write without byte 0");
    axi_write(ADDR_PHASE_TOL, 32'h0000_0F00, 4'b0010, response);
    expect_register(ADDR_PHASE_TOL, 32'hFBC, 32'hFFF, "PHASE_TOL after a byte-1 write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_SAMPLES, 32'h1234_5678);
    write_register(ADDR_EVENTS + 16'h30, 32'h1234_5678);
    write_register(ADDR_GLOBAL_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a write");
    expect_register(ADDR_SAMPLES, 32'h0, '1, "SAMPLES after a write");
    expect_register(ADDR_EVENTS + 16'h30, 32'h0, '1, "EVENTS_Q3 after a write");
    expect_register(ADDR_GLOBAL_HI, 32'h0, '1, "GLOBAL_HI after a write");

    // addresses that hit nothing
    for (int i = 0; i < 9; i++) begin
      case (i)
        0: address = 16'h0018;
        1: address = 16'h001C;
        2: address = 16'h0078;
        3: address = 16'h007C;
        4: address = 16'h0100;
        5: address = 16'h3FFC;
        6: address = 16'h6800;
        7: address = 16'h7000;
        default: address = 16'hFFFC;
      endcase
      write_register(address, 32'hDEAD_BEEF);
      expect_register(address, 32'h0, '1, "unmapped address");
    end

    // a write and a read of one register on the same edge: the write goes first
    for (int i = 0; i < 3; i++) begin
      fork
        axi_write(ADDR_BURST, 32'(8'h31 + i), 4'hF, response);
        axi_read(ADDR_BURST, read_value, read_response);
      join
      if (response !== OKAY || read_response !== OKAY || read_value[7:0] !== 8'(8'h31 + i))
        fail($sformatf("same-edge write and read of BURST returned %h", read_value));
      fork
        axi_write(ADDR_LOCK, 32'h0123_4500 + i, 4'hF, response);
        axi_read(ADDR_PHASE_TOL, read_value, read_response);
      join
      if (read_value[11:0] !== 12'hFBC) fail($sformatf("same-edge read of PHASE_TOL returned %h", read_value));
      expect_register(ADDR_LOCK, 32'h0123_4500 + i, 32'h0FFF_FFFF, "LOCK after a same-edge write");
    end

    // random register traffic against a shadow, CTRL, STATUS, BURST, PHASE_TOL and LOCK
    shadow[0] = 32'h2;
    shadow[1] = 32'h0;
    shadow[2] = 32'h33;
    shadow[3] = 32'hFBC;
    shadow[4] = 32'h0123_4502;
    for (int i = 0; i < 40; i++) begin
      index = $urandom_range(4);
      address = 16'(16'h0004 + 4 * index);
      if ($urandom_range(1) == 0 && index != 1) begin
        data = $urandom;
        axi_write(address, data, 4'hF, response);
        if (response !== OKAY) fail("random register write not OKAY");
        shadow[index] = data & register_mask(index);
      end else begin
        expect_register(address, shadow[index], register_mask(index), "register under random traffic");
      end
    end

    // an unlocked region word keeps what AXI wrote, peak fields aside, while its bins are empty
    pattern = 64'h2468_ACE0_1357_9A00;
    write_state(64 * 2 + 7, pattern);
    cycles(1200);
    read_state(64 * 2 + 7, state);
    if (state !== pattern) fail($sformatf("unlocked region word reads %h", state));

    // memory windows, where state words 32 to 63 of each quadrant belong to no region and the estimator leaves them
    for (int i = 0; i < 24; i++) begin
      word = $urandom_range(255);
      lane = $urandom_range(3);
      data = $urandom;
      write_register(histogram_address(i % 2, word, lane), data);
      expect_register(histogram_address(i % 2, word, lane), data, '1, "histogram word");
      word = 64 * $urandom_range(3) + 32 + $urandom_range(31);
      write_register(state_address(word, lane % 2), ~data);
      expect_register(state_address(word, lane % 2), ~data, '1, "state word");
    end
    write_register(histogram_address(1, 200, 2), 32'h1234_5678);
    axi_write(histogram_address(1, 200, 2), 32'hCAFE_F00D, 4'b0001, response);
    expect_register(histogram_address(1, 200, 2), 32'h1234_560D, '1, "histogram lane after a one-byte strobe");
    write_register(state_address(200, 1), 32'h1765_4321);
    axi_write(state_address(200, 1), 32'h0BAD_CAFE, 4'b1000, response);
    expect_register(state_address(200, 1), 32'h0B65_4321, '1, "state lane after a one-byte strobe");
    shared_word = histogram_word(0, 2, 1'b1, bin_of(100));
    for (int w = region_word(0, 2); w < region_word(0, 2) + REGION_WORDS; w++)
      for (int l = 0; l < 4; l++)
        write_register(histogram_address(0, w, l), 32'h0);
    set_config(32'h3, 8, 20, LOCK_RESET);

    // samples of interval 100 land in bin 7 of q0 region 2 (word 8 ON, word 10 OFF) while AXI rewrites lane 0 of
    // the ON word and works on a state word beside the estimator's
    start_ticks(2000, 6);
    candidate_spacing = 16;
    exact_mode = 1'b0;
    strict_observed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      group_reserved[0][region_group(2, i, 10)] = 1'b1;
      for (int n = 0; n < 12; n++) plan_pixel(0, 2010 + 100 * n + 3 * i, region_group(2, i, 10), 0, n[0]);
    end
    start = edge_number;
    read_register(state_address(64 + 40, 0), data);
    quiet_latency = int'(edge_number - start);
    worst_latency = 0;
    last_written = 0;
    while (tick < 2010 + 1100 + 30) begin
      last_written = $urandom;
      write_register(histogram_address(0, shared_word, 0), last_written);
      read_register(histogram_address(0, shared_word, 2), read_value);
      write_register(state_address(64 + 40, 0), last_written);
      start = edge_number;
      expect_register(state_address(64 + 40, 0), last_written, '1, "state word beside the estimator");
      if (edge_number - start > worst_latency) worst_latency = int'(edge_number - start);
      read_register(state_address(2, 1), data);
    end
    note($sformatf("state reads took %0d cycles when quiet, at most %0d beside the estimator", quiet_latency, worst_latency));
    if (worst_latency > quiet_latency + 16) fail($sformatf("state read took %0d cycles beside the estimator", worst_latency));
    drain();
    histogram[0][shared_word][0] = int'(last_written[15:0]);
    histogram[0][shared_word][1] = int'(last_written[31:16]);
    if (!sample_exact[0]) fail("samples of the shared word were not all predictable");
    check_histogram_region(0, 2, "histogram word shared by AXI and samples");
    check_counters("axi");
  endtask

  // A write or read response held by a low ready when axi_aresetn falls between two edges. The bench's checks
  // want both valid signals low from that moment until edge 4 of the release, and the port then serves a write
  // and a read as usual.
  task automatic hold_response_through_reset(bit write_held, bit read_held, int length, logic [31:0] burst);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;

    // response waiting on its ready
    if (!write_held) write_register(ADDR_BURST, burst);
    s_axi_bready <= !write_held;
    s_axi_rready <= !read_held;
    fork
      if (write_held) begin
        axi_write(ADDR_BURST, burst, 4'hF, write_response);
        if (write_response !== OKAY) fail($sformatf("held write answered %b", write_response));
      end
      if (read_held) begin
        axi_read(ADDR_ID, data, read_response);
        if (read_response !== OKAY || data !== ID_VALUE) fail($sformatf("held read answered %b with %h", read_response, data));
      end
    join
    repeat (20) begin
      next_axi_edge();
      if (write_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)) fail("held write response dropped");
      if (read_held && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE)) fail("held read response dropped");
    end

    // axi_aresetn between edges, a quarter clk cycle before the next clk edge
    #(0.75 * period_ns);
    axi_aresetn = 1'b0;
    repeat (length) next_axi_edge();
    #(0.75 * period_ns);
    axi_aresetn = 1'b1;
    repeat (5) next_axi_edge();
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    wait_available();

    // the write before the reset stays, and the port works again
    expect_register(ADDR_BURST, burst, 32'hFF, "BURST written before axi_aresetn");
    write_register(ADDR_BURST, ~burst & 32'hFF);
    expect_register(ADDR_BURST, ~burst & 32'hFF, 32'hFF, "BURST written after axi_aresetn");
    expect_register(ADDR_ID, ID_VALUE, '1, "ID after axi_aresetn");
  endtask

  task automatic test_axi_reset_valid();
    power_on();
    cycles(100);
    hold_response_through_reset(1'b1, 1'b0, 8, 32'h5);
    hold_response_through_reset(1'b0, 1'b1, 8, 32'h5);
    hold_response_through_reset(1'b1, 1'b1, 4, 32'h5A);
    write_register(ADDR_BURST, BURST_RESET);
  endtask

  // Byte strobes on the memory windows: each unit merges the enabled bytes into the lane it rewrites
  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  task automatic strobe_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY) fail($sformatf("write to %h with strobes %b answered %b", address, strobe, response));
  endtask

  // Every strobe pattern on every lane of one word, with all lanes of the word read back after each write
  task automatic strobe_word(string what, logic [15:0] base, int lane_count);
    logic [3:0] strobes [7];
    logic [31:0] lanes [4];
    logic [31:0] data;
    strobes = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1001, 4'b0000, 4'b1111};
    for (int lane = 0; lane < lane_count; lane++) begin
      lanes[lane] = $urandom;
      write_register(16'(base + 4 * lane), lanes[lane]);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      foreach (strobes[s]) begin
        data = $urandom;
        strobe_write(16'(base + 4 * lane), data, strobes[s]);
        lanes[lane] = merge_bytes(lanes[lane], data, strobes[s]);
        for (int other = 0; other < lane_count; other++)
          expect_register(16'(base + 4 * other), lanes[other], '1,
                          $sformatf("%s lane %0d after strobes %b on lane %0d", what, other, strobes[s], lane));
      end
    end
  endtask

  task automatic test_axi_strobes();
    power_on();
    write_register(ADDR_CTRL, 32'h1);

    // two bytes into a cleared histogram lane, and two bytes over a full state lane
    strobe_write(histogram_address(1, 123, 2), 32'hEB34_A260, 4'b0110);
    expect_register(histogram_address(1, 123, 2), 32'h0034_A200, '1, "histogram lane after strobes 0110");
    strobe_write(state_address(70, 0), 32'h1122_3344, 4'b1111);
    strobe_write(state_address(70, 0), 32'hAABB_CCDD, 4'b0011);
    expect_register(state_address(70, 0), 32'h1122_CCDD, '1, "state lane after strobes 0011");

    // Histogram words 100 and 230 and state words 56 to 63 of a quadrant belong to no region at 16 or at 48
    // regions.
    strobe_word("histogram bank 0 word 100", histogram_address(0, 100, 0), 4);
    strobe_word("histogram bank 1 word 230", histogram_address(1, 230, 0), 4);
    strobe_word("state word 186", state_address(64 * 2 + 58, 0), 2);
    strobe_word("state word 253", state_address(64 * 3 + 61, 0), 2);
  endtask

  // Resets of each domain alone and together, in traffic, and the first access after each
  task automatic start_reset_traffic();
    exact_mode = 1'b1;
    noise = NOISE_SAFE;
    noise_percent = 80;
    valid_percent = 90;
    ready_percent = 80;
    pt_percent = 60;
    if (tick_period == 0) start_ticks(tick + 1, 4);
  endtask

  // Counters are compared with the traffic paused and drained
  task automatic check_counters_paused(string where);
    noise = NOISE_NONE;
    drain();
    check_counters(where);
    noise = NOISE_SAFE;
  endtask

  task automatic check_after_clk_reset(string where);
    expect_register(ADDR_CTRL, CTRL_RESET, 32'h3, {where, " CTRL"});
    expect_register(ADDR_BURST, BURST_RESET, 32'hFF, {where, " BURST"});
    expect_register(ADDR_LOCK, LOCK_RESET, 32'h0FFF_FFFF, {where, " LOCK"});
    expect_register(histogram_address(1, 77, 3), 32'h0, '1, {where, " histogram cleared"});
    expect_register(state_address(77, 1), 32'h0, '1, {where, " state cleared"});
  endtask

  task automatic test_resets();
    longint release_edge;
    longint accepted_at;
    power_on();
    start_ticks(9000, 4);
    start_reset_traffic();
    cycles(600);

    for (int length = 4; length <= 9; length += 5) begin
      // rst_n alone: a read offered during the reset waits and completes once the clear is over
      write_register(ADDR_BURST, 32'h5A);
      write_register(histogram_address(1, 77, 3), 32'h1111_2222);
      write_register(state_address(77, 1), 32'h3333_4444);
      fork
        pulse_resets(length, 0);
        begin
          cycles(8);
          reads_outstanding = reads_outstanding + 1;
          s_axi_araddr <= ADDR_LOCK;
          s_axi_arvalid <= 1'b1;
        end
      join
      release_edge = rst_last_low + 1;
      do next_axi_edge(); while (!s_axi_arready);
      s_axi_arvalid <= 1'b0;
      accepted_at = edge_number;
      if (accepted_at != first_axi_after(rst_last_low + AXI_FREE_EDGE) + 2)
        fail($sformatf("read waiting in rst_n accepted at edge %0d of release, expected %0d", accepted_at - release_edge + 1,
                       first_axi_after(rst_last_low + AXI_FREE_EDGE) + 2 - release_edge + 1));
      do next_axi_edge(); while (!s_axi_rvalid);
      if (s_axi_rresp !== OKAY || s_axi_rdata[27:0] !== LOCK_RESET[27:0])
        fail($sformatf("first read after rst_n returned %h (%b)", s_axi_rdata, s_axi_rresp));
      reads_outstanding = reads_outstanding - 1;
      check_after_clk_reset("after rst_n");
      cycles(500);
      check_counters_paused("after rst_n");

      // axi_aresetn alone: the clk domain keeps its registers, traffic and counts
      write_register(ADDR_BURST, 32'h6B);
      fork
        pulse_resets(0, length);
        begin
          cycles(7);
          reads_outstanding = reads_outstanding + 1;
          s_axi_araddr <= ADDR_BURST;
          s_axi_arvalid <= 1'b1;
        end
      join
      do next_axi_edge(); while (!s_axi_arready);
      s_axi_arvalid <= 1'b0;
      if (axi_edge_number != axi_last_low + 6)
        fail($sformatf("AXI read accepted at axi edge %0d of release, not 5", axi_edge_number - axi_last_low));
      do next_axi_edge(); while (!s_axi_rvalid);
      if (s_axi_rresp !== OKAY || s_axi_rdata[7:0] !== 8'h6B) fail($sformatf("first read after axi_aresetn returned %h", s_axi_rdata));
      reads_outstanding = reads_outstanding - 1;
      cycles(300);
      check_counters_paused("after axi_aresetn");
    end

    // both at the minimum length, then overlapping in either order
    pulse_resets(4, 4);
    wait_available();
    check_after_clk_reset("after both resets");
    cycles(400);
    for (int order = 0; order < 2; order++) begin
      next_axi_edge();
      if (order == 0) rst_n <= 1'b0;
      else axi_aresetn <= 1'b0;
      cycles(10);
      if (order == 0) axi_aresetn <= 1'b0;
      else rst_n <= 1'b0;
      cycles(6);
      if (order == 0) rst_n <= 1'b1;
      else axi_aresetn <= 1'b1;
      cycles(10);
      next_axi_edge();
      if (order == 0) axi_aresetn <= 1'b1;
      else rst_n <= 1'b1;
      wait_available();
      check_after_clk_reset("after overlapping resets");
      cycles(400);
    end
    noise = NOISE_NONE;
    valid_percent = 100;
    ready_percent = 100;
    drain();
    pt_percent = 0;
    check_counters("resets");
  endtask

  // A reset in each cycle of a transfer between axi_aclk and clk. Kinds: 0 register write, 1 register read,
  // 2 memory write, 3 memory read. Outcome: 0 no response, 1 OKAY, 2 SLVERR.
  task automatic cut_transfer(bit use_clk_reset, int kind, int offset, output int outcome, output logic [31:0] after);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] cleared_value;
    bit is_write;
    bit address_done;
    bit data_done;
    bit responded;
    logic [1:0] response;
    logic [31:0] data;
    longint start;
    longint accepted_edge;
    longint response_edge;
    longint cut_edge;
    longint ready_edge;
    int counted;
    is_write = (kind % 2) == 0;
    address = (kind < 2) ? ADDR_BURST : state_address(64 + 40, 0);
    old_value = (kind < 2) ? 32'h22 : 32'h2222_0000;
    new_value = (kind < 2) ? 32'h77 : 32'h7777_1234;
    cleared_value = (kind < 2) ? BURST_RESET : 32'h0;
    write_register(address, old_value);
    next_axi_edge();
    if (is_write) begin
      writes_outstanding = writes_outstanding + 1;
      s_axi_awaddr <= address;
      s_axi_awvalid <= 1'b1;
      s_axi_wdata <= new_value;
      s_axi_wstrb <= 4'hF;
      s_axi_wvalid <= 1'b1;
    end else begin
      reads_outstanding = reads_outstanding + 1;
      s_axi_araddr <= address;
      s_axi_arvalid <= 1'b1;
    end
    address_done = !is_write;
    data_done = 1'b0;
    responded = 1'b0;
    response = 2'b11;
    data = '0;
    start = edge_number;
    accepted_edge = -1;
    response_edge = -1;
    ready_edge = -1;
    counted = 0;
    forever begin
      // the reset port falls once the transfer has run for offset edges of the reset's own clock, and an AXI
      // master in reset withdraws its valid signals
      if (counted == offset) begin
        if (use_clk_reset) begin
          rst_n <= 1'b0;
        end else begin
          axi_aresetn <= 1'b0;
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          s_axi_arvalid <= 1'b0;
        end
      end
      @(cycle_done);
      if (use_clk_reset || axi_edge) counted = counted + 1;
      if (use_clk_reset && !rst_n && edge_number >= rst_first_low + 3) rst_n <= 1'b1;
      if (axi_edge) begin
        if (!use_clk_reset && !axi_aresetn && axi_edge_number >= axi_first_low + 3) axi_aresetn <= 1'b1;
        if (s_axi_awvalid && s_axi_awready) begin
          s_axi_awvalid <= 1'b0;
          address_done = 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          s_axi_wvalid <= 1'b0;
          data_done = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          s_axi_arvalid <= 1'b0;
          data_done = 1'b1;
        end
        if (accepted_edge < 0 && address_done && data_done) accepted_edge = edge_number;
        if (ready_edge < 0 && counted > offset && (s_axi_awready || s_axi_arready)
            && (use_clk_reset ? edge_number > rst_last_low && edge_number > first_axi_after(rst_first_low + 2) + 2
                              : axi_edge_number > axi_last_low))
          ready_edge = use_clk_reset ? edge_number : axi_edge_number;
        if (!responded && ((is_write && s_axi_bvalid) || (!is_write && s_axi_rvalid))) begin
          responded = 1'b1;
          response_edge = edge_number;
          response = is_write ? s_axi_bresp : s_axi_rresp;
          data = s_axi_rdata;
          if (!use_clk_reset && counted > offset && axi_edge_number > axi_first_low + 3)
            fail($sformatf("response after axi_aresetn cut the transfer (kind %0d offset %0d)", kind, offset));
        end
      end
      if (counted > offset && edge_number > start + 150 && (!use_clk_reset || edge_number > rst_last_low + 300)) break;
    end
    if (is_write) writes_outstanding = 0;
    else reads_outstanding = 0;
    outcome = !responded ? 0 : (response == OKAY) ? 1 : (response == SLVERR) ? 2 : 3;
    read_register(address, after);
    if (outcome == 3) fail($sformatf("response %b", response));

    // the ready signals rise at edge 5 of an axi_aresetn release, later only while the clk domain finishes a
    // request it had taken
    if (!use_clk_reset) begin
      if (ready_edge < axi_last_low + 6 || (accepted_edge < 0 && ready_edge != axi_last_low + 6))
        fail($sformatf("kind %0d offset %0d: AXI ready back at axi edge %0d of release", kind, offset, ready_edge - axi_last_low));
      return;
    end
    if (ready_edge != first_axi_after(rst_last_low + AXI_FREE_EDGE) + 2)
      fail($sformatf("kind %0d offset %0d: AXI ready back at edge %0d of rst_n release, expected %0d", kind, offset,
                     ready_edge - rst_last_low, first_axi_after(rst_last_low + AXI_FREE_EDGE) + 2 - rst_last_low));

    // rst_n: a transfer that waited is served after the clear; one accepted earlier has SLVERR unless its
    // response was out by the first axi_aclk edge after edge 3 of the assertion
    cut_edge = first_axi_after(rst_first_low + 2);
    if (!responded) begin
      fail($sformatf("no response after rst_n cut a transfer (kind %0d offset %0d)", kind, offset));
    end else if (accepted_edge > cut_edge) begin
      if (outcome != 1) fail($sformatf("transfer accepted after rst_n answered %b", response));
      if (!is_write && data !== cleared_value) fail($sformatf("read after rst_n returned %h", data));
      if (after !== (is_write ? new_value : cleared_value)) fail($sformatf("rst_n left %h at %h", after, address));
      outcome = 4;
    end else begin
      if (response_edge <= cut_edge && outcome != 1)
        fail($sformatf("kind %0d offset %0d: response at edge %0d, before the cut at %0d, is %b", kind, offset,
                       response_edge - rst_first_low + 1, cut_edge - rst_first_low + 1, response));
      if (response_edge > cut_edge && outcome != 2)
        fail($sformatf("kind %0d offset %0d: response at edge %0d, after the cut at %0d, is %b", kind, offset,
                       response_edge - rst_first_low + 1, cut_edge - rst_first_low + 1, response));
      if (!is_write && outcome == 1 && data !== old_value) fail($sformatf("read completed before rst_n returned %h", data));
      if (!is_write && outcome == 2 && data !== 32'h0) fail($sformatf("SLVERR read returned %h", data));
      if (after !== cleared_value) fail($sformatf("rst_n left %h at %h", after, address));
    end
  endtask

  // A read taken on the same edge as the address half of a write waits behind the write. An rst_n assertion
  // before the write data comes ends the read with SLVERR, because it was accepted before the reset, while the
  // write is not accepted until its data is taken after the clear and then takes effect.
  task automatic read_behind_write_half();
    bit address_taken;
    bit read_taken;
    bit data_taken;
    bit read_done;
    bit write_done;
    longint start;
    logic [31:0] value;
    write_register(ADDR_BURST, 32'h22);
    next_axi_edge();
    writes_outstanding = writes_outstanding + 1;
    reads_outstanding = reads_outstanding + 1;
    s_axi_awaddr <= ADDR_BURST;
    s_axi_awvalid <= 1'b1;
    s_axi_araddr <= ADDR_PHASE_TOL;
    s_axi_arvalid <= 1'b1;
    address_taken = 1'b0;
    read_taken = 1'b0;
    data_taken = 1'b0;
    read_done = 1'b0;
    write_done = 1'b0;
    start = edge_number;
    while (!(address_taken && read_taken) && edge_number - start < 100) begin
      next_axi_edge();
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
        address_taken = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
        read_taken = 1'b1;
      end
    end
    if (!(address_taken && read_taken)) fail("write address and read not both taken");
    cycles(20);
    if (s_axi_rvalid || s_axi_bvalid) fail("response while a write waits for its data");

    pulse_resets(4, 0);
    s_axi_wdata <= 32'h5C;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    start = edge_number;
    while (!(read_done && write_done) && edge_number - start < AXI_TIMEOUT) begin
      next_axi_edge();
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
        data_taken = 1'b1;
        if (edge_number <= first_axi_after(rst_last_low + AXI_FREE_EDGE)) fail("write data taken during the clear");
      end
      if (s_axi_rvalid && !read_done) begin
        read_done = 1'b1;
        reads_outstanding = reads_outstanding - 1;
        if (s_axi_rresp !== SLVERR || s_axi_rdata !== 32'h0)
          fail($sformatf("read held behind a write half answered %b with %h after rst_n", s_axi_rresp, s_axi_rdata));
      end
      if (s_axi_bvalid && !write_done) begin
        write_done = 1'b1;
        writes_outstanding = writes_outstanding - 1;
        if (!data_taken || s_axi_bresp !== OKAY) fail($sformatf("write completed after rst_n answered %b", s_axi_bresp));
      end
    end
    if (!(read_done && write_done)) fail("read or write behind rst_n never answered");
    s_axi_wvalid <= 1'b0;
    read_register(ADDR_BURST, value);
    if (value[7:0] !== 8'h5C) fail($sformatf("BURST reads %h after a write completed behind rst_n", value));
  endtask

  task automatic test_reset_transfer();
    int outcome;
    int previous;
    int completed;
    bit switched;
    logic [31:0] after;
    power_on();
    read_behind_write_half();

    // rst_n: waiting, then SLVERR, then complete, and never a hang
    for (int kind = 0; kind < 4; kind += 3) begin
      completed = 0;
      for (int offset = 0; offset < 60 && completed < 2; offset++) begin
        cut_transfer(1'b1, kind, offset, outcome, after);
        completed = (outcome == 1) ? completed + 1 : 0;
        note($sformatf("rst_n kind %0d offset %0d outcome %0d", kind, offset, outcome));
      end
      if (completed < 2) fail($sformatf("rst_n kind %0d: a late cut never completed", kind));
    end

    // axi_aresetn: no response for a cut transfer, and a cut write either took effect or was dropped, the first
    // at every offset after one where it did
    for (int kind = 0; kind < 4; kind++) begin
      switched = 1'b0;
      previous = 0;
      completed = 0;
      for (int offset = 0; offset < 40 && completed < 2; offset++) begin
        cut_transfer(1'b0, kind, offset, outcome, after);
        if (outcome == 2) fail($sformatf("axi_aresetn kind %0d offset %0d: SLVERR", kind, offset));
        if (previous == 1 && outcome == 0) fail($sformatf("axi_aresetn kind %0d offset %0d: no response after a shorter cut had one", kind, offset));
        if (kind % 2 == 0) begin
          if (after === ((kind < 2) ? 32'h77 : 32'h7777_1234)) switched = 1'b1;
          else if (after !== ((kind < 2) ? 32'h22 : 32'h2222_0000)) fail($sformatf("cut write left %h", after));
          else if (switched) fail($sformatf("axi_aresetn kind %0d offset %0d: write dropped after a shorter cut took effect", kind, offset));
          if (outcome == 1 && !switched) fail("write answered OKAY without effect");
        end else if (after !== ((kind < 2) ? 32'h22 : 32'h2222_0000)) begin
          fail($sformatf("cut read changed the value to %h", after));
        end
        completed = (outcome == 1) ? completed + 1 : 0;
        previous = outcome;
        note($sformatf("axi_aresetn kind %0d offset %0d outcome %0d value %h", kind, offset, outcome, after));
      end
      if (completed < 2) fail($sformatf("axi_aresetn kind %0d: a late cut never completed", kind));
    end
  endtask

  // A random start state, then both resets at the minimum length
  task automatic test_random_start();
    logic [31:0] data;
    int group;
    bit kept_valid [4][8];
    bit kept_polarity [4][8];
    int kept_count [4][8];
    int kept_time [4][8];
    power_on();
    expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    check_after_clk_reset("random start");
    for (int offset = 16'h20; offset <= 16'h74; offset += 4) expect_register(16'(offset), 32'h0, '1, "counter or estimate");
    for (int i = 0; i < 16; i++) begin
      expect_register(histogram_address(i % 2, 16 * i + 3, i % 4), 32'h0, '1, "histogram after a random start");
      expect_register(state_address(16 * i + 5, i % 2), 32'h0, '1, "state after a random start");
    end
    start_ticks(12000, 4);
    start_reset_traffic();

    // transitions of interval 0 at tick 12,288 (0 modulo 4,096) would match an all-zero global entry taken as locked
    for (int q = 0; q < 4; q++) begin
      group_reserved[q][20 * 160 + 70] = 1'b1;
      plan_pixel(q, 12288, 20 * 160 + 70, 0, 1'b1);
      plan_pixel(q, 12288, 20 * 160 + 70, 1, 1'b0);
      plan_pixel(q, 12288, 20 * 160 + 70, 2, 1'b1);
    end
    cycles(3000);
    noise = NOISE_NONE;
    drain();
    pt_percent = 0;
    check_counters("random start");

    // one ON entry in every bank of every quadrant, written back before scan test mode starts
    for (int q = 0; q < 4; q++) begin
      for (int bank = 0; bank < 8; bank++) begin
        group = 80 * 160 + 96 + bank;
        group_reserved[q][group] = 1'b1;
        plan_pixel(q, tick + 2, group, 0, 1'b1);
      end
    end
    ticks(4);
    drain();
    for (int q = 0; q < 4; q++) begin
      for (int bank = 0; bank < 8; bank++) begin
        group = 80 * 160 + 96 + bank;
        kept_valid[q][bank] = entry_valid[q][group];
        kept_polarity[q][bank] = entry_polarity[q][group];
        kept_count[q][bank] = entry_count[q][group];
        kept_time[q][bank] = entry_time[q][group];
      end
    end

    // scan test mode bypasses the synchronizers, so pt_in_ready follows rst_n after one edge
    cycles(4);
    checks_on = 1'b0;
    scan_mode <= 1'b1;
    cycles(10);
    rst_n <= 1'b0;
    axi_aresetn <= 1'b0;
    cycles(2);
    if (pt_in_ready !== 1'b0) fail("pt_in_ready high one edge into a reset in scan test mode");
    cycles(2);
    rst_n <= 1'b1;
    cycles(1);
    axi_aresetn <= 1'b1;
    cycles(1);
    if (pt_in_ready !== 1'b1) fail("pt_in_ready low one edge after a reset in scan test mode");

    // The memory clear after that reset runs while scan_mode holds every bank's chip enable low, so the
    // entries above must survive it. Time-base words keep flowing, so that each quadrant knows the tick
    // again before its scrub can write.
    cycles(400);
    tick_period = 0;
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() > 0) @(cycle_done);
    cycles(20);
    scan_mode <= 1'b0;
    cycles(10);
    for (int q = 0; q < 4; q++) flight[q].delete();
    checks_on = 1'b1;
    freeze_estimate();
    cycles(1200);
    load_global();
    for (int q = 0; q < 4; q++) begin
      load_table(q, region_of(96, 80));
      for (int bank = 0; bank < 8; bank++) begin
        group = 80 * 160 + 96 + bank;
        entry_valid[q][group] = kept_valid[q][bank];
        entry_polarity[q][group] = kept_polarity[q][bank];
        entry_count[q][group] = kept_count[q][bank];
        entry_time[q][group] = kept_time[q][bank];
        pushed_valid[q][group] = kept_valid[q][bank];
        pushed_polarity[q][group] = kept_polarity[q][bank];
        pushed_time[q][group] = kept_time[q][bank];
        taken_valid[q][group] = kept_valid[q][bank];
        taken_polarity[q][group] = kept_polarity[q][bank];
        taken_time[q][group] = kept_time[q][bank];
      end
    end

    // an OFF event on each kept entry is a transition, and so a sample candidate
    start_ticks(tick + 1, 4);
    for (int q = 0; q < 4; q++)
      for (int bank = 0; bank < 8; bank++)
        plan_pixel(q, tick + 2 + 4 * bank, 80 * 160 + 96 + bank, 1, 1'b0);
    ticks(40);
    drain();
    check_counters("after a reset in scan test mode");

    // back to functional mode through a full reset
    pulse_resets(4, 4);
    cycles(8);
    checks_on = 1'b1;
    wait_available();
    check_after_clk_reset("after scan test mode");
    start_reset_traffic();
    cycles(1000);
    noise = NOISE_NONE;
    drain();
    pt_percent = 0;
    check_counters("after scan test mode");
  endtask

  // Run selection
  task automatic run_test(string name);
    test_name = name;
    case (test_name)
      "workload": test_workload();
      "single_bank": test_single_bank();
      "filter": test_filter();
      "flicker": test_flicker();
      "round_robin": test_round_robin();
      "histogram": test_histogram();
      "axi": test_axi();
      "axi_reset_valid": test_axi_reset_valid();
      "axi_strobes": test_axi_strobes();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "random_start": test_random_start();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("%s done after %0d cycles", test_name, edge_number));
  endtask

  // Another test in the same run starts quiet, with both resets low as at time zero
  task automatic restart_run();
    tick_period = 0;
    tick_mask = 4'b1111;
    noise = NOISE_NONE;
    misroute_permille = 0;
    valid_percent = 100;
    ready_percent = 100;
    candidate_spacing = 0;
    pt_percent = 0;
    exact_mode = 1'b1;
    strict_observed = 1'b1;
    lamp_used = 0;
    schedule.delete();
    drain();
    tick = 0;
    next_axi_edge();
    checks_on = 1'b0;
    rst_n <= 1'b0;
    axi_aresetn <= 1'b0;
    cycles(8);
    init_bench();
  endtask

  // The test plusarg can name several tests, separated by commas, to keep the bench within its count of runs
  initial begin
    string tests;
    int first;
    init_bench();
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (first > 0) restart_run();
        run_test(tests.substr(first, i - 1));
        first = i + 1;
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0 * period_ns);
    fail("watchdog: the run did not finish in 400,000 cycles");
    $finish;
  end

endmodule
