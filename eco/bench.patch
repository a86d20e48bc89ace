--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -353,10 +353,11 @@
       end
     endfunction
 
-    // Lookup of one block, with the block's own history and return-stack pointer
+    // Lookup of one block, with the block's own history and return-stack
+    // pointer. With l2_off (CONTROL.l2_disable) an L1 miss is an L2 miss.
     function prediction_t lookup(logic [LINE_W-1:0] line, logic [SLOT_W-1:0] start_slot,
                                  logic [HIST_W-1:0] history, logic [RAS_PTR_W-1:0] ras_ptr,
-                                 int epoch_generation);
+                                 int epoch_generation, bit l2_off = 1'b0);
       prediction_t result;
       btb_entry_t entry [4];
       logic [3:0] match;
@@ -384,6 +385,8 @@
       end
       if (match != 4'd0) begin
         result.source = SRC_L1;
+      end else if (l2_off) begin
+        result.source = SRC_MISS;
       end else begin
         l2_match = '0;
         for (int w = 0; w < 8; w++) begin
@@ -496,9 +499,10 @@
     endfunction
 
     // Blocks dropped at a redirect may have looked up lines that miss in the
-    // L1 and hit in the L2, and refilled L1 ways that no port shows
-    function void hidden_lookups();
-      for (int w = 0; w < 8; w++) begin
+    // L1 and hit in the L2, and refilled L1 ways that no port shows. With the
+    // L2 lookup switched off for the whole epoch they refilled nothing.
+    function void hidden_lookups(bit l2_off = 1'b0);
+      for (int w = 0; w < 8 && !l2_off; w++) begin
         for (int s = 0; s < L2_SETS; s++) begin
           btb_entry_t candidate;
           logic [21:0] line;
@@ -625,7 +629,7 @@
 
     function void write_register(logic [5:0] address, logic [7:0] data);
       case (address)
-        6'h00: control = data & 8'h03;
+        6'h00: control = data & 8'h07;
         6'h01: runahead = data & 8'h1f;
         6'h02: l2_credits = data & 8'h0f;
         default: ;
--- a/tb/bpu_program.sv
+++ b/tb/bpu_program.sv
@@ -299,6 +299,23 @@
     end
   endfunction
 
+  // Lines that each have a partner 256 lines on, in the same L1 set but
+  // another L2 set, whose branch sits in the same L1 way. With slot 0 the
+  // lines have no branch of their own and run as a loop closed in slot 15 of
+  // line 15, else each ends in a jump in that slot to the parking line.
+  function automatic void add_partnered(bpu_program image, logic [LINE_W-1:0] first, int lines,
+                                        logic [LINE_W-1:0] park, int slot = 0);
+    if (slot == 0) begin
+      image.add(address(first + 42'd15, 15), BR_JUMP, address(first, 0));
+    end
+    for (int i = 0; i < lines; i++) begin
+      if (slot != 0) begin
+        image.add(address(first + 42'(i), slot), BR_JUMP, address(park, 0));
+      end
+      image.add(address(first + 42'(256 + i), slot), BR_JUMP, address(park, 1));
+    end
+  endfunction
+
   // A line that jumps to itself
   function automatic void add_park(bpu_program image, logic [LINE_W-1:0] line);
     image.add(address(line, 9), BR_JUMP, address(line, 0));
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -1,3 +1,8 @@
+// Lookup reads seen at the L2 macros' pins, for the bench
+package fakeram_256x128_monitor;
+  int lookup_reads;
+endpackage
+
 // Simulation model of the 256x128 macro: plain write, read before write.
 // The kit's own model ORs a write into the row, which breaks every rewrite.
 module fakeram_256x128 (
@@ -22,4 +27,17 @@
     end
   end
 
+  // A read that the next cycle does not write back at its address is a
+  // lookup read, not the first half of a read-modify-write
+  logic       read_last = 1'b0;
+  logic [7:0] read_address;
+
+  always @(posedge clk) begin
+    if (read_last && !(ce_in === 1'b1 && we_in === 1'b1 && addr_in === read_address)) begin
+      fakeram_256x128_monitor::lookup_reads++;
+    end
+    read_last <= ce_in === 1'b1 && we_in === 1'b0;
+    read_address <= addr_in;
+  end
+
 endmodule
--- a/tb/trumpeter_bpu_tb.sv
+++ b/tb/trumpeter_bpu_tb.sv
@@ -26,6 +26,11 @@
   localparam int FLOOD_LINES = 24;
   localparam int L2P_OFFSET = 'h48010;
   localparam int FILTER_OFFSET = 'h22000;
+  localparam int SWITCH_OFFSET = 'h680d0;
+  localparam int SWITCH_LINES = 15;
+  localparam int SWITCH_LEAD = 6;
+  localparam int TRAINED_OFFSET = 'h6c090;
+  localparam int TRAINED_LINES = 64;
 
   // Run options
   string test_name;
@@ -172,6 +177,12 @@
   int config_bound;
   int predict_off_seen;
   int predict_on_seen;
+  int l2_off_seen = -1000;
+  int l2_on_seen = 0;
+  int lookup_reads_last;
+  int lookup_reads_on;
+  int lookup_checked_cycles;
+  int lookup_checked_misses;
 
   function automatic config_t default_config();
     config_t value;
@@ -179,6 +190,7 @@
     value.prefetch = 1'b1;
     value.runahead = 5'd8;
     value.l2_credits = 4'd4;
+    value.l2_disable = 1'b0;
     return value;
   endfunction
 
@@ -188,6 +200,7 @@
     value.prefetch = registers.control[1];
     value.runahead = registers.runahead[4:0];
     value.l2_credits = registers.l2_credits[3:0];
+    value.l2_disable = registers.control[2];
     return value;
   endfunction
 
@@ -240,6 +253,20 @@
     return (on && off) ? 2 : on ? 1 : 0;
   endfunction
 
+  // 0: every value the core may hold has the L2 lookup on, 1: every one has
+  // it off, 2: either
+  function automatic int switch_state();
+    bit on;
+    bit off;
+    on = !cfg_now.l2_disable;
+    off = cfg_now.l2_disable;
+    foreach (cfg_past[i]) begin
+      on |= !cfg_past[i].l2_disable;
+      off |= cfg_past[i].l2_disable;
+    end
+    return (on && off) ? 2 : off ? 1 : 0;
+  endfunction
+
   function automatic int runahead_of(config_t value);
     return (value.runahead == 5'd0) ? 1 : int'(value.runahead);
   endfunction
@@ -842,6 +869,43 @@
     -> core_tick;
   end
 
+  // Lookup reads at the L2 macros, which the macro model counts: none may
+  // come once every copy of CONTROL.l2_disable that a lookup in flight can
+  // have taken is set. A lookup waits at most one cycle for its grant, and a
+  // core reset drops the write of a read-modify-write, so a few cycles after
+  // each change and each reset are left out.
+  localparam int LOOKUP_DRAIN = 8;
+
+  function automatic void lookup_read_check();
+    int reads;
+    reads = fakeram_256x128_monitor::lookup_reads - lookup_reads_last;
+    lookup_reads_last = fakeram_256x128_monitor::lookup_reads;
+    if (switch_state() == 0) begin
+      lookup_reads_on += reads;
+    end
+    if (switch_state() == 1 && cycle - l2_on_seen > LOOKUP_DRAIN && cycle - reset_end_cycle > LOOKUP_DRAIN) begin
+      lookup_checked_cycles++;
+      if (pend_q && pend_q_entry.miss) begin
+        lookup_checked_misses++;
+      end
+      if (reads != 0) begin
+        fail($sformatf("%0d L2 macro reads outside a read-modify-write with CONTROL.l2_disable set", reads));
+      end
+    end
+  endfunction
+
+  // The count must move with the switch clear, so that the check is seen to
+  // work in every run
+  task automatic lookup_read_summary();
+    if (lookup_reads_on == 0) begin
+      fail("the L2 macro model counted no lookup read with CONTROL.l2_disable clear");
+    end
+    if (lookup_checked_cycles > 0) begin
+      summary("l2_macro_reads", $sformatf("%0d cycles with the switch set and %0d miss entries gave no lookup read at the L2 macros, against %0d macro reads with it clear",
+                                          lookup_checked_cycles, lookup_checked_misses, lookup_reads_on));
+    end
+  endtask
+
   function automatic void commit_core();
     int predict;
     predict = predict_state();
@@ -851,6 +915,13 @@
     if (predict != 0) begin
       predict_on_seen = cycle;
     end
+    if (switch_state() != 0) begin
+      l2_off_seen = cycle;
+    end
+    if (switch_state() != 1) begin
+      l2_on_seen = cycle;
+    end
+    lookup_read_check();
     if (pend_probe) begin
       probe_transfer(pend_probe_line);
       probe_taken_last = 1'b1;
@@ -994,13 +1065,32 @@
     end
   endfunction
 
+  // Setting of CONTROL.l2_disable for the lookups of an epoch: 0 on, 1 off,
+  // 2 either. Lookups start no earlier than the end of initialization.
+  function automatic int switch_of_epoch(int count);
+    int start;
+    start = redirect_cycle[count % 64] - 1;
+    if (start < reset_end_cycle + INIT_CYCLES - 8) begin
+      start = reset_end_cycle + INIT_CYCLES - 8;
+    end
+    if (l2_off_seen >= start && l2_on_seen >= start) begin
+      return 2;
+    end
+    return (l2_off_seen >= start) ? 1 : 0;
+  endfunction
+
   // Exact outcome from the model's tables, where every table it reads is known
   function automatic void check_exact(queue_entry_t entry, int count, bit old);
     prediction_t expected;
     int predict;
+    int switch;
     bit off_during;
     bit on_during;
     expected_target_valid = 1'b0;
+    switch = switch_of_epoch(count);
+    if (entry.source == SRC_L2 && switch == 1) begin
+      fail($sformatf("line %h found in the L2 with CONTROL.l2_disable set for its whole epoch", entry.line));
+    end
     // An entry may wait in the queue long after it was written, so it is
     // judged by every setting of CONTROL.predict since its epoch began
     off_during = predict_off_seen >= redirect_cycle[count % 64] - 1;
@@ -1018,7 +1108,7 @@
     if (predict == 2 || entry.source == SRC_NONE) begin
       if (predict == 1 && entry.source == SRC_NONE && !entry.refill) begin
         expected = tables.lookup(entry.line, entry.start_slot, entry.history, entry.ras_ptr,
-                                 redirect_generation[count % 64]);
+                                 redirect_generation[count % 64], switch != 0);
         if (expected.tables_known && expected.source != SRC_MISS) begin
           fail($sformatf("source 3 for line %h, which the model finds with source %0d", entry.line,
                          expected.source));
@@ -1027,7 +1117,12 @@
       return;
     end
     expected = tables.lookup(entry.line, entry.start_slot, entry.history, entry.ras_ptr,
-                             redirect_generation[count % 64]);
+                             redirect_generation[count % 64], switch == 1);
+    // The lookup took one setting from start to end, and its source tells which
+    if (switch == 2 && entry.source == SRC_MISS && expected.source == SRC_L2) begin
+      expected = tables.lookup(entry.line, entry.start_slot, entry.history, entry.ras_ptr,
+                               redirect_generation[count % 64], 1'b1);
+    end
     if (!expected.tables_known) begin
       exact_skipped++;
       return;
@@ -1261,7 +1356,7 @@
       hidden = 1'b0;
     end
     if (hidden) begin
-      tables.hidden_lookups();
+      tables.hidden_lookups(switch_of_epoch(redirect_count) == 1);
     end
     redirect_count++;
     redirects_total++;
@@ -2079,24 +2174,32 @@
       image.add(at_line(FILTER_OFFSET + 2 * k), BR_JUMP, at_line(FILTER_OFFSET + 2 * ((k + 31) % 32)));
     end
     add_deep_calls(image, window_line(DEEP_OFFSET), window_line(DEEP_OFFSET + 16), 20);
+    add_partnered(image, window_line(SWITCH_OFFSET), SWITCH_LINES, window_line(PARK_OFFSET));
+    add_partnered(image, window_line(TRAINED_OFFSET), TRAINED_LINES, window_line(PARK_OFFSET), 5);
   endfunction
 
   // Both resets at their minimum length from the start, in any state. They
   // fall just after time zero, so that the synchronizers see an edge.
+  // The two releases are sequenced here rather than forked, because the
+  // simulator's split of the large initial block lost this fork's join
+  // state and the build failed.
   task automatic start_resets();
+    realtime core_end;
+    realtime ring_end;
     #(0.05);
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
-    fork
-      begin
-        #(period_ns * (CORE_RESET_MIN + 0.3));
-        rst_n = 1'b1;
-      end
-      begin
-        #(3.7 + ring_period_ns * RING_RESET_MIN + 1.0);
-        ring_rst_n = 1'b1;
-      end
-    join
+    core_end = $realtime + period_ns * (CORE_RESET_MIN + 0.3);
+    ring_end = $realtime + 3.7 + ring_period_ns * RING_RESET_MIN + 1.0;
+    wait_until((core_end < ring_end) ? core_end : ring_end);
+    if (core_end <= ring_end) begin
+      rst_n = 1'b1;
+    end else begin
+      ring_rst_n = 1'b1;
+    end
+    wait_until((core_end < ring_end) ? ring_end : core_end);
+    rst_n = 1'b1;
+    ring_rst_n = 1'b1;
   endtask
 
   task automatic wait_miss_of(logic [LINE_W-1:0] line, int limit = 600);
@@ -2571,6 +2674,7 @@
     drain(1'b1);
     status_check("reset_in_initialization", 1'b0);
     release_hold();
+    switch_resets();
     summary("resets", $sformatf("%0d core resets, %s", core_reset_count, totals()));
   endtask
 
@@ -2590,6 +2694,7 @@
     cycles(1500);
     ring_reset(RING_RESET_MIN);
     cycles(1500);
+    switch_sweep();
     summary("random_start", totals());
   endtask
 
@@ -2685,6 +2790,7 @@
       checked++;
     end
     summary("ring_reset_sweep", $sformatf("%0d ring resets across a ring write", checked));
+    init_switch_sweep();
     summary("reset_sweep", totals());
   endtask
 
@@ -2789,7 +2895,7 @@
       begin
         // reset at its point of the sweep
         control_write_origin(8'h02, origin);
-        at = origin + position * period_ns + period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0));
+        at = off_edge(origin + position * period_ns + period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0)));
         #(at - $realtime);
         if (kind != 0) begin
           pulse_on = 1'b0;
@@ -3237,6 +3343,7 @@
       fail($sformatf("L2 hit return went to %s, not after its call", entry_text(trace_entry[first + 2])));
     end
     summary("l2_return", "an L2 hit ending in a return went on after its call");
+    switch_fills();
 
     train_enable = 1'b1;
     resume_program();
@@ -3553,6 +3660,8 @@
       ring_read(unknown[i], value);
     end
     summary("registers", "reset values, writable bits and unknown addresses as specified");
+    switch_register();
+    q_ready_mode = 1;
 
     // frames owned by later blocks pass with the hop count less one
     for (int h = 1; h < 4; h++) begin
@@ -3885,6 +3994,7 @@
     if (exact_returns - earlier < 20) begin
       fail($sformatf("only %0d return targets checked exactly", exact_returns - earlier));
     end
+    train_switch_sweep();
     default_modes();
     resume_program();
     cycles(1500);
@@ -3930,6 +4040,417 @@
     summary("stress", totals());
   endtask
 
+  //------------------------------------------------------------------------
+  // L2 lookup switch: CONTROL.l2_disable changed around lookups, fills,
+  // training and resets
+
+  // Each write is sent at one ring_clk phase modulo 3, the length of a
+  // handshake round, so that every write of a sweep reaches the core at the
+  // same distance from its data byte and the sweep moves one cycle a step
+  task automatic aligned_control_write(logic [7:0] data, output realtime origin);
+    while (ring_send.size() > 0) begin
+      @(ring_tick);
+    end
+    do begin
+      @(ring_tick);
+    end while (ring_cycle % 3 != 0);
+    control_write_origin(data, origin);
+  endtask
+
+  // A time counted from a ring_clk edge can fall on a rising edge of clk, and
+  // a simulator may then order the pin's change either side of the edge. The
+  // time is moved a fifth of a period later when it is that close.
+  function automatic realtime off_edge(realtime at);
+    realtime first_rise;
+    realtime phase;
+    first_rise = period_ns - $floor(period_ns * 500.0) / 1000.0;
+    phase = (at - first_rise) - $floor((at - first_rise) / period_ns) * period_ns;
+    if (phase < 0.05 * period_ns || phase > 0.95 * period_ns) begin
+      return at + 0.2 * period_ns;
+    end
+    return at;
+  endfunction
+
+  task automatic wait_until(realtime at);
+    if (at > $realtime) begin
+      #(at - $realtime);
+    end
+  endtask
+
+  // The loop's first lines lose their L1 way 0 to training records of their
+  // partners and keep their L2 entries
+  task automatic switch_evict(int count);
+    redirect_to(at_line(PARK_OFFSET));
+    for (int i = 0; i < count; i++) begin
+      train_queue.push_back(record(at_line(SWITCH_OFFSET + 256 + i), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
+    end
+    drain();
+  endtask
+
+  // Source of the first lookup of each of the loop's first lines in the
+  // latest epoch, -1 where the epoch did not reach the line
+  function automatic void switch_sources(int count, output int sources [$], output string text);
+    sources.delete();
+    text = "";
+    for (int i = 0; i < count; i++) begin
+      int source;
+      source = -1;
+      foreach (trace_entry[k]) begin
+        if (source < 0 && trace_count[k] == redirect_count && !trace_entry[k].refill &&
+            trace_entry[k].line == window_line(SWITCH_OFFSET + i)) begin
+          source = int'(trace_entry[k].source);
+        end
+      end
+      sources.push_back(source);
+      text = {text, (source < 0) ? "-" : $sformatf("%0d", source)};
+    end
+  endfunction
+
+  // The loop's lines are filled with the setting in force, lose their L1
+  // entries and are looked up again: every one must come from the L2, or
+  // every one must be a miss entry
+  task automatic switch_observe(bit off, bit fill_first, string what);
+    int sources [$];
+    string text;
+    train_enable = 1'b0;
+    q_ready_mode = 0;
+    if (fill_first) begin
+      warm(at_line(SWITCH_OFFSET), 500);
+    end
+    switch_evict(SWITCH_LINES);
+    trace_clear();
+    trace_on = 1'b1;
+    redirect_to(at_line(SWITCH_OFFSET));
+    cycles(off ? 450 : 150);
+    trace_on = 1'b0;
+    switch_sources(SWITCH_LINES, sources, text);
+    foreach (sources[i]) begin
+      if (sources[i] != (off ? int'(SRC_MISS) : int'(SRC_L2))) begin
+        fail($sformatf("%s: sources %s for the loop's lines, expected all %0d", what, text,
+                       off ? SRC_MISS : SRC_L2));
+        break;
+      end
+    end
+    default_modes();
+  endtask
+
+  // One step of the sweep: the core's copy changes at a fixed delay after
+  // the write's data byte, and the redirect to the loop comes d cycles after
+  // that byte. The first lookups must each take one setting, in the order of
+  // the change, and the loop must go on.
+  task automatic switch_step(int d, bit stall, inout int split, inout int steps);
+    realtime origin;
+    bit from_off;
+    int sources [$];
+    string text;
+    int changes;
+    switch_evict(SWITCH_LEAD);
+    from_off = registers.control[2];
+    trace_clear();
+    trace_on = 1'b1;
+    q_ready_mode = stall ? 2 : 0;
+    aligned_control_write(from_off ? 8'h03 : 8'h07, origin);
+    wait_until(origin + d * period_ns);
+    redirect_to(at_line(SWITCH_OFFSET));
+    if (stall) begin
+      cycles(40);
+      q_ready_mode = 0;
+    end
+    cycles(160);
+    trace_on = 1'b0;
+    switch_sources(SWITCH_LEAD + 1, sources, text);
+    changes = 0;
+    for (int i = 0; i < SWITCH_LEAD; i++) begin
+      if (sources[i] != int'(SRC_L2) && sources[i] != int'(SRC_MISS)) begin
+        fail($sformatf("switch change %0d cycles after the redirect's offer: sources %s", d, text));
+        break;
+      end
+      if (i > 0 && sources[i] != sources[i - 1]) begin
+        changes++;
+      end
+    end
+    if (sources[SWITCH_LEAD] < 0) begin
+      fail($sformatf("switch change %0d cycles from the redirect: the loop stopped (sources %s)", d, text));
+    end
+    if (changes > 1 || (changes == 1 && sources[0] != (from_off ? int'(SRC_MISS) : int'(SRC_L2)))) begin
+      fail($sformatf("switch turned %s: lookups took the settings out of order (sources %s)",
+                     from_off ? "on" : "off", text));
+    end
+    if (changes == 1) begin
+      split++;
+    end
+    steps++;
+    config_settle();
+  endtask
+
+  // R18: a change of the core's copy in each cycle from a redirect through
+  // L1 misses, L2 lookups, queue writes and fill waits, both ways, with fetch
+  // ready and with fetch stopped for 40 cycles
+  task automatic switch_sweep();
+    int split;
+    int steps;
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    train_enable = 1'b0;
+    q_ready_mode = 0;
+    warm(at_line(SWITCH_OFFSET), 600);
+    for (int stall = 0; stall < 2; stall++) begin
+      split = 0;
+      steps = 0;
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int d = -16; d <= config_bound + 2; d++) begin
+          switch_step(d, stall, split, steps);
+        end
+      end
+      summary(stall ? "r18_switch_with_stall" : "r18_switch",
+              $sformatf("%0d changes swept over a redirect and six L2 lookups, %0d of them split the lookups", steps,
+                        split));
+      if (split < 8) begin
+        fail($sformatf("only %0d changes landed among the first six lookups", split));
+      end
+    end
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    default_modes();
+  endtask
+
+  // R17, and resets around a change
+  task automatic switch_resets();
+    int first;
+    int misses;
+    int refills;
+    int total;
+    realtime origin;
+    ring_write(6'h00, 8'h07);
+    config_settle();
+    core_reset(CORE_RESET_MIN);
+    trace_clear();
+    trace_on = 1'b1;
+    wait_initialized();
+    cycles(800);
+    trace_on = 1'b0;
+    first = trace_first(1);
+    misses = 0;
+    refills = 0;
+    total = 0;
+    foreach (trace_entry[i]) begin
+      misses += trace_entry[i].miss;
+      refills += trace_entry[i].refill;
+      total++;
+    end
+    if (first < 0) begin
+      fail("switch set: no entry after the start redirect");
+    end else if (entry_address(trace_entry[first]) != be_start || !trace_entry[first].miss) begin
+      fail($sformatf("switch set: first entry %s, expected a miss entry at %h", entry_text(trace_entry[first]),
+                     be_start));
+    end else if (misses < 5 || refills < 5 || total < 40) begin
+      fail($sformatf("switch set: %0d entries, %0d miss entries and %0d refills after the start redirect",
+                     total, misses, refills));
+    end
+    summary("r17_switch_start", $sformatf("switch set through a core reset: the start redirect's block missed, then %0d entries with %0d miss entries and %0d refills",
+                                          total, misses, refills));
+    switch_observe(1'b1, 1'b1, "switch set through a core reset");
+
+    // core resets across a write's crossing reload the ring's value
+    for (int k = 0; k < 3; k++) begin
+      logic [7:0] value;
+      real offset;
+      value = (k == 1) ? 8'h07 : 8'h03;
+      offset = (k == 0) ? -5.5 : (k == 1) ? 14.5 : 39.5;
+      control_write_origin(value, origin);
+      wait_until(off_edge(origin + offset * period_ns));
+      rst_n = 1'b0;
+      #(period_ns * (CORE_RESET_MIN + 0.3));
+      rst_n = 1'b1;
+      wait_initialized();
+      config_settle();
+      switch_observe(value[2], 1'b1, $sformatf("core reset %0.1f cycles from the data byte of CONTROL %h", offset,
+                                               value));
+    end
+
+    // ring resets after a change, right after a write's data byte, and
+    // before a write in the first cycle after the reset
+    ring_write(6'h00, 8'h07);
+    config_settle();
+    ring_reset(RING_RESET_MIN);
+    ring_send.delete();
+    config_settle();
+    switch_observe(1'b0, 1'b1, "ring reset after the switch was set");
+    control_write_origin(8'h07, origin);
+    wait_until(origin + 2.5 * ring_period_ns);
+    ring_rst_n = 1'b0;
+    #(ring_period_ns * RING_RESET_MIN);
+    ring_rst_n = 1'b1;
+    ring_send.delete();
+    ring_cycles(4);
+    config_settle();
+    switch_observe(1'b0, 1'b1, "ring reset just after the data byte of CONTROL 07");
+    fork
+      ring_reset(RING_RESET_MIN);
+      begin
+        ring_cycles(2);
+        ring_write(6'h00, 8'h07);
+      end
+    join
+    config_settle();
+    switch_observe(1'b1, 1'b1, "CONTROL 07 written in the first cycle after a ring reset");
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    summary("switch_resets", "core resets and ring resets around changes of the switch, setting observed after each");
+  endtask
+
+  // R19: bit 2 reads back, 0x04 sets it and 0x00 clears it, and a write with
+  // prediction on shows the setting
+  task automatic switch_register();
+    logic [7:0] value;
+    ring_write(6'h00, 8'h04);
+    ring_read(6'h00, value);
+    ring_write(6'h00, 8'h00);
+    ring_read(6'h00, value);
+    ring_write(6'h00, 8'h05);
+    config_settle();
+    switch_observe(1'b1, 1'b1, "CONTROL 05");
+    ring_write(6'h00, 8'h01);
+    config_settle();
+    switch_observe(1'b0, 1'b0, "CONTROL 01");
+    ring_write(6'h00, 8'h03);
+    ring_read(6'h00, value);
+    config_settle();
+    summary("r19_control_bit2", "CONTROL 04 and 00 read back, 05 turned the L2 lookup off and 01 on again");
+  endtask
+
+  // Fills with the switch set, found in the L2 once it is cleared
+  task automatic switch_fills();
+    ring_write(6'h00, 8'h07);
+    config_settle();
+    switch_observe(1'b1, 1'b1, "fills with the switch set");
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    switch_observe(1'b0, 1'b0, "switch cleared after fills");
+    summary("switch_fills", "15 lines filled with the switch set missed again with it set, and hit in the L2 once it was cleared");
+  endtask
+
+  // A change landed in each cycle of a training record's L2 write: one
+  // record a step, each to a line of its own, pairs sharing an L2 row. With
+  // the switch cleared and the lines' L1 entries taken by partners, every
+  // line must then hit in the L2.
+  task automatic train_switch_sweep();
+    int lines;
+    int first;
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    train_enable = 1'b0;
+    redirect_to(at_line(PARK_OFFSET));
+    q_ready_mode = 2;
+    lines = 0;
+    for (int d = -16; d <= config_bound + 2 && lines < TRAINED_LINES; d++) begin
+      realtime origin;
+      aligned_control_write(registers.control[2] ? 8'h03 : 8'h07, origin);
+      wait_until(origin + d * period_ns);
+      train_queue.push_back(record(at_line(TRAINED_OFFSET + lines, 5), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
+      while (train_queue.size() > 0) begin
+        @(core_tick);
+      end
+      config_settle();
+      lines++;
+    end
+    ring_write(6'h00, 8'h03);
+    config_settle();
+    for (int i = 0; i < lines; i++) begin
+      train_queue.push_back(record(at_line(TRAINED_OFFSET + 256 + i, 5), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
+    end
+    drain();
+    q_ready_mode = 0;
+    trace_clear();
+    trace_on = 1'b1;
+    for (int i = 0; i < lines; i++) begin
+      redirect_to(at_line(TRAINED_OFFSET + i));
+      cycles(12);
+      first = trace_first(redirect_count);
+      if (first < 0 || trace_entry[first].source != SRC_L2 || !trace_entry[first].taken ||
+          trace_entry[first].end_slot != 4'd5) begin
+        fail($sformatf("line %0d trained with a change of the switch in flight: %s", i,
+                       (first < 0) ? "no entry" : entry_text(trace_entry[first])));
+      end
+    end
+    trace_on = 1'b0;
+    default_modes();
+    summary("switch_training", $sformatf("%0d training writes with a change of the switch swept across them, all found in the L2 after",
+                                         lines));
+  endtask
+
+  // A change landed in each cycle of the initialization sweep: ten writes
+  // turn the switch off and on again, one each handshake round, and the core
+  // reset ends e cycles before the first one's data byte. An entry written to
+  // both levels before the reset must be gone after it.
+  task automatic init_switch_step(int e);
+    int target;
+    int reset_end;
+    realtime data_time;
+    logic [LINE_W-1:0] line;
+    line = window_line(TRAINED_OFFSET);
+    q_ready_mode = 2;
+    train_queue.push_back(record(address(line, 5), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
+    while (train_queue.size() > 0) begin
+      @(core_tick);
+    end
+    cycles(40);
+    @(ring_tick);
+    target = ring_cycle + 45 - ((ring_cycle + 45) % 3);
+    data_time = $realtime + (target - ring_cycle) * ring_period_ns;
+    @(core_tick);
+    reset_end = cycle + int'($floor((data_time - $realtime) / period_ns)) - e;
+    fork
+      begin
+        // pin edges fall mid-cycle, and the reset ends at the third edge
+        // after the release
+        while (cycle < reset_end - 4 - CORE_RESET_MIN) begin
+          @(core_tick);
+        end
+        #(0.4 * period_ns);
+        rst_n = 1'b0;
+        while (cycle < reset_end - 3) begin
+          @(core_tick);
+        end
+        #(0.4 * period_ns);
+        rst_n = 1'b1;
+      end
+      begin
+        while (ring_cycle != target - 3) begin
+          @(ring_tick);
+        end
+        for (int m = 0; m < 10; m++) begin
+          ring_send.push_back({2'b11, 6'h00});
+          ring_send.push_back(8'h00);
+          ring_send.push_back((m % 2 == 0) ? 8'h07 : 8'h03);
+        end
+        while (ring_send.size() > 0) begin
+          @(ring_tick);
+        end
+      end
+    join
+    wait_initialized();
+    config_settle();
+    q_ready_mode = 0;
+    trace_clear();
+    trace_on = 1'b1;
+    redirect_to(address(line, 0));
+    cycles(20);
+    trace_on = 1'b0;
+    expect_first_source(SRC_MISS, $sformatf("line written before a core reset ending %0d cycles before the switch changes",
+                                            e));
+  endtask
+
+  task automatic init_switch_sweep();
+    wait_initialized();
+    for (int e = -config_bound - 3; e <= 30; e++) begin
+      init_switch_step(e);
+    end
+    default_modes();
+    summary("init_switch_sweep", $sformatf("%0d core resets, each with the switch changed in every handshake round of its initialization sweep",
+                                           config_bound + 34));
+  endtask
+
   task automatic run_test();
     start_resets();
     case (test_name)
@@ -4068,6 +4589,7 @@
     registers.ring_reset();
 
     run_test();
+    lookup_read_summary();
 
     if (failures == 0) begin
       $display("BENCH PASS");
