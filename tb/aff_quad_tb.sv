// Quadrant testbench, playing the reference model's cases from tests/cases
`timescale 1ns / 1ps

module aff_quad_tb;

  localparam int RECORDS = 16384;
  localparam int OUTPUT_DEPTH = 256;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int LATENCY = 6;
  localparam int READY_RISE = 259;
  localparam int SETTLE = 24;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES = 20000;
  localparam int ALWAYS = 256;

  // Record opcodes, as model/aff_model.py writes them
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_EVENT = 4'd1;
  localparam logic [3:0] OP_ESTIMATE = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_CONFIG = 4'd5;
  localparam logic [3:0] OP_READY = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] OP_SCAN = 4'd8;
  localparam logic [3:0] OP_MEASURE = 4'd9;
  localparam logic [3:0] OP_TICKS = 4'd10;
  localparam logic [3:0] OP_TEMPLATE = 4'd11;

  localparam int FLAG_TIMED = 88;
  localparam int FLAG_ATTACHED = 89;
  localparam int FLAG_LATENCY = 90;

  // Expectation bits
  localparam int EXPECT_PASS = 0;
  localparam int EXPECT_SUPPRESS = 1;
  localparam int EXPECT_FILTERED = 2;
  localparam int EXPECT_MISROUTE = 3;
  localparam int EXPECT_CANDIDATE = 4;
  localparam int EXPECT_LOADED = 5;
  localparam int EXPECT_EXACT = 6;
  localparam int EXPECT_LATENCY = 46;

  typedef enum logic [3:0] {
    FETCH,
    GAP,
    OFFER,
    WAIT,
    DRAIN,
    DRAIN_EXTRA,
    RESET,
    SCAN,
    FINISHED
  } state_t;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [1:0] quad_id = 2'd0;
  logic [63:0] evt_in_data = '0;
  logic evt_in_valid = 1'b0;
  logic evt_in_ready;
  logic [63:0] evt_out_data;
  logic evt_out_valid;
  logic evt_out_ready = 1'b1;
  logic est_valid = 1'b0;
  logic [1:0] est_quad = '0;
  logic [5:0] est_index = '0;
  logic [72:0] est_data = '0;
  logic smp_valid;
  logic smp_ready = 1'b1;
  logic [5:0] smp_region;
  logic smp_polarity;
  logic [11:0] smp_interval;
  logic [19:0] smp_tick;
  logic cfg_enable = 1'b1;
  logic [7:0] cfg_burst_ticks = 8'd8;
  logic [11:0] cfg_phase_tol = 12'd20;
  logic stat_event;
  logic stat_suppress;
  logic stat_misroute;
  logic stat_sample_drop;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  aff_quad dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .quad_id          (quad_id),
    .evt_in_data      (evt_in_data),
    .evt_in_valid     (evt_in_valid),
    .evt_in_ready     (evt_in_ready),
    .evt_out_data     (evt_out_data),
    .evt_out_valid    (evt_out_valid),
    .evt_out_ready    (evt_out_ready),
    .est_valid        (est_valid),
    .est_quad         (est_quad),
    .est_index        (est_index),
    .est_data         (est_data),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_region       (smp_region),
    .smp_polarity     (smp_polarity),
    .smp_interval     (smp_interval),
    .smp_tick         (smp_tick),
    .cfg_enable       (cfg_enable),
    .cfg_burst_ticks  (cfg_burst_ticks),
    .cfg_phase_tol    (cfg_phase_tol),
    .stat_event       (stat_event),
    .stat_suppress    (stat_suppress),
    .stat_misroute    (stat_misroute),
    .stat_sample_drop (stat_sample_drop),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Case data
  logic [127:0] stimulus [RECORDS];
  logic [47:0] expectation [RECORDS];
  string test_name = "";
  real period_ns = 1.0;
  logic trace = 1'b0;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Load the case
  initial begin
    string stimulus_file;
    string expectation_file;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    stimulus_file = {"tests/cases/", test_name, ".stim.hex"};
    expectation_file = {"tests/cases/", test_name, ".expect.hex"};
    for (int i = 0; i < RECORDS; i++) begin
      stimulus[i] = '0;
      expectation[i] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expectation_file, expectation);
    if (stimulus[0][127:124] != OP_RESET) begin
      $display("BENCH FAIL %s: %s does not start with a reset", test_name, stimulus_file);
      $error("case file missing or malformed");
      $finish;
    end
  end

  // Bench state
  int edge_number = 0;
  int position = 0;
  state_t state = FETCH;
  int remaining = 0;
  int gap = 0;
  int run_gap = 0;
  int ticks_left = 0;
  int templates = 0;
  int template_index = 0;
  logic [19:0] run_tick = '0;
  logic [63:0] run_word = '0;
  logic in_run = 1'b0;
  logic [63:0] word = '0;
  logic [47:0] word_expect = '0;
  logic timed = 1'b0;
  int exact_latency = 0;
  logic first_offer = 1'b0;
  logic attached_pending = 1'b0;
  logic [81:0] attached = '0;
  int output_probability = ALWAYS;
  int sample_probability = ALWAYS;
  int output_low = 0;
  int progress = 0;

  // Reset bookkeeping, as of the previous edge
  int low_run = 0;
  int high_run = 0;
  logic started = 1'b0;

  // Expected outputs
  logic [63:0] output_word [OUTPUT_DEPTH];
  int output_accepted [OUTPUT_DEPTH];
  int output_latency [OUTPUT_DEPTH];
  int output_head = 0;
  int output_count = 0;
  int quiet = 0;

  // Expected sample candidates: exact, loaded, region, polarity, interval, tick
  logic [40:0] candidate [SAMPLE_DEPTH];
  int candidate_head = 0;
  int candidate_count = 0;

  // Segment counters, cleared at every drain check and reset
  int expected_events = 0;
  int expected_suppress = 0;
  int expected_misroute = 0;
  int expected_candidates = 0;
  int seen_events = 0;
  int seen_suppress = 0;
  int seen_misroute = 0;
  int seen_drops = 0;
  int skipped = 0;

  // Output holds
  logic output_stalled = 1'b0;
  logic [63:0] output_held = '0;
  int output_launch = 0;
  logic sample_stalled = 1'b0;
  logic [38:0] sample_held = '0;

  // Figures and totals
  int measure_kind = 0;
  int measure_end = 0;
  int measure_window = 1;
  int measured = 0;
  int worst_latency = 0;
  int total_accepted = 0;
  int total_outputs = 0;
  int total_samples = 0;
  int total_suppressed = 0;
  int total_drops = 0;
  int total_resets = 0;
  int total_checks = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d, record %0d)", test_name, message, edge_number, position);
    $error("%s", message);
    $finish;
  endtask

  function automatic logic chance(input int probability);
    return probability >= ALWAYS || int'($urandom_range(255, 0)) < probability;
  endfunction

  function automatic logic [38:0] sample_now();
    return {smp_region, smp_polarity, smp_interval, smp_tick};
  endfunction

  // Candidates before the one that was sent were dropped. Several candidates can carry the same fields, so
  // where the model knows which one was loaded only that one may match.
  task automatic take_sample(input logic [38:0] sent);
    logic [40:0] entry;
    while (candidate_count > 0) begin
      entry = candidate[candidate_head];
      candidate_head = (candidate_head + 1) % SAMPLE_DEPTH;
      candidate_count--;
      if (entry[38:0] == sent && (!entry[40] || entry[39])) begin
        return;
      end
      if (entry[40] && entry[39]) begin
        fail($sformatf("sample %h dropped where the model sends it (sent %h instead)", entry[38:0], sent));
      end
      skipped++;
    end
    fail($sformatf("sample %h sent that no candidate matches", sent));
  endtask

  task automatic check_segment();
    logic [40:0] entry;
    int dropped;
    int keep;
    if (seen_events != expected_events) begin
      fail($sformatf("stat_event pulsed %0d times, expected %0d", seen_events, expected_events));
    end
    if (seen_suppress != expected_suppress) begin
      fail($sformatf("stat_suppress pulsed %0d times, expected %0d", seen_suppress, expected_suppress));
    end
    if (seen_misroute != expected_misroute) begin
      fail($sformatf("stat_misroute pulsed %0d times, expected %0d", seen_misroute, expected_misroute));
    end

    // A held sample waits for its send, and every other open candidate was dropped
    dropped = 0;
    keep = -1;
    for (int i = 0; i < candidate_count; i++) begin
      entry = candidate[(candidate_head + i) % SAMPLE_DEPTH];
      if (smp_valid && keep < 0 && entry[38:0] == sample_now() && (!entry[40] || entry[39])) begin
        keep = i;
      end else begin
        if (entry[40] && entry[39]) begin
          fail($sformatf("sample %h dropped where the model sends it", entry[38:0]));
        end
        dropped++;
      end
    end
    if (smp_valid && keep < 0) begin
      fail($sformatf("held sample %h matches no candidate", sample_now()));
    end
    if (seen_drops != skipped + dropped) begin
      fail($sformatf("stat_sample_drop pulsed %0d times, expected %0d", seen_drops, skipped + dropped));
    end
    if (keep >= 0) begin
      entry = candidate[(candidate_head + keep) % SAMPLE_DEPTH];
      candidate[candidate_head] = entry;
      candidate_count = 1;
    end else begin
      candidate_count = 0;
    end
    clear_counters();
    total_checks++;
  endtask

  task automatic clear_counters();
    expected_events = 0;
    expected_suppress = 0;
    expected_misroute = 0;
    expected_candidates = 0;
    seen_events = 0;
    seen_suppress = 0;
    seen_misroute = 0;
    seen_drops = 0;
    skipped = 0;
  endtask

  // In-flight words are lost when the logic enters reset, so a cut segment is only bounded
  task automatic cut_segment();
    if (seen_events > expected_events || seen_suppress > expected_suppress ||
        seen_misroute > expected_misroute || seen_drops > expected_candidates) begin
      fail($sformatf("statistics before reset exceed the accepted words (%0d/%0d %0d/%0d %0d/%0d %0d/%0d)",
                     seen_events, expected_events, seen_suppress, expected_suppress,
                     seen_misroute, expected_misroute, seen_drops, expected_candidates));
    end
    output_count = 0;
    candidate_count = 0;
    output_stalled = 1'b0;
    sample_stalled = 1'b0;
    clear_counters();
    total_resets++;
  endtask

  task automatic accept();
    if (output_count == OUTPUT_DEPTH || candidate_count == SAMPLE_DEPTH) begin
      fail("bench queue overflow");
    end
    if (word_expect[EXPECT_PASS]) begin
      output_word[(output_head + output_count) % OUTPUT_DEPTH] = word;
      output_accepted[(output_head + output_count) % OUTPUT_DEPTH] = edge_number;
      output_latency[(output_head + output_count) % OUTPUT_DEPTH] =
          exact_latency > 0 ? exact_latency : (word_expect[EXPECT_LATENCY] ? LATENCY : 0);
      output_count++;
    end
    if (word_expect[EXPECT_CANDIDATE]) begin
      candidate[(candidate_head + candidate_count) % SAMPLE_DEPTH] =
          {word_expect[EXPECT_EXACT], word_expect[EXPECT_LOADED], word_expect[12:7], word_expect[13],
           word_expect[25:14], word_expect[45:26]};
      candidate_count++;
      expected_candidates++;
    end
    expected_events += int'(word_expect[EXPECT_FILTERED]);
    expected_suppress += int'(word_expect[EXPECT_SUPPRESS]);
    expected_misroute += int'(word_expect[EXPECT_MISROUTE]);
    total_suppressed += int'(word_expect[EXPECT_SUPPRESS]);
    total_accepted++;
    if (measure_kind > 0 && edge_number <= measure_end) begin
      measured++;
    end
  endtask

  task automatic monitor();
    logic accepted;
    logic in_reset;
    logic clearing;
    int latency;
    string names;

    if (trace) begin
      $display("%0d: rst_n %b in %b/%b %h out %b/%b %h smp %b/%b %h stat %b%b%b%b est %b %0d", edge_number, rst_n,
               evt_in_valid, evt_in_ready, evt_in_data, evt_out_valid, evt_out_ready, evt_out_data, smp_valid,
               smp_ready, sample_now(), stat_event, stat_suppress, stat_misroute, stat_sample_drop, est_valid,
               est_index);
    end

    in_reset = started && low_run > 0;
    clearing = started && low_run == 0 && high_run < READY_RISE;

    // Reset table and idle rules
    if (in_reset) begin
      if (evt_in_ready || evt_out_valid || smp_valid) begin
        names = "";
        names = evt_in_ready ? {names, "evt_in_ready "} : names;
        names = evt_out_valid ? {names, "evt_out_valid "} : names;
        names = smp_valid ? {names, "smp_valid "} : names;
        fail($sformatf("%shigh after edge %0d of reset", names, low_run));
      end
      if (stat_event || stat_suppress || stat_misroute || stat_sample_drop) begin
        fail($sformatf("statistics pulse after edge %0d of reset", low_run));
      end
    end else if (clearing && evt_in_ready) begin
      fail($sformatf("evt_in_ready high at edge %0d of release, expected from edge %0d", high_run, READY_RISE));
    end else if (started && high_run == READY_RISE && !evt_in_ready) begin
      fail($sformatf("evt_in_ready low at edge %0d of release", READY_RISE));
    end else if (started && !clearing && output_count == 0 && quiet >= SETTLE && !evt_in_ready) begin
      fail("evt_in_ready low with nothing in flight");
    end

    // Input transfer
    accepted = started && evt_in_valid && evt_in_ready;
    if (accepted) begin
      if (state != OFFER) begin
        fail("word accepted that the bench did not offer");
      end
      accept();
      quiet = 0;
    end

    // Output words: in order, unchanged, held while stalled
    if (output_stalled && (!evt_out_valid || evt_out_data != output_held)) begin
      fail("evt_out_valid or evt_out_data changed while evt_out_ready was low");
    end
    if (started && !in_reset && evt_out_valid) begin
      if (output_count == 0) begin
        fail($sformatf("unexpected output word %h", evt_out_data));
      end
      if (!output_stalled) begin
        output_launch = edge_number - 1;
      end
      if (evt_out_ready) begin
        if (evt_out_data != output_word[output_head]) begin
          fail($sformatf("output word %h, expected %h", evt_out_data, output_word[output_head]));
        end
        latency = output_launch - output_accepted[output_head];
        if (output_latency[output_head] > 0) begin
          worst_latency = latency > worst_latency ? latency : worst_latency;
          if (latency != output_latency[output_head]) begin
            fail($sformatf("word %h offered %0d cycles after it was taken, expected %0d",
                           evt_out_data, latency, output_latency[output_head]));
          end
        end
        output_head = (output_head + 1) % OUTPUT_DEPTH;
        output_count--;
        total_outputs++;
        quiet = 0;
      end
    end
    output_stalled = started && !in_reset && evt_out_valid && !evt_out_ready;
    output_held = evt_out_data;

    // Samples
    if (sample_stalled && (!smp_valid || sample_now() != sample_held)) begin
      fail("smp_valid or sample fields changed while smp_ready was low");
    end
    if (started && !in_reset && smp_valid && smp_ready) begin
      take_sample(sample_now());
      total_samples++;
    end
    sample_stalled = started && !in_reset && smp_valid && !smp_ready;
    sample_held = sample_now();

    // Statistics pulses
    if (started && !in_reset) begin
      seen_events += int'(stat_event);
      seen_suppress += int'(stat_suppress);
      seen_misroute += int'(stat_misroute);
      seen_drops += int'(stat_sample_drop);
      total_drops += int'(stat_sample_drop);
    end

    // Reset as sampled at this edge. Nothing is judged before the first one.
    if (!rst_n) begin
      if (low_run == 0) begin
        cut_segment();
      end
      low_run++;
      high_run = 0;
      started = 1'b1;
    end else begin
      low_run = 0;
      high_run++;
    end
    quiet++;
  endtask

  // Playback
  task automatic start_offer();
    if (attached_pending) begin
      est_valid <= 1'b1;
      est_quad <= attached[80:79];
      est_index <= attached[78:73];
      est_data <= attached[72:0];
      attached_pending = 1'b0;
    end
    evt_in_valid <= 1'b1;
    evt_in_data <= word;
    first_offer = 1'b1;
    state = OFFER;
  endtask

  task automatic next_word();
    if (gap > 0) begin
      evt_in_valid <= 1'b0;
      remaining = gap;
      state = GAP;
    end else begin
      start_offer();
    end
  endtask

  // Tick runs: a time-base word per tick, then one pixel event of each template at that tick
  task automatic run_step();
    if (template_index == 0) begin
      word = run_word;
      word_expect = 48'd1 << EXPECT_PASS;
      gap = run_gap;
    end else begin
      word = stimulus[position + template_index][63:0];
      word_expect = (48'd1 << EXPECT_PASS) | (48'd1 << EXPECT_FILTERED);
      gap = 0;
    end
    exact_latency = 0;
    word[55:36] = run_tick;
    next_word();
  endtask

  task automatic fetch();
    logic [127:0] line;
    logic [3:0] op;
    int argument;
    while (state == FETCH) begin
      if (position >= RECORDS) begin
        fail("case has no end record");
      end
      line = stimulus[position];
      op = line[127:124];
      argument = int'(line[123:96]);
      evt_in_valid <= 1'b0;
      case (op)
        OP_EVENT: begin
          word = line[63:0];
          word_expect = expectation[position];
          timed = line[FLAG_TIMED];
          exact_latency = line[FLAG_LATENCY] ? int'(line[71:64]) : 0;
          gap = argument;
          in_run = 1'b0;
          next_word();
        end
        OP_TICKS: begin
          run_word = line[63:0];
          run_tick = line[55:36];
          run_gap = (argument >> 16) & 8'hFF;
          ticks_left = argument & 16'hFFFF;
          templates = argument >> 24;
          template_index = 0;
          timed = 1'b0;
          in_run = 1'b1;
          if (ticks_left == 0) begin
            position += 1 + templates;
          end else begin
            run_step();
          end
        end
        OP_ESTIMATE: begin
          if (line[FLAG_ATTACHED]) begin
            attached = line[81:0];
            attached_pending = 1'b1;
            position++;
          end else begin
            est_valid <= 1'b1;
            est_quad <= line[80:79];
            est_index <= line[78:73];
            est_data <= line[72:0];
            remaining = 1;
            state = WAIT;
          end
        end
        OP_IDLE: begin
          remaining = argument;
          if (remaining == 0) begin
            position++;
          end else begin
            state = WAIT;
          end
        end
        OP_DRAIN: begin
          remaining = argument;
          state = DRAIN;
        end
        OP_CONFIG: begin
          cfg_enable <= line[0];
          cfg_burst_ticks <= line[15:8];
          cfg_phase_tol <= line[27:16];
          position++;
        end
        OP_READY: begin
          output_probability = int'(line[15:0]);
          sample_probability = int'(line[31:16]);
          output_low = argument;
          position++;
        end
        OP_RESET: begin
          rst_n <= 1'b0;
          quad_id <= line[1:0];
          remaining = argument;
          state = RESET;
        end
        OP_SCAN: begin
          scan_mode <= 1'b1;
          remaining = argument;
          state = SCAN;
        end
        OP_MEASURE: begin
          measure_kind = int'(line[3:0]);
          measure_window = argument;
          measure_end = edge_number + argument;
          measured = 0;
          position++;
        end
        OP_END: begin
          state = FINISHED;
        end
        default: begin
          fail($sformatf("unknown record opcode %0d", op));
        end
      endcase
    end
  endtask

  task automatic play();
    // Fields without their valid carry noise
    est_valid <= 1'b0;
    est_quad <= 2'($urandom);
    est_index <= 6'($urandom);
    est_data <= 73'({$urandom, $urandom, $urandom});

    case (state)
      GAP: begin
        remaining--;
        if (remaining == 0) begin
          start_offer();
        end
      end
      OFFER: begin
        if (evt_in_valid && evt_in_ready) begin
          progress = 0;
          if (!in_run) begin
            position++;
            state = FETCH;
          end else begin
            template_index++;
            if (template_index > templates) begin
              template_index = 0;
              run_tick = run_tick + 20'd1;
              ticks_left--;
            end
            if (ticks_left == 0) begin
              position += 1 + templates;
              state = FETCH;
            end else begin
              run_step();
            end
          end
        end else if (timed && first_offer) begin
          fail("timed event was not taken in its first cycle");
        end
        first_offer = 1'b0;
      end
      WAIT: begin
        remaining--;
        if (remaining == 0) begin
          position++;
          state = FETCH;
        end
      end
      DRAIN: begin
        if (output_count == 0 && quiet >= SETTLE && evt_in_ready && low_run == 0 &&
            high_run > READY_RISE && (!smp_valid || sample_probability == 0)) begin
          state = DRAIN_EXTRA;
        end
      end
      DRAIN_EXTRA: begin
        if (remaining == 0) begin
          check_segment();
          progress = 0;
          position++;
          state = FETCH;
        end else begin
          remaining--;
        end
      end
      RESET: begin
        remaining--;
        if (remaining == 0) begin
          rst_n <= 1'b1;
          position++;
          state = FETCH;
        end
      end
      SCAN: begin
        remaining--;
        if (remaining == 0) begin
          scan_mode <= 1'b0;
          position++;
          state = FETCH;
        end
      end
      default: begin
      end
    endcase
    fetch();
    if (state != OFFER) begin
      evt_in_data <= {$urandom, $urandom};
    end

    // Ready patterns for the next cycle
    if (output_low > 0) begin
      output_low--;
      evt_out_ready <= 1'b0;
    end else begin
      evt_out_ready <= chance(output_probability);
    end
    smp_ready <= chance(sample_probability);
  endtask

  always @(posedge clk) begin
    edge_number++;
    progress++;
    monitor();
    play();

    // Throughput window. The count can be one off with the window's phase against a bursty input, so the
    // figure is rounded to whole events per 1,000 cycles.
    if (measure_kind > 0 && edge_number == measure_end) begin
      if (measure_kind == 1) begin
        $display("FIGURE events_per_kcycle %0d", $rtoi(1000.0 * measured / measure_window + 0.5));
        if (measured < measure_window) begin
          fail($sformatf("%0d words taken in %0d cycles with banks spread", measured, measure_window));
        end
      end else begin
        $display("FIGURE single_bank_events_per_kcycle %0d", $rtoi(1000.0 * measured / measure_window + 0.5));
        if (2 * measured + 2 < measure_window) begin
          fail($sformatf("%0d words taken in %0d cycles on one bank", measured, measure_window));
        end
      end
      measure_kind = measure_kind == 1 ? -1 : 0;
    end

    // Watchdogs
    if (edge_number > WATCHDOG_CYCLES) begin
      fail("watchdog: case did not finish");
    end
    if (progress > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles in state %s", STALL_CYCLES, state.name()));
    end

    if (state == FINISHED) begin
      if (output_count != 0 || candidate_count > 1) begin
        fail("words or samples still open at the end");
      end
      if (measure_kind == -1) begin
        $display("FIGURE event_latency_cycles %0d", worst_latency);
      end
      $display("%s: %0d words in, %0d out, %0d suppressed, %0d samples, %0d drops, %0d checks, %0d resets",
               test_name, total_accepted, total_outputs, total_suppressed, total_samples, total_drops,
               total_checks, total_resets);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
