diff --git a/model/aff_model.py b/model/aff_model.py
index e019046..210f862 100644
--- a/model/aff_model.py
+++ b/model/aff_model.py
@@ -24,6 +24,7 @@ TIME_BASE = 1
 # Entry rules
 EMPTY_AGE = 2048
 COUNT_MAX = 3
+SUPPRESS_COUNT = 2
 
 # Sample slot: cycles from one load to the next
 SAMPLE_SPACING = 8
@@ -258,15 +259,16 @@ class Quadrant:
             match = bool(selected.lock) and phase_near(t, edge, self.phase_tol) and low <= age <= high
             count = min(entry.count + 1, COUNT_MAX) if match else 0
             self.entries[group] = Entry(1, polarity, count, t, tick)
-            outcome.suppressed = match and bool(self.enable)
+            outcome.suppressed = match and count >= SUPPRESS_COUNT and bool(self.enable)
             outcome.sample = Sample(region, polarity, age, tick % (1 << 20))
             outcome.rule = 2
         # Rule 3: same edge
         elif age <= self.burst:
-            outcome.suppressed = entry.count >= 1 and bool(self.enable)
+            outcome.suppressed = entry.count >= SUPPRESS_COUNT and bool(self.enable)
             outcome.rule = 3
-        # Rule 4: repeated polarity
+        # Rule 4: repeated polarity, which clears the count
         else:
+            entry.count = 0
             outcome.rule = 4
         outcome.passed = not outcome.suppressed
         return outcome
@@ -1127,6 +1129,18 @@ def ageing_case():
 
     schedule = {start: [(group, 1, 2) for group in list(probes.values()) + sweeps[0]],
                 late: [(group, 1, 2) for group in sweeps[1]]}
+
+    # Entries of the lamp region with two matches, which the scrub clears and which are probed with their own
+    # polarity 4,096 to 4,104 ticks later. The 12-bit age then lies in the burst window, and only the cleared valid
+    # bit makes the entries empty.
+    for extra in (0, 4, 8):
+        while True:
+            group = rng.choice(region_groups(lamp_region))
+            if place(*group)[:2] not in taken:
+                taken.add(place(*group)[:2])
+                break
+        for tick, polarity in ((start + 3596, 0), (start + 4096, 1), (start + 4596, 0), (start + 8692 + extra, 0)):
+            schedule.setdefault(tick, []).append((group, polarity, 8))
     for age, group in probes.items():
         schedule.setdefault(start + age, []).append((group, 0, 8))
     for base, sweep in zip((start, late), sweeps):
@@ -1951,8 +1965,109 @@ def directed_case():
     return case
 
 
