// AFF top level with the four quadrants and their shared units
module aff_top #(
  parameter int REGIONS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // South edge
  input  logic [63:0]  evt_in_q0_data,
  input  logic         evt_in_q0_valid,
  output logic         evt_in_q0_ready,
  input  logic [63:0]  evt_in_q1_data,
  input  logic         evt_in_q1_valid,
  output logic         evt_in_q1_ready,
  input  logic [63:0]  evt_in_q2_data,
  input  logic         evt_in_q2_valid,
  output logic         evt_in_q2_ready,
  input  logic [63:0]  evt_in_q3_data,
  input  logic         evt_in_q3_valid,
  output logic         evt_in_q3_ready,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic         pt_in_ready,

  // North edge
  output logic [63:0]  evt_out_q0_data,
  output logic         evt_out_q0_valid,
  input  logic         evt_out_q0_ready,
  output logic [63:0]  evt_out_q1_data,
  output logic         evt_out_q1_valid,
  input  logic         evt_out_q1_ready,
  output logic [63:0]  evt_out_q2_data,
  output logic         evt_out_q2_valid,
  input  logic         evt_out_q2_ready,
  output logic [63:0]  evt_out_q3_data,
  output logic         evt_out_q3_valid,
  input  logic         evt_out_q3_ready,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  // AXI4-Lite; only aligned accesses are defined, so address bits 1:0 are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Bits 19:16 feed the top's own chains, which exist only after scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  localparam int LEAVES = 14;

  logic             clk_early_reset;
  logic             clk_ready_reset;
  logic             axi_early_reset;
  logic             axi_ready_reset;
  logic [LEAVES-1:0] leaf_reset;
  logic [3:0]       quad_rst_n;
  logic             stage1_reset;
  logic             stage2_reset;
  logic             tick_reset;
  logic             arbiter_reset;
  logic [1:0]       histogram_reset;
  logic             peak_reset;
  logic             estimator_reset;
  logic             broadcast_reset;
  logic             registers_reset;
  logic             axi_reset;
  logic [3:0]       input_open;
  logic [3:0]       quad_in_valid;
  logic [3:0]       quad_in_ready;

  logic [3:0]       smp_valid;
  logic [3:0]       smp_ready;
  logic [3:0][5:0]  smp_region;
  logic [3:0]       smp_polarity;
  logic [3:0][11:0] smp_interval;
  logic [3:0][19:0] smp_tick;
  logic [3:0][11:0] smp_tick_low;
  logic [3:0]       stat_event;
  logic [3:0]       stat_suppress;
  logic [3:0]       stat_misroute;
  logic [3:0]       stat_sample_drop;

  logic             est_valid;
  logic [1:0]       est_quad;
  logic [5:0]       est_index;
  logic [72:0]      est_data;

  logic             cfg_enable;
  logic [7:0]       cfg_burst_ticks;
  logic [11:0]      cfg_phase_tol;
  logic             estimator_enable;
  logic [7:0]       lock_count;
  logic [7:0]       tolerance;
  logic [11:0]      timeout;

  logic [3:0]       tick_seen;
  logic [3:0][11:0] tick_in;
  logic             now_valid;
  logic [11:0]      now;

  logic             clear_active;
  logic [7:0]       clear_address;

  logic [1:0]       bank_free;
  logic [1:0]       bank_load;
  logic             bank_quad_low;
  logic [5:0]       bank_region;
  logic             bank_polarity;
  logic [3:0]       bank_bin;

  logic             offer_valid;
  logic [1:0]       offer_quad;
  logic [5:0]       offer_region;
  logic             offer_polarity;
  logic [10:0]      offer_interval;
  logic [11:0]      offer_tick;
  logic [3:0]       offer_bin;
  logic             offer_take;
  logic             sample_taken;
  logic             estimator_drop;

  logic [1:0]       peak_read_request;
  logic [7:0]       peak_read_word;
  logic [1:0]       peak_read_grant;
  logic [1:0]       peak_read_valid;
  logic [1:0][127:0] peak_read_data;
  logic             peak_valid;
  logic [1:0]       peak_quad;
  logic [5:0]       peak_region;
  logic [3:0]       peak_on;
  logic [3:0]       peak_off;
  logic             peak_found;
  logic             peak_take;

  logic [1:0]       region_clear_busy;
  logic [1:0]       region_clear_request;
  logic             region_clear_quad_low;
  logic [5:0]       region_clear_region;
  logic             lock_loss;
  logic [63:0]      global_word;

  logic             entry_valid;
  logic [1:0]       entry_quad;
  logic [5:0]       entry_index;
  logic [63:17]     entry_word;

  logic             req_valid;
  logic             req_write;
  logic [15:2]      req_address;
  logic [31:0]      req_write_data;
  logic [3:0]       req_strobe;
  logic             clk_ready;
  logic             clk_idle;
  logic             ack;
  logic [31:0]      ack_data;

  logic [1:0]       histogram_request;
  logic             estimator_request;
  logic             memory_write;
  logic [7:0]       memory_word;
  logic [1:0]       memory_lane;
  logic [31:0]      memory_write_data;
  logic [3:0]       memory_write_strobe;
  logic [1:0]       histogram_done;
  logic [1:0][31:0] histogram_read_data;
  logic             estimator_done;
  logic [31:0]      estimator_read_data;

  // Resets
  aff_reset #(
    .LOGIC_DELAY (2)
  ) u_clk_reset (
    .clk          (clk),
    .reset_n_port (rst_n),
    .scan_mode    (scan_mode),
    .early_reset  (clk_early_reset),
    .ready_reset  (clk_ready_reset)
  );

  aff_reset u_axi_reset (
    .clk          (axi_aclk),
    .reset_n_port (axi_aresetn),
    .scan_mode    (scan_mode),
    .early_reset  (axi_early_reset),
    .ready_reset  (axi_ready_reset)
  );

  // One reset leaf per unit, so that no reset net spans the die
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    aff_reset_leaf u_leaf (
      .clk          (clk),
      .early_reset  (clk_early_reset),
      .scan_mode    (scan_mode),
      .reset_n_port (rst_n),
      .reset        (leaf_reset[i])
    );
  end

  assign quad_rst_n = ~leaf_reset[3:0];
  assign stage1_reset = leaf_reset[4];
  assign stage2_reset = leaf_reset[5];
  assign tick_reset = leaf_reset[6];
  assign arbiter_reset = leaf_reset[7];
  assign histogram_reset = leaf_reset[9:8];
  assign peak_reset = leaf_reset[10];
  assign estimator_reset = leaf_reset[11];
  assign broadcast_reset = leaf_reset[12];
  assign registers_reset = leaf_reset[13];

  aff_reset_leaf u_axi_leaf (
    .clk          (axi_aclk),
    .early_reset  (axi_early_reset),
    .scan_mode    (scan_mode),
    .reset_n_port (axi_aresetn),
    .reset        (axi_reset)
  );

  // Event inputs are closed while the ready reset is active. Each quadrant's input has its own copy of the
  // flag, placed by its south-edge ports, since one register for all four spans the die. The keep stops
  // synthesis from merging the equal copies.
  for (genvar q = 0; q < 4; q++) begin : g_input_open
    logic open_flag;

    (* keep *)
    always_ff @(posedge clk) begin
      if (clk_ready_reset) begin
        open_flag <= 1'b0;
      end else begin
        open_flag <= 1'b1;
      end
    end

    assign input_open[q] = open_flag;
  end

  assign quad_in_valid[0] = evt_in_q0_valid & input_open[0];
  assign quad_in_valid[1] = evt_in_q1_valid & input_open[1];
  assign quad_in_valid[2] = evt_in_q2_valid & input_open[2];
  assign quad_in_valid[3] = evt_in_q3_valid & input_open[3];
  assign evt_in_q0_ready = quad_in_ready[0] & input_open[0];
  assign evt_in_q1_ready = quad_in_ready[1] & input_open[1];
  assign evt_in_q2_ready = quad_in_ready[2] & input_open[2];
  assign evt_in_q3_ready = quad_in_ready[3] & input_open[3];

  // Quadrant 0 (SW)
  aff_quad u_quad0 (
    .clk              (clk),
    .rst_n            (quad_rst_n[0]),
    .quad_id          (2'd0),
    .evt_in_data      (evt_in_q0_data),
    .evt_in_valid     (quad_in_valid[0]),
    .evt_in_ready     (quad_in_ready[0]),
    .evt_out_data     (evt_out_q0_data),
    .evt_out_valid    (evt_out_q0_valid),
    .evt_out_ready    (evt_out_q0_ready),
    .est_valid        (est_valid),
    .est_quad         (est_quad),
    .est_index        (est_index),
    .est_data         (est_data),
    .smp_valid        (smp_valid[0]),
    .smp_ready        (smp_ready[0]),
    .smp_region       (smp_region[0]),
    .smp_polarity     (smp_polarity[0]),
    .smp_interval     (smp_interval[0]),
    .smp_tick         (smp_tick[0]),
    .cfg_enable       (cfg_enable),
    .cfg_burst_ticks  (cfg_burst_ticks),
    .cfg_phase_tol    (cfg_phase_tol),
    .stat_event       (stat_event[0]),
    .stat_suppress    (stat_suppress[0]),
    .stat_misroute    (stat_misroute[0]),
    .stat_sample_drop (stat_sample_drop[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  // Quadrant 1 (SE)
  aff_quad u_quad1 (
    .clk              (clk),
    .rst_n            (quad_rst_n[1]),
    .quad_id          (2'd1),
    .evt_in_data      (evt_in_q1_data),
    .evt_in_valid     (quad_in_valid[1]),
    .evt_in_ready     (quad_in_ready[1]),
    .evt_out_data     (evt_out_q1_data),
    .evt_out_valid    (evt_out_q1_valid),
    .evt_out_ready    (evt_out_q1_ready),
    .est_valid        (est_valid),
    .est_quad         (est_quad),
    .est_index        (est_index),
    .est_data         (est_data),
    .smp_valid        (smp_valid[1]),
    .smp_ready        (smp_ready[1]),
    .smp_region       (smp_region[1]),
    .smp_polarity     (smp_polarity[1]),
    .smp_interval     (smp_interval[1]),
    .smp_tick         (smp_tick[1]),
    .cfg_enable       (cfg_enable),
    .cfg_burst_ticks  (cfg_burst_ticks),
    .cfg_phase_tol    (cfg_phase_tol),
    .stat_event       (stat_event[1]),
    .stat_suppress    (stat_suppress[1]),
    .stat_misroute    (stat_misroute[1]),
    .stat_sample_drop (stat_sample_drop[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  // Quadrant 2 (NW)
  aff_quad u_quad2 (
    .clk              (clk),
    .rst_n            (quad_rst_n[2]),
    .quad_id          (2'd2),
    .evt_in_data      (evt_in_q2_data),
    .evt_in_valid     (quad_in_valid[2]),
    .evt_in_ready     (quad_in_ready[2]),
    .evt_out_data     (evt_out_q2_data),
    .evt_out_valid    (evt_out_q2_valid),
    .evt_out_ready    (evt_out_q2_ready),
    .est_valid        (est_valid),
    .est_quad         (est_quad),
    .est_index        (est_index),
    .est_data         (est_data),
    .smp_valid        (smp_valid[2]),
    .smp_ready        (smp_ready[2]),
    .smp_region       (smp_region[2]),
    .smp_polarity     (smp_polarity[2]),
    .smp_interval     (smp_interval[2]),
    .smp_tick         (smp_tick[2]),
    .cfg_enable       (cfg_enable),
    .cfg_burst_ticks  (cfg_burst_ticks),
    .cfg_phase_tol    (cfg_phase_tol),
    .stat_event       (stat_event[2]),
    .stat_suppress    (stat_suppress[2]),
    .stat_misroute    (stat_misroute[2]),
    .stat_sample_drop (stat_sample_drop[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  // Quadrant 3 (NE)
  aff_quad u_quad3 (
    .clk              (clk),
    .rst_n            (quad_rst_n[3]),
    .quad_id          (2'd3),
    .evt_in_data      (evt_in_q3_data),
    .evt_in_valid     (quad_in_valid[3]),
    .evt_in_ready     (quad_in_ready[3]),
    .evt_out_data     (evt_out_q3_data),
    .evt_out_valid    (evt_out_q3_valid),
    .evt_out_ready    (evt_out_q3_ready),
    .est_valid        (est_valid),
    .est_quad         (est_quad),
    .est_index        (est_index),
    .est_data         (est_data),
    .smp_valid        (smp_valid[3]),
    .smp_ready        (smp_ready[3]),
    .smp_region       (smp_region[3]),
    .smp_polarity     (smp_polarity[3]),
    .smp_interval     (smp_interval[3]),
    .smp_tick         (smp_tick[3]),
    .cfg_enable       (cfg_enable),
    .cfg_burst_ticks  (cfg_burst_ticks),
    .cfg_phase_tol    (cfg_phase_tol),
    .stat_event       (stat_event[3]),
    .stat_suppress    (stat_suppress[3]),
    .stat_misroute    (stat_misroute[3]),
    .stat_sample_drop (stat_sample_drop[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Scan chains of the top are stitched at scan insertion
  assign scan_out[19:16] = 4'd0;

  // Pass-through
  aff_passthrough u_passthrough (
    .clk          (clk),
    .stage1_reset (stage1_reset),
    .stage2_reset (stage2_reset),
    .ready_reset  (clk_ready_reset),
    .scan_en      (scan_en),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_ready  (pt_in_ready),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

  // Current tick
  assign tick_seen[0] = evt_in_q0_valid & evt_in_q0_ready & ~evt_in_q0_data[63];
  assign tick_seen[1] = evt_in_q1_valid & evt_in_q1_ready & ~evt_in_q1_data[63];
  assign tick_seen[2] = evt_in_q2_valid & evt_in_q2_ready & ~evt_in_q2_data[63];
  assign tick_seen[3] = evt_in_q3_valid & evt_in_q3_ready & ~evt_in_q3_data[63];
  assign tick_in[0] = evt_in_q0_data[47:36];
  assign tick_in[1] = evt_in_q1_data[47:36];
  assign tick_in[2] = evt_in_q2_data[47:36];
  assign tick_in[3] = evt_in_q3_data[47:36];

  aff_tick u_tick (
    .clk       (clk),
    .reset     (tick_reset),
    .tick_seen (tick_seen),
    .tick_in   (tick_in),
    .now_valid (now_valid),
    .now       (now)
  );

  // Samples
  for (genvar q = 0; q < 4; q++) begin : g_sample_tick
    assign smp_tick_low[q] = smp_tick[q][11:0];
  end

  aff_sample_arbiter #(
    .REGIONS (REGIONS)
  ) u_sample_arbiter (
    .clk              (clk),
    .reset            (arbiter_reset),
    .estimator_enable (estimator_enable),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_region       (smp_region),
    .smp_polarity     (smp_polarity),
    .smp_interval     (smp_interval),
    .smp_tick         (smp_tick_low),
    .bank_free        (bank_free),
    .bank_load        (bank_load),
    .bank_quad_low    (bank_quad_low),
    .bank_region      (bank_region),
    .bank_polarity    (bank_polarity),
    .bank_bin         (bank_bin),
    .offer_valid      (offer_valid),
    .offer_quad       (offer_quad),
    .offer_region     (offer_region),
    .offer_polarity   (offer_polarity),
    .offer_interval   (offer_interval),
    .offer_tick       (offer_tick),
    .offer_bin        (offer_bin),
    .offer_take       (offer_take),
    .sample_taken     (sample_taken),
    .estimator_drop   (estimator_drop)
  );

  // Histogram banks: quadrants 0 and 1 in bank 0, 2 and 3 in bank 1
  aff_histogram #(
    .REGIONS (REGIONS)
  ) u_histogram0 (
    .clk                   (clk),
    .reset                 (histogram_reset[0]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .in_free               (bank_free[0]),
    .in_load               (bank_load[0]),
    .in_quad_low           (bank_quad_low),
    .in_region             (bank_region),
    .in_polarity           (bank_polarity),
    .in_bin                (bank_bin),
    .region_clear_request  (region_clear_request[0]),
    .region_clear_quad_low (region_clear_quad_low),
    .region_clear_region   (region_clear_region),
    .region_clear_busy     (region_clear_busy[0]),
    .axi_request           (histogram_request[0]),
    .axi_write             (memory_write),
    .axi_word              (memory_word),
    .axi_lane              (memory_lane),
    .axi_write_data        (memory_write_data),
    .axi_write_strobe      (memory_write_strobe),
    .axi_done              (histogram_done[0]),
    .axi_read_data         (histogram_read_data[0]),
    .peak_request          (peak_read_request[0]),
    .peak_word             (peak_read_word),
    .peak_grant            (peak_read_grant[0]),
    .peak_data_valid       (peak_read_valid[0]),
    .peak_data             (peak_read_data[0])
  );

  aff_histogram #(
    .REGIONS (REGIONS)
  ) u_histogram1 (
    .clk                   (clk),
    .reset                 (histogram_reset[1]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .in_free               (bank_free[1]),
    .in_load               (bank_load[1]),
    .in_quad_low           (bank_quad_low),
    .in_region             (bank_region),
    .in_polarity           (bank_polarity),
    .in_bin                (bank_bin),
    .region_clear_request  (region_clear_request[1]),
    .region_clear_quad_low (region_clear_quad_low),
    .region_clear_region   (region_clear_region),
    .region_clear_busy     (region_clear_busy[1]),
    .axi_request           (histogram_request[1]),
    .axi_write             (memory_write),
    .axi_word              (memory_word),
    .axi_lane              (memory_lane),
    .axi_write_data        (memory_write_data),
    .axi_write_strobe      (memory_write_strobe),
    .axi_done              (histogram_done[1]),
    .axi_read_data         (histogram_read_data[1]),
    .peak_request          (peak_read_request[1]),
    .peak_word             (peak_read_word),
    .peak_grant            (peak_read_grant[1]),
    .peak_data_valid       (peak_read_valid[1]),
    .peak_data             (peak_read_data[1])
  );

  aff_peak_search #(
    .REGIONS (REGIONS)
  ) u_peak_search (
    .clk             (clk),
    .reset           (peak_reset),
    .lock_count      (lock_count),
    .read_request    (peak_read_request),
    .read_word       (peak_read_word),
    .read_grant      (peak_read_grant),
    .read_data_valid (peak_read_valid),
    .read_data       (peak_read_data),
    .result_valid    (peak_valid),
    .result_quad     (peak_quad),
    .result_region   (peak_region),
    .result_peak_on  (peak_on),
    .result_peak_off (peak_off),
    .result_found    (peak_found),
    .result_take     (peak_take)
  );

  // Estimator and broadcast
  aff_estimator #(
    .REGIONS (REGIONS)
  ) u_estimator (
    .clk                   (clk),
    .reset                 (estimator_reset),
    .scan_mode             (scan_mode),
    .clear_active          (clear_active),
    .clear_address         (clear_address),
    .enable                (estimator_enable),
    .lock_count            (lock_count),
    .tolerance             (tolerance),
    .timeout               (timeout),
    .phase_tolerance       (cfg_phase_tol),
    .now_valid             (now_valid),
    .now                   (now),
    .offer_valid           (offer_valid),
    .offer_quad            (offer_quad),
    .offer_region          (offer_region),
    .offer_polarity        (offer_polarity),
    .offer_interval        (offer_interval),
    .offer_tick            (offer_tick),
    .offer_bin             (offer_bin),
    .offer_take            (offer_take),
    .peak_valid            (peak_valid),
    .peak_quad             (peak_quad),
    .peak_region           (peak_region),
    .peak_on               (peak_on),
    .peak_off              (peak_off),
    .peak_found            (peak_found),
    .peak_take             (peak_take),
    .axi_request           (estimator_request),
    .axi_write             (memory_write),
    .axi_word              (memory_word),
    .axi_lane              (memory_lane[0]),
    .axi_write_data        (memory_write_data),
    .axi_write_strobe      (memory_write_strobe),
    .axi_done              (estimator_done),
    .axi_read_data         (estimator_read_data),
    .region_clear_busy     (region_clear_busy),
    .region_clear_request  (region_clear_request),
    .region_clear_quad_low (region_clear_quad_low),
    .region_clear_region   (region_clear_region),
    .lock_loss             (lock_loss),
    .global_word           (global_word),
    .entry_valid           (entry_valid),
    .entry_quad            (entry_quad),
    .entry_index           (entry_index),
    .entry_word            (entry_word)
  );

  aff_broadcast u_broadcast (
    .clk         (clk),
    .reset       (broadcast_reset),
    .tolerance   (tolerance),
    .entry_valid (entry_valid),
    .entry_quad  (entry_quad),
    .entry_index (entry_index),
    .entry_word  (entry_word),
    .est_valid   (est_valid),
    .est_quad    (est_quad),
    .est_index   (est_index),
    .est_data    (est_data)
  );

  // Register port
  aff_axi_slave u_axi_slave (
    .axi_aclk       (axi_aclk),
    .reset          (axi_reset),
    .ready_reset    (axi_ready_reset),
    .reset_n_pin    (axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr[15:2]),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr[15:2]),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .clk_ready      (clk_ready),
    .clk_idle       (clk_idle),
    .ack            (ack),
    .ack_data       (ack_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_write_data (req_write_data),
    .req_strobe     (req_strobe)
  );

  aff_registers u_registers (
    .clk                 (clk),
    .reset               (registers_reset),
    .ready_reset         (clk_ready_reset),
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
    .burst_ticks         (cfg_burst_ticks),
    .phase_tolerance     (cfg_phase_tol),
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

endmodule
