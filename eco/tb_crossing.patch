--- a/tb/resolver_tb.sv
+++ b/tb/resolver_tb.sv
@@ -1630,12 +1630,286 @@
     check_core_registers();
   endtask
 
-  // Pick the run
-  initial begin
-    #0;
-    startup();
-    note($sformatf("start, seed %0d, clk period %0.3f ns", seed, clk_period));
-    case (test_name)
+  // Test that follows in the same run
+  string next_test = "";
+  int unsigned next_seed = 0;
+
+  // Last rising clk edge and the end of the last APB transfer
+  realtime clk_rise_time = 0.0;
+  realtime transfer_end_time = 0.0;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  always @(posedge pclk) begin
+    if (apb_psel && apb_penable && apb_pready === 1'b1) transfer_end_time = $realtime;
+  end
+
+  // Fraction of the clk period since its last rising edge
+  function real clk_phase();
+    return ($realtime - clk_rise_time) / clk_period;
+  endfunction
+
+  // Move clk against pclk by stretching one low half of clk. Both changes of the period fall a
+  // quarter period away from every clk edge, so the clock loop reads the longer value once.
+  task automatic shift_clk(real shift);
+    real period;
+    period = clk_period;
+    @(posedge clk);
+    #(period / 4.0);
+    clk_period = period + 2.0 * shift;
+    #(period / 2.0);
+    clk_period = period;
+  endtask
+
+  // A commit held behind an update in flight, then writes that no commit sends.
+  // Each trial writes all three registers and commits, commits again while that update is in
+  // flight, and after 0 to 3 idle pclk cycles writes PATTERN and CLEAR_DEPTH, and in half the
+  // trials CLEAR_ID, with no commit after them. In the last four trials PATTERN is also written
+  // between the two commits, so that the held update differs from the first. All other
+  // transfers follow the one before with no idle pclk cycle. clk is moved against pclk between
+  // trials, so that the held update is sent at another point of the later writes in each.
+  localparam int HELD_TRIALS = 16;
+
+  task automatic run_held_commit();
+    config_t first;
+    config_t sent;
+    config_t later;
+    logic [255:0] probe;
+    logic [255:0] word;
+    logic [31:0] depth;
+    logic [31:0] prim;
+    logic [31:0] rdata;
+    bit error;
+    bit between;
+    int gap;
+    int later_writes;
+    int in_flight;
+    int waited;
+    string flight;
+    ready_mode = 0;
+    in_flight = 0;
+
+    for (int trial = 0; trial < HELD_TRIALS; trial++) begin
+      gap = trial % 4;
+      later_writes = 2 + (trial / 4) % 2;
+      between = trial >= HELD_TRIALS - 4;
+
+      // Clear depths stay above the probe's depths
+      first.pattern = rng.next();
+      first.clear_depth = 32'hF000_0000 | rng.next();
+      first.clear_id = rng.next();
+      sent = first;
+      if (between) sent.pattern = rng.next();
+      later.pattern = (trial == 0) ? 32'hFFFF_FFFF : rng.next();
+      later.clear_depth = 32'hF000_0000 | rng.next();
+      later.clear_id = rng.next();
+
+      // Write, commit, and commit again while that update is in flight
+      apb_write(ADDR_PATTERN, first.pattern);
+      apb_write(ADDR_CLEAR_DEPTH, first.clear_depth, 4'hF, 1'b1);
+      apb_write(ADDR_CLEAR_ID, first.clear_id, 4'hF, 1'b1);
+      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1'b1);
+      if (between) apb_write(ADDR_PATTERN, sent.pattern, 4'hF, 1'b1);
+      apb_write(ADDR_COMMIT, 32'h1, 4'hF, 1'b1);
+
+      // Write again with no commit
+      repeat (gap) @(negedge pclk);
+      apb_write(ADDR_PATTERN, later.pattern, 4'hF, 1'b1);
+      apb_write(ADDR_CLEAR_DEPTH, later.clear_depth, 4'hF, 1'b1);
+      if (later_writes == 3) apb_write(ADDR_CLEAR_ID, later.clear_id, 4'hF, 1'b1);
+      apb_read(ADDR_COMMIT, rdata, error, 1'b1);
+      flight = "no update in flight after them";
+      if (rdata[0] === 1'b1) begin
+        flight = "an update still in flight after them";
+        in_flight++;
+      end
+      wait_commit_done();
+      note($sformatf("trial %0d: commits of pattern %h then %h, clear pair %h %h; %0d idle cycles, then %0d writes (pattern %h), %s",
+                     trial, first.pattern, sent.pattern, sent.clear_depth, sent.clear_id, gap, later_writes,
+                     later.pattern, flight));
+      if (model.staged !== sent) fail($sformatf("trial %0d: the model took %h, not the held commit's values", trial, model.staged));
+
+      // Hold the drain at pixel (0, 0), which only the probe covers
+      // Its depth plane gives every sample a depth of its own offsets, so the word shows the pattern.
+      depth = 32'h0100_0000 + rng.range(0, 4095);
+      prim = rng.next();
+      probe = pixel_cover(0, 0, depth, 256, 4096, prim, 1'b0);
+      ready_mode = 3;
+      push(probe);
+      push_random_tile(99, 0, 1, 31, -1, 31);
+      waited = 0;
+      while (vis_valid !== 1'b1 && waited < 5000) begin
+        @(negedge clk);
+        waited++;
+      end
+
+      // Name the pattern that resolved the tile, then check every word against the model
+      word = vis_data;
+      if (vis_valid !== 1'b1) begin
+        fail($sformatf("held commit trial %0d: no word left after the tile's last record", trial));
+      end else if (word === covered_word(probe, 0, 0, sent.pattern)) begin
+        note($sformatf("trial %0d: pixel (0, 0) shows the held commit's pattern", trial));
+      end else if (word === covered_word(probe, 0, 0, later.pattern)) begin
+        fail($sformatf("held commit trial %0d: the tile was resolved with pattern %h, written after the held commit and never committed, not %h",
+                       trial, later.pattern, sent.pattern));
+      end else if (between && word === covered_word(probe, 0, 0, first.pattern)) begin
+        fail($sformatf("held commit trial %0d: the tile was resolved with pattern %h of the first commit, not %h of the held one",
+                       trial, first.pattern, sent.pattern));
+      end else begin
+        fail($sformatf("held commit trial %0d: pixel (0, 0) drained %h, expected %h of pattern %h", trial, word,
+                       covered_word(probe, 0, 0, sent.pattern), sent.pattern));
+      end
+      ready_mode = 0;
+      wait_idle();
+      shift_clk(0.3 * clk_period);
+    end
+    note($sformatf("%0d of %0d trials made the later writes with the held update still in flight after them",
+                   in_flight, HELD_TRIALS));
+    if (in_flight == 0) fail("no trial made the later writes while the held update was in flight");
+
+    // The later writes reach the core with the next commit
+    check_register(ADDR_PATTERN);
+    check_register(ADDR_CLEAR_DEPTH);
+    commit();
+    wait_commit_done();
+    push_random_tile(100, 0);
+    wait_idle();
+    check_core_registers();
+  endtask
+
+  // Reads of the core's registers that meet rst_n.
+  // Each trial makes the register non-zero, starts a read of it on a falling pclk edge (its setup
+  // edge), and drives rst_n low on the falling clk edge delay cycles after the first falling clk
+  // edge that follows. rst_n rises 20 to 40 cycles after the read ends. Each sweep takes the
+  // delays from 0 to STATUS_DELAY_LAST for each register, and the sweeps run at STATUS_PHASES
+  // phases of pclk against clk. The phase is moved within the run by stretching one low half of
+  // clk by 1/STATUS_PHASES of its period before each sweep, because the bench's pclk keeps one
+  // period from the start. Each sweep prints one letter per delay: E for pslverr with data 0, D
+  // for the value from before the reset, A for that value from a read that ended before the
+  // reset, V for STATUS from before the reset with ready low, X for a wrong read.
+  localparam int STATUS_DELAY_LAST = 23;
+  localparam int STATUS_PHASES = 3;
+
+  task automatic status_reset_trial(logic [11:0] addr, string name, int delay, output int outcome,
+                                    output real phase);
+    logic [31:0] value_before;
+    logic [31:0] rdata;
+    bit error;
+    bit read_done;
+    bit reset_first;
+    realtime reset_time;
+    longint target;
+    int drops;
+    string when;
+
+    // Make the counters non-zero: dropped records in an open tile, and for TILE_COUNT a closed tile
+    drops = rng.range(1, 3);
+    target = accepted + drops;
+    for (int i = 0; i < drops; i++) push(oversize_record(rng, 1'b0));
+    if (addr == ADDR_TILE_COUNT) begin
+      push(tile_end_record());
+      wait_idle();
+    end else begin
+      wait_accepted(target);
+      wait_cycles(30);
+    end
+    value_before = (addr == ADDR_STATUS) ? model.status(1'b1, 1'b0) : model.apb_read(addr);
+    apb_read(addr, rdata, error);
+    if (error !== 1'b0 || rdata !== value_before || value_before == 32'h0) begin
+      fail($sformatf("%s read %h, pslverr %b, before the reset, expected %h and not 0", name, rdata, error, value_before));
+    end
+
+    // Start the read, and drive rst_n low during it
+    @(negedge pclk);
+    phase = clk_phase();
+    read_done = 1'b0;
+    fork
+      begin
+        apb_read(addr, rdata, error, 1'b1);
+        read_done = 1'b1;
+      end
+      begin
+        repeat (delay) @(negedge clk);
+        assert_core_reset();
+        reset_time = $realtime;
+        while (!read_done) @(negedge clk);
+        repeat (rng.range(20, 40)) @(negedge clk);
+        release_core_reset();
+      end
+    join
+    reset_first = reset_time < transfer_end_time;
+
+    // An error reads 0; a read without one carries the value from before the reset
+    // A STATUS answered in the cycle before the logic resets reads ready low, because tri_ready
+    // falls one cycle before the logic enters reset.
+    if (error === 1'b1 && reset_first) begin
+      outcome = 0;
+      if (rdata !== 32'h0) fail($sformatf("%s read with rst_n low %0d cycles after its setup edge ended with pslverr and read %h, not 0",
+                                          name, delay, rdata));
+    end else if (error === 1'b0 && rdata === value_before) begin
+      outcome = reset_first ? 1 : 2;
+    end else if (error === 1'b0 && reset_first && addr == ADDR_STATUS && rdata === {value_before[31:1], 1'b0}) begin
+      outcome = 3;
+    end else begin
+      outcome = 4;
+      when = reset_first ? "during the read" : "after the read";
+      fail($sformatf("%s read with rst_n low %0d cycles after its setup edge (%s) ended with pslverr %b and read %h; before the reset it read %h",
+                     name, delay, when, error, rdata, value_before));
+    end
+
+    // The core takes the registers' values after the reset, then clears the banks
+    while (tri_ready !== 1'b1) @(posedge clk);
+  endtask
+
+  task automatic run_status_reset();
+    logic [11:0] addresses[3] = '{ADDR_STATUS, ADDR_DROP_COUNT, ADDR_TILE_COUNT};
+    string names[3] = '{"STATUS", "DROP_COUNT", "TILE_COUNT"};
+    string letters = "EDAVX";
+    int counts[3][5];
+    int group[5];
+    int outcome;
+    real phase;
+    real phase_low;
+    real phase_high;
+    string line;
+    ready_mode = 0;
+    for (int r = 0; r < 3; r++) counts[r] = '{0, 0, 0, 0, 0};
+
+    for (int step = 0; step < STATUS_PHASES; step++) begin
+      if (step > 0) shift_clk(clk_period / STATUS_PHASES);
+      for (int r = 0; r < 3; r++) begin
+        group = '{0, 0, 0, 0, 0};
+        line = "";
+        phase_low = 1.0;
+        phase_high = 0.0;
+        for (int delay = 0; delay <= STATUS_DELAY_LAST; delay++) begin
+          status_reset_trial(addresses[r], names[r], delay, outcome, phase);
+          counts[r][outcome]++;
+          group[outcome]++;
+          line = {line, letters.substr(outcome, outcome)};
+          if (phase < phase_low) phase_low = phase;
+          if (phase > phase_high) phase_high = phase;
+        end
+        note($sformatf("%s, setup edge at %0.2f to %0.2f of the clk period, delays 0 to %0d: %s",
+                       names[r], phase_low, phase_high, STATUS_DELAY_LAST, line));
+
+        // Each sweep must reach from reads that met the reset to reads answered before it
+        if (group[0] == 0) fail($sformatf("%s sweep %0d: no read ended with pslverr", names[r], step));
+        if (group[1] + group[2] + group[3] == 0) fail($sformatf("%s sweep %0d: no read carried its value", names[r], step));
+      end
+    end
+
+    // Count each outcome per register
+    for (int r = 0; r < 3; r++) begin
+      note($sformatf("%s: %0d reads ended with pslverr and data 0, %0d with the value from before the reset (%0d of them with ready low), %0d wrong",
+                     names[r], counts[r][0], counts[r][1] + counts[r][2] + counts[r][3], counts[r][3], counts[r][4]));
+    end
+    check_core_registers();
+  endtask
+
+  // Run one test by its name
+  task automatic run_test(string name);
+    case (name)
       "random": run_random();
       "hazards": run_hazards();
       "contract": run_contract();
@@ -1646,8 +1920,26 @@
       "workload": run_workload();
       "idle_update": run_idle_update();
       "equal_depths": run_equal_depths();
-      default: fail($sformatf("unknown test %s", test_name));
+      "held_commit": run_held_commit();
+      "status_reset": run_status_reset();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // Pick the run
+  // A second test may follow the first in one run (+next_test, with its seed from +next_seed),
+  // which keeps the sign-off bench within its limit of twelve runs.
+  initial begin
+    #0;
+    startup();
+    note($sformatf("start, seed %0d, clk period %0.3f ns", seed, clk_period));
+    run_test(test_name);
+    if ($value$plusargs("next_test=%s", next_test)) begin
+      if ($value$plusargs("next_seed=%d", next_seed)) rng = new(next_seed);
+      test_name = next_test;
+      note($sformatf("start, seed %0d", next_seed));
+      run_test(test_name);
+    end
     finish_run();
   end
 
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -20,6 +20,8 @@
   "+test=workload +seed=9"
   "+test=idle_update +seed=10"
   "+test=equal_depths +seed=12"
+  "+test=held_commit +seed=13"
+  "+test=status_reset +seed=14"
 )
 period_ns=${PERIOD_NS:-1.0}
 