+def second_match_case():
+    case = Case("second_match", 0, seed=1313)
+    rng = case.random
+    used = set()
+
+    def group(bank):
+        while True:
+            candidate = (rng.randrange(GROUP_COLUMNS // 8) * 8 + bank, rng.randrange(GROUP_ROWS))
+            if candidate not in used:
+                used.add(candidate)
+                return candidate
+
+    # The worked example of the specification on one group of each bank: a 100 Hz lamp with 50% duty, windows of
+    # 490 to 510 ticks, and the predicted edges moved on by one period ahead of each ON edge. Each step is a tick,
+    # a polarity and a number of pixels, played bank by bank so that consecutive events never share a bank. The
+    # first pixel of an edge makes the transition, and its repeats come from the group's other 15 pixels.
+    case.reset(8, quad=0)
+    case.drain()
+    case.exact_samples(True)
+    lamp = [group(bank) for bank in range(BANKS)]
+    regions = sorted({region_of(*member) for member in lamp})
+    on_edges = {1252: 1250, 2250: 2250, 3251: 3250}
+    steps = [(752, 0, 1), (1252, 1, 1), (1253, 1, 15), (1751, 0, 1), (1755, 0, 3), (2250, 1, 1), (2300, 1, 1),
+             (2752, 0, 1), (3251, 1, 1), (3600, 0, 1)]
+    order = rng.sample([(dx, dy) for dy in range(4) for dx in range(4)], 16)
+    for tick, polarity, count in steps:
+        if tick in on_edges:
+            for region in regions:
+                case.estimate(region, static_estimate(490, 510, 490, 510, on_edges[tick], on_edges[tick] + 500))
+        first = 0 if count == 1 else 1
+        for number in range(count):
+            for member in lamp:
+                dx, dy = order[first + number]
+                case.pixel(*member, polarity, tick + number * 8 // 15, gap=2, dx=dx, dy=dy)
+    case.drain()
+    case.exact_samples(False)
+
+    # Chains of one group through the X loop's bypass and the other forwarding paths, with events 1, 2, 3, 5 and 9
+    # cycles apart. Windows only, no phase check. The first chain is the worked example in one group, the second
+    # crosses the end of the burst window, and in the third a transition outside the window clears the count.
+    case.config(phase_tol=2048)
+    case.estimate(REGIONS, static_estimate(490, 510, 490, 510))
+    for region in range(REGIONS):
+        case.estimate(region, 0)
+    case.drain()
+    chains = [
+        [(752, 0), (1252, 1), (1253, 1), (1751, 0), (1752, 0), (2250, 1), (2300, 1), (2752, 0), (2753, 0),
+         (3251, 1), (3252, 1)],
+        [(752, 0), (1252, 1), (1751, 0), (2250, 1), (2258, 1), (2259, 1), (2752, 0), (3251, 1), (3252, 1)],
+        [(752, 0), (1252, 1), (1751, 0), (2000, 1), (2500, 0), (2501, 0), (3000, 1), (3001, 1)],
+    ]
+    base = 4096
+    for spacing in (0, 1, 2, 4, 8):
+        for chain in chains:
+            member = group(rng.randrange(BANKS))
+            for tick, polarity in chain:
+                case.pixel(*member, polarity, base + tick, gap=spacing)
+            case.drain()
+            base += 3000
+
+    # Entries left valid at 12-bit ages of 4,064 to 4,095, one per bank, because the tick moves on that far at once
+    # and the probe follows before the scrub can visit. The probe's tick has bit 5 clear and lies 1 to 32 below the
+    # entry's time in 12 bits. Each entry counts two matches, so a probe of its polarity that read the age as a
+    # small one would be a suppressed burst repeat, and one of the other polarity a transition with a sample. Both
+    # find an empty entry instead.
+    anchor = (base + 1000) // 4096 * 4096 + 4096 + 256
+    aged = []
+    for bank in range(BANKS):
+        probe = anchor + 4096 + 64 * bank + rng.randrange(32)
+        aged.append((group(bank), probe - 4096 + rng.randrange(1, 33), probe, bank % 2))
+    writes = sorted((stamp + offset, member, polarity) for member, stamp, _, _ in aged
+                    for offset, polarity in ((-1000, 0), (-500, 1), (0, 0)))
+    case.exact_samples(True)
+    for tick, member, polarity in writes:
+        case.pixel(*member, polarity, tick, gap=8)
+    case.drain()
+    for member, _, probe, polarity in aged:
+        case.pixel(*member, polarity, probe, gap=8)
+    case.drain()
+    case.exact_samples(False)
+    base = aged[-1][2] + 100
+
+    # Filter disabled: two matches build the count, and with the filter enabled again a burst repeat is suppressed
+    # only on the groups that had both
+    case.config(enable=0, phase_tol=2048)
+    twice = [group(bank) for bank in range(4)]
+    once = [group(bank) for bank in range(4, 8)]
+    for members, polarity, tick in ((twice, 0, 752), (once, 0, 1251), (twice, 1, 1252), (twice, 0, 1751),
+                                    (once, 1, 1751)):
+        for member in members:
+            case.pixel(*member, polarity, base + tick, gap=8)
+    case.drain()
+    case.config(enable=1, phase_tol=2048)
+    for members, polarity, tick in ((twice, 0, 1755), (once, 1, 1756)):
+        for member in members:
+            case.pixel(*member, polarity, base + tick, gap=8)
+    case.drain()
+    case.config()
+    return case
+
 CASES = [workload_case, single_bank_case, flicker_case, ageing_case, hazards_case, routing_case, config_case,
-         backpressure_case, reset_case, random_reset_case, directed_case]
+         backpressure_case, reset_case, random_reset_case, directed_case,
+         second_match_case]
 
 OP_NAMES = {OP_END: "end", OP_EVENT: "event", OP_ESTIMATE: "estimate", OP_IDLE: "idle", OP_DRAIN: "drain",
             OP_CONFIG: "config", OP_READY: "ready", OP_RESET: "reset", OP_SCAN: "scan", OP_MEASURE: "measure",
diff --git a/rtl/quad/aff_quad_decide.sv b/rtl/quad/aff_quad_decide.sv
index b9bc583..fd88419 100644
--- a/rtl/quad/aff_quad_decide.sv
+++ b/rtl/quad/aff_quad_decide.sv
@@ -63,11 +63,12 @@ module aff_quad_decide (
   assign in_window = at_least(low_limit, time_stamp, wrapped) & ~at_least(high_limit, time_stamp, wrapped);
   assign match = transition & phase_match & in_window;
   assign in_burst = ~empty & same & ~at_least(burst_limit, time_stamp, wrapped);
-  assign suppress = enable & (match | (in_burst & (entry[13:12] != 2'd0)));
+  assign suppress = enable & ((match & (entry[13:12] != 2'd0)) | (in_burst & entry[13]));
 
-  // New entry
+  // New entry, where a repeat after the burst window clears the count
   assign count_up = (entry[13:12] == 2'd3) ? 2'd3 : entry[13:12] + 2'd1;
-  assign updated = (empty | ~same) ? {1'b1, polarity, match ? count_up : 2'd0, tick} : entry;
+  assign updated = (empty | ~same) ? {1'b1, polarity, match ? count_up : 2'd0, tick}
+                                   : {entry[15:14], in_burst ? entry[13:12] : 2'd0, entry[11:0]};
 
   // New word: the updated entry in its slot
   always_comb begin
diff --git a/tb/aff_quad_tb.sv b/tb/aff_quad_tb.sv
index de4a931..9f097c9 100644
--- a/tb/aff_quad_tb.sv
+++ b/tb/aff_quad_tb.sv
@@ -1,4 +1,4 @@
-// Quadrant testbench, playing the reference model's cases from tests/cases
+// Quadrant testbench, playing the reference model's cases from tests/cases or the folder that +cases names
 `timescale 1ns / 1ps
 
 module aff_quad_tb;
@@ -137,14 +137,18 @@ module aff_quad_tb;
 
   // Load the case
   initial begin
+    string folder;
     string stimulus_file;
     string expectation_file;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
     trace = $test$plusargs("trace");
-    stimulus_file = {"tests/cases/", test_name, ".stim.hex"};
-    expectation_file = {"tests/cases/", test_name, ".expect.hex"};
+    stimulus_file = {folder, "/", test_name, ".stim.hex"};
+    expectation_file = {folder, "/", test_name, ".expect.hex"};
     for (int i = 0; i < RECORDS; i++) begin
       stimulus[i] = '0;
       expectation[i] = '0;
diff --git a/tb/aff_top_tb.sv b/tb/aff_top_tb.sv
index d6623b9..153ef91 100644
--- a/tb/aff_top_tb.sv
+++ b/tb/aff_top_tb.sv
@@ -247,10 +247,11 @@ module aff_top_tb;
   int latency_max = 0;
   int latency_min = 1000;
 
-  // Reference model of the entries and the decisions
+  // Reference model of the entries and the decisions. A count is kept as the set of values that the entry may
+  // hold (bit c for count c), because runs without exact predictions learn it only from the decisions.
   bit entry_valid [4][GROUPS];
   bit entry_polarity [4][GROUPS];
-  int entry_count [4][GROUPS];
+  logic [3:0] entry_count [4][GROUPS];
   int entry_time [4][GROUPS];
   bit exact_mode = 1'b1;
   bit strict_observed = 1'b1;
@@ -757,10 +758,11 @@ module aff_top_tb;
     int stamp;
     int age;
     int lamp;
-    int count;
+    logic [3:0] count;
+    logic [3:0] next_count;
+    logic [1:0] possible_matches;
     bit polarity;
     bit match;
-    bit known;
     word = record.word;
     if (!suppressed) begin
       if (taken - record.accepted > latency_max) latency_max = int'(taken - record.accepted);
@@ -789,49 +791,53 @@ module aff_top_tb;
       if (suppressed) fail($sformatf("q%0d event %h on an empty entry was suppressed", q, word));
       entry_valid[q][group] = 1'b1;
       entry_polarity[q][group] = polarity;
-      entry_count[q][group] = 0;
+      entry_count[q][group] = 4'b0001;
       entry_time[q][group] = stamp;
       return;
     end
 
-    // transition
+    // transition: a match counts up, and is suppressed only from a count of one or more
     if (polarity != entry_polarity[q][group]) begin
       candidate(q, region, polarity, age, record.accepted);
-      known = 1'b1;
+      match = 1'b0;
       if (exact_mode) begin
         match = expected_match(q, region, polarity, stamp, age);
-        if (suppressed != (match && cfg_enable))
-          fail($sformatf("q%0d region %0d transition %h (interval %0d) %s, expected %s", q, region, word, age,
-                         verdict(suppressed), verdict(match && cfg_enable)));
+        possible_matches = match ? 2'b10 : 2'b01;
       end else if (!cfg_enable) begin
         if (suppressed) fail($sformatf("q%0d transition %h suppressed with the filter off", q, word));
-        match = 1'b0;
-        known = 1'b0;
+        possible_matches = 2'b11;
       end else begin
-        match = suppressed;
-        if (match && !may_match(q, region, polarity, stamp, age))
+        possible_matches = suppressed ? 2'b10 : 2'b11;
+        if (suppressed && !may_match(q, region, polarity, stamp, age))
           fail($sformatf("q%0d region %0d transition %h (interval %0d) suppressed out of phase", q, region, word, age));
       end
+      next_count = 4'b0000;
+      for (int c = 0; c < 4; c++) begin
+        if (count[c] && possible_matches[0] && !suppressed) next_count[0] = 1'b1;
+        if (count[c] && possible_matches[1] && suppressed == (c >= 1 && cfg_enable))
+          next_count[c == 3 ? 3 : c + 1] = 1'b1;
+      end
+      if (next_count == 4'b0000)
+        fail($sformatf("q%0d region %0d transition %h (interval %0d, match %0d) %s with counts %b", q, region, word,
+                       age, match, verdict(suppressed), count));
       if (lamp >= 0 && stamp >= lamp_count_from[lamp]) begin
         lamp_total[lamp] = lamp_total[lamp] + 1;
         if (suppressed) lamp_hits[lamp] = lamp_hits[lamp] + 1;
       end
-      if (!known) entry_count[q][group] = -1;
-      else if (!match) entry_count[q][group] = 0;
-      else if (count < 0 || count > 3) entry_count[q][group] = 4;
-      else if (count < 3) entry_count[q][group] = count + 1;
+      entry_count[q][group] = next_count;
       entry_polarity[q][group] = polarity;
       entry_time[q][group] = stamp;
       return;
     end
 
-    // repeat within the burst window
+    // repeat within the burst window, suppressed from a count of two
     if (age <= cfg_burst) begin
-      if (count == -1) begin
-        if (cfg_enable) entry_count[q][group] = suppressed ? 4 : 0;
-      end else if (suppressed != (count >= 1 && cfg_enable)) begin
-        fail($sformatf("q%0d burst repeat %h %s with count %0d", q, word, verdict(suppressed), count));
-      end
+      next_count = 4'b0000;
+      for (int c = 0; c < 4; c++)
+        if (count[c] && suppressed == (c >= 2 && cfg_enable)) next_count[c] = 1'b1;
+      if (next_count == 4'b0000)
+        fail($sformatf("q%0d burst repeat %h %s with counts %b", q, word, verdict(suppressed), count));
+      entry_count[q][group] = next_count;
       if (lamp >= 0 && stamp >= lamp_count_from[lamp]) begin
         lamp_total[lamp] = lamp_total[lamp] + 1;
         if (suppressed) lamp_hits[lamp] = lamp_hits[lamp] + 1;
@@ -839,8 +845,9 @@ module aff_top_tb;
       return;
     end
 
-    // later repeat
+    // later repeat, which clears the count
     if (suppressed) fail($sformatf("q%0d repeat %h after the burst window was suppressed", q, word));
+    entry_count[q][group] = 4'b0001;
   endfunction
 
   function automatic void take_output(int q, logic [63:0] word);
@@ -865,7 +872,7 @@ module aff_top_tb;
         pushed_valid[q][g] = 1'b0;
         taken_valid[q][g] = 1'b0;
         entry_valid[q][g] = 1'b0;
-        entry_count[q][g] = 0;
+        entry_count[q][g] = 4'b0001;
       end
     end
   endfunction
@@ -1563,8 +1570,17 @@ module aff_top_tb;
     check_counters("single bank");
   endtask
 
-  // Directed decisions against region entries written through the state window, with the estimator off
+  // Directed decisions against region entries written through the state window, with the estimator off. Only a
+  // second match in a row is suppressed, so a pair starts with a lead event one window duration before its first
+  // transition. Where the table puts that transition on its edge it matches, and the pair's second event then
+  // shows its own match.
   task automatic plan_pair(int q, int group, bit polarity, int at_tick, int interval);
+    int r;
+    int lead;
+    r = region_of(group % 160, group / 160);
+    if (table_lock[q][r]) lead = polarity ? table_off[q][r] : table_on[q][r];
+    else lead = polarity ? global_off : global_on;
+    if (lead > 0 && at_tick - interval - lead > tick) plan_pixel(q, at_tick - interval - lead, group, 10, polarity);
     plan_pixel(q, at_tick - interval, group, 0, !polarity);
     plan_pixel(q, at_tick, group, 5, polarity);
     group_reserved[q][group] = 1'b1;
@@ -1711,18 +1727,21 @@ module aff_top_tb;
     drain();
     check_counters("filter");
 
-    // filter off: matches pass and still count, which a long burst window shows once the filter is back on
+    // filter off: matches pass and still count, which a long burst window shows once the filter is back on. The
+    // first group matches at an ON and an OFF edge, the second is 30 ticks out of phase at both.
     set_config(32'h0, 255, 20, 32'h0FFF_0408);
     for (int q = 0; q < 4; q++) begin
       plan_pair(q, 42 * 160 + 30, 1'b1, a_on + 3600, 350);
       plan_pair(q, 42 * 160 + 31, 1'b1, a_on + 3600 + 30, 350);
+      plan_pixel(q, a_off + 3600, 42 * 160 + 30, 6, 1'b0);
+      plan_pixel(q, a_off + 3600 + 30, 42 * 160 + 31, 6, 1'b0);
     end
-    wait_until_tick(a_on + 3600 + 40);
+    wait_until_tick(a_off + 3600 + 40);
     drain();
     write_register(ADDR_CTRL, 32'h1);
     for (int q = 0; q < 4; q++) begin
-      plan_pixel(q, tick + 2, 42 * 160 + 30, 9, 1'b1);
-      plan_pixel(q, tick + 2, 42 * 160 + 31, 9, 1'b1);
+      plan_pixel(q, tick + 2, 42 * 160 + 30, 9, 1'b0);
+      plan_pixel(q, tick + 2, 42 * 160 + 31, 9, 1'b0);
     end
     ticks(10);
     drain();
@@ -1867,11 +1886,13 @@ module aff_top_tb;
     for (int i = 0; i < 4; i++) load_table(i, lamp_region[lamp[i]]);
     load_global();
     exact_mode = 1'b1;
+    // The first edge after the pause has a long interval and clears the count, and the next match only counts
+    // one, so suppression resumes from the third edge, within two periods
     for (int l = 0; l < lamp_used; l++) begin
       lamp_active[l] = 1'b1;
       lamp_total[l] = 0;
       lamp_hits[l] = 0;
-      lamp_count_from[l] = tick + lamp_period[l];
+      lamp_count_from[l] = tick + 2 * lamp_period[l];
     end
     noise = NOISE_SAFE;
     for (int step = 0; step < 18; step++) begin
@@ -2622,7 +2643,7 @@ module aff_top_tb;
     int group;
     bit kept_valid [4][8];
     bit kept_polarity [4][8];
-    int kept_count [4][8];
+    logic [3:0] kept_count [4][8];
     int kept_time [4][8];
     power_on();
     expect_register(ADDR_ID, ID_VALUE, '1, "ID");
