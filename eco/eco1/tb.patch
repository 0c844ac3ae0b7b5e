# ======================================================================
# tb.patch : testbench cases of ECO 1, resets with a stopped clock
# ======================================================================

--- a/tb/mpia_tb.sv
+++ b/tb/mpia_tb.sv
@@ -29,6 +29,10 @@
   logic        test_mode;
   logic        scan_en;
   real         core_half_ns;
+  logic        core_stop;
+  logic        core_parked;
+  logic        fe_stop;
+  logic        fe_parked;
 endinterface
 
 // ======================================================================
@@ -117,6 +121,11 @@
     transfers_in_fe_reset = 0;
     flush_end_cycle       = 0;
     core_edge_ps          = 0;
+    deferring             = 1'b0;
+    edge_logging          = 1'b0;
+    assert_ps             = -1;
+    reset_release_ps      = -1;
+    restart_ps            = -1;
     model                 = new();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -524,6 +533,12 @@
   function void sample_core();
     core_cycle++;
     core_edge_ps = now_ps();
+    if (edge_logging) begin
+      edge_times.push_back(core_edge_ps);
+      edge_ready.push_back(vif.st_ready);
+      edge_drops.push_back(vif.st_drops);
+      edge_overflow.push_back(vif.st_overflow);
+    end
     if (!vif.rst_core_n) begin
       if (monitor_armed && vif.pt_valid !== 1'b0)
         error("pt_valid is high while rst_core_n is asserted");
@@ -544,8 +559,12 @@
         else if (vif.pt_data !== last_data)
           error($sformatf("pt_data changed while pt_ready was low: %s to %s", point_text(last_data), point_text(vif.pt_data)));
       end
-      if (vif.pt_valid === 1'b1 && vif.pt_ready === 1'b1)
-        take_point(vif.pt_data);
+      if (vif.pt_valid === 1'b1 && vif.pt_ready === 1'b1) begin
+        if (deferring)
+          deferred_points.push_back(vif.pt_data);
+        else
+          take_point(vif.pt_data);
+      end
       last_valid = (vif.pt_valid === 1'b1);
       last_ready = (vif.pt_ready === 1'b1);
       last_data  = vif.pt_data;
@@ -590,7 +609,7 @@
       end
 
       // progress
-      if (vif.pt_ready === 1'b1 && vif.pt_valid !== 1'b1 && model.outstanding() > 0)
+      if (!deferring && vif.pt_ready === 1'b1 && vif.pt_valid !== 1'b1 && model.outstanding() > 0)
         quiet_cycles++;
       else
         quiet_cycles = 0;
@@ -984,6 +1003,721 @@
   endtask
 
   // ====================================================================
+  // Resets with the other domain's clock stopped
+  // ====================================================================
+  // Every record of a window is an echo of channel 0 whose bin and
+  // intensity carry its number, so the points of channel 0 tell exactly
+  // which of them the core took. Channel 0 has no echo pending when the
+  // window opens, and the points are held back until that is known.
+  localparam int PHASE_BEFORE  = 0;
+  localparam int PHASE_RESET   = 1;
+  localparam int PHASE_WAIT    = 2;
+  localparam int PHASE_AFTER   = 3;
+  localparam int WINDOW_LEAD   = 20;
+  localparam int PROBES_AFTER  = 24;
+  localparam int WINDOW_MARK   = 10;
+  localparam int TAKE_EDGES    = 4;
+  localparam int SURE_EDGES    = 10;
+
+  bit [63:0]  window_records [$];
+  longint     window_times [$];
+  bit         deferring;
+  bit [63:0]  deferred_points [$];
+  bit         edge_logging;
+  longint     edge_times [$];
+  logic       edge_ready [$];
+  logic [7:0] edge_drops [$];
+  logic       edge_overflow [$];
+  longint     assert_ps;
+  longint     reset_release_ps;
+  longint     restart_ps;
+  longint     first_edge_ps;
+
+  function bit [63:0] window_record(int number);
+    bit [63:0] record;
+    record        = echo_record(0, number % 512);
+    record[47:40] = {4'(WINDOW_MARK), 4'(number / 512)};
+    return record;
+  endfunction
+
+  // The window record that gave a point, or -1
+  function int window_number(bit [63:0] data);
+    if (data[63:62] != 2'd0 || data[47:44] != 4'(WINDOW_MARK))
+      return -1;
+    return int'({data[43:40], data[61:53]});
+  endfunction
+
+  function void clear_window();
+    window_records.delete();
+    window_times.delete();
+    deferred_points.delete();
+    edge_times.delete();
+    edge_ready.delete();
+    edge_drops.delete();
+    edge_overflow.delete();
+    assert_ps        = -1;
+    reset_release_ps = -1;
+    restart_ps       = -1;
+    first_edge_ps    = -1;
+  endfunction
+
+  function int window_phase(int number);
+    longint offered_ps;
+    offered_ps = window_times[number];
+    if (assert_ps < 0 || offered_ps < assert_ps)
+      return PHASE_BEFORE;
+    if (reset_release_ps < 0 || offered_ps < reset_release_ps)
+      return PHASE_RESET;
+    if (first_edge_ps < 0 || offered_ps < first_edge_ps)
+      return PHASE_WAIT;
+    return PHASE_AFTER;
+  endfunction
+
+  // Rising clk_fe edges from the first one after first_edge_ps, counted from 1
+  function int fe_edge_number(int number);
+    int count;
+    count = 0;
+    for (int n = 0; n <= number; n++)
+      if (window_times[n] > first_edge_ps)
+        count++;
+    return count;
+  endfunction
+
+  function string window_text(int number);
+    string phase_names [4];
+    phase_names = '{"before the assertion", "during the reset", "while the write side waited", "after the restart"};
+    return $sformatf("record %0d (offered at %0.3f ns, %s%s)", number, real'(window_times[number]) / 1000.0,
+                     phase_names[window_phase(number)],
+                     (window_phase(number) == PHASE_AFTER) ? $sformatf(", clk_fe edge %0d", fe_edge_number(number)) : "");
+  endfunction
+
+  // Logged clk_core edges: the index of the first one after time_ps, and
+  // the number of them in (from_ps, to_ps]
+  function int edge_after(longint time_ps);
+    foreach (edge_times[i])
+      if (edge_times[i] > time_ps)
+        return i;
+    return edge_times.size();
+  endfunction
+
+  function int edges_between(longint from_ps, longint to_ps);
+    int count;
+    count = 0;
+    foreach (edge_times[i])
+      if (edge_times[i] > from_ps && edge_times[i] <= to_ps)
+        count++;
+    return count;
+  endfunction
+
+  // The write side starts at the clk_fe edge before that of the first
+  // record written, and st_ready rises at the third rising clk_core edge
+  // after the start. Records are offered in every clk_fe cycle of a window.
+  function int ready_rise_index(string name, int first);
+    if (first < 0)
+      return -1;
+    if (first < 1 || window_times[first] - window_times[first - 1] != window_times[1] - window_times[0]) begin
+      error($sformatf("%s: setup: no record was offered at the clk_fe edge before the first one written", name));
+      return -1;
+    end
+    return edge_after(window_times[first - 1]) + 2;
+  endfunction
+
+  // Each log entry is sampled at its edge, so it holds the value left by
+  // the edge before it.
+  function logic ready_after(int index);
+    return (index + 1 < edge_ready.size()) ? edge_ready[index + 1] : 1'bx;
+  endfunction
+
+  function logic [7:0] drops_after(int index);
+    return (index + 1 < edge_drops.size()) ? edge_drops[index + 1] : 8'hxx;
+  endfunction
+
+  function logic overflow_after(int index);
+    return (index + 1 < edge_overflow.size()) ? edge_overflow[index + 1] : 1'bx;
+  endfunction
+
+  function logic [77:0] core_outputs();
+    return {vif.pt_valid, vif.st_ready, vif.st_overflow, vif.st_drops, vif.st_flush, vif.st_early, vif.st_unresolved, vif.pt_data};
+  endfunction
+
+  task offer_window(bit [63:0] record, bit classified);
+    @(negedge vif.clk_fe);
+    vif.fe_valid  = 1'b1;
+    vif.fe_record = record;
+    @(posedge vif.clk_fe);
+    window_records.push_back(record);
+    window_times.push_back(now_ps());
+    if (classified)
+      classify(record);
+    #1;
+    vif.fe_valid = 1'b0;
+  endtask
+
+  task traffic_off_channel0(int count);
+    int c;
+    for (int n = 0; n < count; n++) begin
+      if (below(100) < 20) begin
+        offer(emission_record(below(4)));
+      end else begin
+        c = 1 + below(3);
+        offer(echo_record(c, pick_bin(c, BINS_SWEEP)));
+      end
+    end
+  endtask
+
+  // The marker may wait behind other records, so st_flush must first rise
+  task wait_marker_flush(string where);
+    int waited;
+    for (waited = 0; vif.st_flush !== 1'b1 && waited < 2000; waited++)
+      @(negedge vif.clk_core);
+    if (vif.st_flush !== 1'b1)
+      error($sformatf("%s: the marker was never taken", where));
+    for (waited = 0; vif.st_flush === 1'b1 && waited < 4000; waited++)
+      @(negedge vif.clk_core);
+    if (vif.st_flush === 1'b1)
+      error($sformatf("%s: the flush of the marker did not end", where));
+    for (waited = 0; vif.pt_valid === 1'b1 && waited < 400; waited++)
+      @(negedge vif.clk_core);
+    wait_core(20);
+  endtask
+
+  // The points of channel 0 must come from the oldest records offered
+  // before the assertion, in order, and then from every record from the
+  // first one written after the release. The model then gets exactly those
+  // records, so that release_deferred can check every held point.
+  function void resolve_window(string name, int taken_least, int taken_most, int first_least, int first_most,
+                               bit before_kept, bit gap_visible, bit gap_first, output int first);
+    int numbers [$];
+    int taken;
+    int first_edge;
+    int last;
+    int foreign;
+    int stale;
+    int repeated;
+    int unordered;
+    int missing;
+    int excess;
+    bit seen [int];
+    int number;
+
+    foreach (deferred_points[i]) begin
+      if (deferred_points[i][63:62] != 2'd0)
+        continue;
+      number = window_number(deferred_points[i]);
+      if (number < 0 || number >= window_records.size() || window_records[number][63:62] != 2'b01) begin
+        foreign++;
+        if (foreign <= 3)
+          error($sformatf("%s: a point of channel 0 from no record of the window: %s", name, point_text(deferred_points[i])));
+        continue;
+      end
+      numbers.push_back(number);
+    end
+
+    // oldest records from before the assertion, in order
+    taken = 0;
+    while (taken < numbers.size() && numbers[taken] == taken && window_phase(taken) == PHASE_BEFORE)
+      taken++;
+
+    // the first record written after the release
+    first = -1;
+    for (int i = taken; i < numbers.size() && first < 0; i++)
+      if (window_phase(numbers[i]) == PHASE_AFTER)
+        first = numbers[i];
+
+    last = -1;
+    for (int i = 0; i < numbers.size(); i++) begin
+      number = numbers[i];
+      if (i < taken) begin
+        seen[number] = 1'b1;
+        last         = number;
+        continue;
+      end
+      if (window_phase(number) != PHASE_AFTER || number < first) begin
+        stale++;
+        if (stale <= 3)
+          error($sformatf("%s: a point of %s, which the core must not take", name, window_text(number)));
+      end else if (seen.exists(number)) begin
+        repeated++;
+        if (repeated <= 3)
+          error($sformatf("%s: a second point of %s", name, window_text(number)));
+      end else if (number < last) begin
+        unordered++;
+        if (unordered <= 3)
+          error($sformatf("%s: the point of %s came after that of record %0d", name, window_text(number), last));
+      end
+      seen[number] = 1'b1;
+      if (number > last)
+        last = number;
+    end
+    if (first >= 0)
+      for (int n = first; n < window_records.size(); n++)
+        if (window_records[n][63:62] == 2'b01 && !seen.exists(n))
+          missing++;
+
+    first_edge = (first >= 0) ? fe_edge_number(first) : -1;
+    $display("%s: %0d records from before the assertion gave points (%0d to %0d allowed), the first record written after the release was offered at clk_fe edge %0d (%0d to %0d allowed)",
+             name, taken, taken_least, taken_most, first_edge, first_least, first_most);
+    $display("%s: %0d points of channel 0, %0d of no window record, %0d of records the core must not take, %0d repeated, %0d out of order, %0d records written after the release without a point",
+             name, numbers.size() + foreign, foreign, stale, repeated, unordered, missing);
+
+    excess = (taken > taken_most) ? taken - taken_most : 0;
+    if (foreign > 3 || stale > 3 || repeated > 3 || unordered > 3 || excess > 0)
+      error($sformatf("%s: %0d wrong points of channel 0 in all, %0d of them from records before the assertion that the core could not take",
+                      name, foreign + stale + repeated + unordered + excess, excess));
+    if (taken > taken_most)
+      error($sformatf("%s: %0d records from before the assertion gave points, the core could take at most %0d", name, taken, taken_most));
+    if (taken < taken_least)
+      error($sformatf("%s: only %0d records from before the assertion gave points, the core had taken at least %0d before clk_core stopped",
+                      name, taken, taken_least));
+    if (first < 0)
+      error($sformatf("%s: no record offered after the restart gave a point", name));
+    else if (first_edge < first_least || first_edge > first_most)
+      error($sformatf("%s: the first record written after the release is %s, not one offered at clk_fe edge %0d to %0d",
+                      name, window_text(first), first_least, first_most));
+    if (missing > 0)
+      error($sformatf("%s: %0d records written after the release gave no point", name, missing));
+
+    // The gap voids every emission, so the first echo written after the
+    // release cannot be resolved.
+    if (gap_visible && first >= 0)
+      foreach (deferred_points[i])
+        if (window_number(deferred_points[i]) == first && deferred_points[i][52] !== 1'b1)
+          error($sformatf("%s: the first record written after the release carries no gap, its echo was resolved: %s",
+                          name, point_text(deferred_points[i])));
+
+    // the model gets what the core took
+    if (before_kept)
+      for (int n = 0; n < taken; n++)
+        apply_record(window_records[n], (n == 0) && gap_first);
+    if (first >= 0)
+      for (int n = first; n < window_records.size(); n++)
+        apply_record(window_records[n], n == first);
+    records_accepted += taken + ((first >= 0) ? window_records.size() - first : 0);
+    records_ignored  += window_records.size() - taken - ((first >= 0) ? window_records.size() - first : 0);
+  endfunction
+
+  function void release_deferred();
+    deferring = 1'b0;
+    while (deferred_points.size() > 0)
+      take_point(deferred_points.pop_front());
+  endfunction
+
+  // A clean core, some drops counted, then full-rate traffic that leaves
+  // channel 0 with no echo pending
+  task stopped_prologue(bit drops, bit stalled);
+    int c;
+    assert_core_reset();
+    idle(10);
+    release_resets(1'b1, 1'b0);
+    wait_for_ready();
+    emissions(16);
+    traffic(400, 15, 3, BINS_SWEEP, 100);
+
+    if (drops) begin
+      stall_until_full();
+      traffic(CROSSING_DEPTH + 6, 15, 0, BINS_UNIFORM, 100);
+      idle(10);
+      if (drops_expected != 6)
+        error($sformatf("setup: %0d records dropped in the stall, not 6", drops_expected));
+      release_held();
+      expect_drops("stall ahead of the window");
+      ready_mode = READY_HIGH;
+      idle(20);
+      drain();
+    end
+
+    marker();
+    wait_marker_flush("setup");
+    traffic_off_channel0(300);
+
+    // pt_ready low until the output FIFO is full of points of channels 1 to 3
+    if (stalled) begin
+      drain();
+      ready_mode = READY_LOW;
+      wait_core(4);
+      hold_at_points = model.points_made + OUTPUT_DEPTH;
+      while (!holding) begin
+        c = 1 + below(3);
+        offer(echo_record(c, pick_bin(c, BINS_UNIFORM)));
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------
+  // rst_fe_n with clk_core stopped
+  // --------------------------------------------------------------------
+  // clk_core stops WINDOW_LEAD records into the window, or once 12 records
+  // are dropped with stalled set, or at the first falling edge after the
+  // assertion with stop_after set. rst_fe_n is asserted stop_lead clk_fe
+  // cycles after the stop for pulse_cycles cycles (0 gives 2.5 ns), and
+  // clk_core restarts wait_cycles after the release, at restart_ns after a
+  // falling clk_fe edge. A record is offered in every clk_fe cycle.
+  task fe_reset_core_stopped(string name, bit stalled, bit stop_after, int stop_lead, int pulse_cycles,
+                             int wait_cycles, real restart_ns);
+    bit [63:0]   record;
+    int          number;
+    int          stop_number;
+    int          assert_number;
+    int          release_number;
+    int          restart_number;
+    int          after_count;
+    bit          done;
+    bit          parked_seen;
+    bit          parked_changed;
+    logic [77:0] parked;
+    logic        parked_ready;
+    logic        parked_overflow;
+    logic [7:0]  parked_drops;
+    int          drops_open;
+    int          drops_most;
+    int          before_count;
+    bit          gap_first;
+    int          restart_index;
+    int          limit_index;
+    longint      cut_ps;
+    int          taken_most;
+    int          taken_least;
+    int          first;
+    int          rise_index;
+    int          actual_rise;
+
+    $display("%s: rst_fe_n with clk_core stopped", name);
+    stopped_prologue(!stalled, stalled);
+
+    clear_window();
+    if (model.pending_count(0) != 0 || model.expected[0].size() != 0)
+      error("setup: channel 0 has echoes pending or points owed when the window opens");
+    if (vif.st_ready !== 1'b1)
+      error("setup: st_ready is low when the window opens");
+    gap_first      = gap_pending;
+    drops_open     = drops_expected;
+    stop_number    = stalled ? CROSSING_DEPTH + 12 : WINDOW_LEAD;
+    assert_number  = stop_after ? stop_number : stop_number + stop_lead;
+    release_number = assert_number + pulse_cycles;
+    restart_number = release_number + wait_cycles;
+    deferring      = 1'b1;
+    edge_logging   = 1'b1;
+    parked_seen    = 1'b0;
+    parked_changed = 1'b0;
+    after_count    = 0;
+    done           = 1'b0;
+
+    // Window
+    for (number = 0; !done; number++) begin
+      record = (after_count == PROBES_AFTER) ? marker_record() : window_record(number);
+      @(negedge vif.clk_fe);
+      vif.fe_valid  = 1'b1;
+      vif.fe_record = record;
+      #1;
+
+      if (!stop_after && number == stop_number)
+        vif.core_stop = 1'b1;
+
+      // With stop_after, rst_fe_n falls while clk_core is low, so exactly
+      // one rising clk_core edge follows before the clock stops.
+      if (number == assert_number) begin
+        if (stop_after) begin
+          if (vif.clk_core === 1'b1)
+            @(negedge vif.clk_core);
+          #0.1;
+        end else if (vif.core_parked !== 1'b1) begin
+          error("setup: clk_core still runs at the assertion of rst_fe_n");
+        end
+        vif.rst_fe_n = 1'b0;
+        assert_ps    = now_ps();
+        if (stop_after)
+          vif.core_stop = 1'b1;
+        accepting      = 1'b0;
+        gap_pending    = 1'b1;
+        drops_expected = 0;
+        status_grace   = 20;
+        if (pulse_cycles == 0) begin
+          #2.5;
+          vif.rst_fe_n     = 1'b1;
+          reset_release_ps = now_ps();
+        end
+      end else if (number == release_number) begin
+        vif.rst_fe_n     = 1'b1;
+        reset_release_ps = now_ps();
+      end
+
+      if (number == restart_number) begin
+        if (vif.core_parked !== 1'b1)
+          error("setup: clk_core is not stopped before the restart");
+        #(restart_ns - 1.0);
+        if (stalled) begin
+          ready_mode   = READY_HIGH;
+          vif.pt_ready = 1'b1;
+        end
+        vif.core_stop = 1'b0;
+        restart_ps    = now_ps();
+      end
+
+      // outputs on clk_core hold while it is stopped
+      if (vif.core_parked === 1'b1 && restart_ps < 0) begin
+        if (!parked_seen) begin
+          parked_seen     = 1'b1;
+          parked          = core_outputs();
+          parked_ready    = vif.st_ready;
+          parked_overflow = vif.st_overflow;
+          parked_drops    = vif.st_drops;
+          if ($isunknown(parked))
+            error($sformatf("%s: an output on clk_core is unknown while clk_core is stopped", name));
+        end else if (core_outputs() !== parked && !parked_changed) begin
+          parked_changed = 1'b1;
+          error($sformatf("%s: outputs on clk_core changed while clk_core was stopped (%h to %h)", name, parked, core_outputs()));
+        end
+      end
+
+      @(posedge vif.clk_fe);
+      window_records.push_back(record);
+      window_times.push_back(now_ps());
+      if (stalled && assert_ps < 0 && number >= CROSSING_DEPTH)
+        drops_expected++;
+      if (restart_ps >= 0 && first_edge_ps < 0 && edge_after(restart_ps) < edge_times.size())
+        first_edge_ps = edge_times[edge_after(restart_ps)];
+      if (first_edge_ps >= 0 && window_times[number] > first_edge_ps)
+        after_count++;
+      if (record[63:62] == 2'b10)
+        done = 1'b1;
+      #1;
+      vif.fe_valid = 1'b0;
+    end
+    discard_held();
+    wait_marker_flush($sformatf("%s, the marker after the restart", name));
+
+    // Which records the core could take. A record's pointer needs three
+    // clk_core edges to cross and the pop comes at the fourth. Takes end at
+    // the second edge after the restart, or at the third after the
+    // assertion when clk_core was running then.
+    restart_index = edge_after(restart_ps);
+    limit_index   = stop_after ? edge_after(assert_ps) + 2 : restart_index + 1;
+    if (restart_index < 1 || restart_index + 8 > edge_times.size() || limit_index >= edge_times.size()) begin
+      error($sformatf("%s: the clk_core edges logged do not cover the stop and the restart", name));
+      edge_logging = 1'b0;
+      release_deferred();
+      return;
+    end
+    cut_ps       = (assert_ps < edge_times[restart_index - 1]) ? assert_ps : edge_times[restart_index - 1];
+    taken_most   = 0;
+    taken_least  = 0;
+    before_count = 0;
+    for (int n = 0; n < window_records.size() && window_phase(n) == PHASE_BEFORE; n++) begin
+      before_count++;
+      if (edges_between(window_times[n], edge_times[limit_index]) >= TAKE_EDGES)
+        taken_most++;
+      if (!stalled && edges_between(window_times[n], cut_ps) >= SURE_EDGES)
+        taken_least++;
+    end
+
+    // With pt_ready low the core took nothing before the stop, so only the
+    // two edges after the restart can take records.
+    if (stalled && taken_most > 2)
+      taken_most = 2;
+
+    // Drops counted before the reset, at most. The records ahead of the
+    // window and those surely taken have left the crossing FIFO before
+    // the stop, so a drop needs 64 other records in it.
+    drops_most = drops_open;
+    if (before_count - taken_least > CROSSING_DEPTH)
+      drops_most += before_count - taken_least - CROSSING_DEPTH;
+    if (drops_most > 255)
+      drops_most = 255;
+    $display("%s: clk_core stopped at %0.3f ns, rst_fe_n from %0.3f to %0.3f ns, clk_core restarted with a rising edge at %0.3f ns",
+             name, real'(edge_times[restart_index - 1]) / 1000.0, real'(assert_ps) / 1000.0, real'(reset_release_ps) / 1000.0,
+             real'(edge_times[restart_index]) / 1000.0);
+
+    resolve_window(name, taken_least, taken_most, stop_after ? 1 : 9, 11, 1'b1, 1'b1, gap_first, first);
+
+    // Status after the restart. Only the outcome with clk_core stopped at
+    // the assertion has its edges given.
+    $display("%s: st_ready, st_drops and st_overflow %b %0d %b with clk_core stopped (at most %0d drops counted before the reset), then %b %0d %b, %b %0d %b, %b %0d %b, %b %0d %b after rising edges 1 to 4",
+             name, parked_ready, parked_drops, parked_overflow, drops_most,
+             ready_after(restart_index), drops_after(restart_index), overflow_after(restart_index),
+             ready_after(restart_index + 1), drops_after(restart_index + 1), overflow_after(restart_index + 1),
+             ready_after(restart_index + 2), drops_after(restart_index + 2), overflow_after(restart_index + 2),
+             ready_after(restart_index + 3), drops_after(restart_index + 3), overflow_after(restart_index + 3));
+    if (parked_ready !== 1'b1)
+      error($sformatf("%s: setup: st_ready was not high when clk_core stopped", name));
+    if (!stop_after) begin
+      for (int k = 0; k < 3; k++) begin
+        if (ready_after(restart_index + k - 1) !== parked_ready)
+          error($sformatf("%s: st_ready changed at rising clk_core edge %0d after the restart, not at the third", name, k));
+        if (drops_after(restart_index + k - 1) < parked_drops || drops_after(restart_index + k - 1) > 8'(drops_most))
+          error($sformatf("%s: st_drops read %0d after rising clk_core edge %0d after the restart, not from %0d (when clk_core stopped) to %0d (counted before the reset)",
+                          name, drops_after(restart_index + k - 1), k, parked_drops, drops_most));
+      end
+      for (int k = 0; k < 4; k++)
+        if (overflow_after(restart_index + k - 1) !== parked_overflow)
+          error($sformatf("%s: st_overflow changed at rising clk_core edge %0d after the restart, not at the fourth", name, k));
+    end
+    if (ready_after(restart_index + 2) !== 1'b0)
+      error($sformatf("%s: st_ready is %b after the third rising clk_core edge after the restart, not low", name, ready_after(restart_index + 2)));
+    if (drops_after(restart_index + 2) !== 8'd0)
+      error($sformatf("%s: st_drops reads %0d after the third rising clk_core edge after the restart, not 0", name, drops_after(restart_index + 2)));
+    if (overflow_after(restart_index + 3) !== 1'b0)
+      error($sformatf("%s: st_overflow is %b after the fourth rising clk_core edge after the restart, not low", name, overflow_after(restart_index + 3)));
+    for (int i = restart_index + 3; i + 1 < edge_drops.size(); i++)
+      if (edge_drops[i + 1] !== 8'd0 || edge_overflow[i + 1] !== 1'b0) begin
+        error($sformatf("%s: st_drops %0d, st_overflow %b at %0.3f ns with no record dropped since the reset",
+                        name, edge_drops[i + 1], edge_overflow[i + 1], real'(edge_times[i]) / 1000.0));
+        break;
+      end
+
+    // st_ready rise
+    rise_index = ready_rise_index(name, first);
+    if (rise_index >= 0) begin
+      actual_rise = -1;
+      for (int i = restart_index + 2; i + 1 < edge_ready.size() && actual_rise < 0; i++)
+        if (ready_after(i) === 1'b1)
+          actual_rise = i;
+      $display("%s: st_ready rose at rising clk_core edge %0d after the write side started, %0d after the clk_fe edge of the first record written",
+               name, actual_rise - rise_index + 3, actual_rise - edge_after(window_times[first]) + 1);
+      if (actual_rise < 0)
+        error($sformatf("%s: st_ready did not rise after the first record was written", name));
+      else if (actual_rise != rise_index)
+        error($sformatf("%s: st_ready rose at rising clk_core edge %0d after the write side started (%0d after the clk_fe edge of the first record written), not at the third",
+                        name, actual_rise - rise_index + 3, actual_rise - edge_after(window_times[first]) + 1));
+    end
+    release_deferred();
+
+    edge_logging = 1'b0;
+    accepting    = 1'b1;
+    check_ready  = 1'b1;
+    gap_pending  = 1'b0;
+    drain();
+    expect_drops(name);
+  endtask
+
+  // --------------------------------------------------------------------
+  // rst_core_n with clk_fe stopped
+  // --------------------------------------------------------------------
+  // clk_fe stops after the last record, rst_core_n is pulsed for pulse_ns
+  // and clk_fe restarts park_cycles clk_core cycles after the release.
+  // With stalled set the output FIFO and the crossing FIFO are full at the
+  // assertion.
+  task core_reset_fe_stopped(string name, bit stalled, real pulse_ns, int park_cycles);
+    int        number;
+    int        after_count;
+    bit        done;
+    int        assert_index;
+    int        release_index;
+    int        first;
+    int        clear_index;
+    int        handshake_index;
+    int        rise_index;
+    int        actual_rise;
+
+    $display("%s: rst_core_n with clk_fe stopped", name);
+    assert_core_reset();
+    idle(10);
+    release_resets(1'b1, 1'b0);
+    wait_for_ready();
+    emissions(16);
+    traffic(400, 15, 3, BINS_SWEEP, 100);
+    clear_window();
+    if (stalled) begin
+      stall_until_full();
+      for (int n = 0; n < CROSSING_DEPTH + 10; n++)
+        offer_window(window_record(n), 1'b1);
+      if (drops_expected != 10)
+        error($sformatf("setup: %0d records dropped ahead of the reset, not 10", drops_expected));
+    end else begin
+      for (int n = 0; n < WINDOW_LEAD; n++)
+        offer_window(window_record(n), 1'b1);
+    end
+    edge_logging = 1'b1;
+    vif.fe_stop  = 1'b1;
+    wait (vif.fe_parked === 1'b1);
+    if (stalled) begin
+      wait_core(8);
+      if (vif.pt_valid !== 1'b1)
+        error("setup: pt_valid is low with the output FIFO full");
+    end
+
+    // Reset; pt_valid falls with it
+    assert_core_reset();
+    assert_ps  = now_ps();
+    deferring  = 1'b1;
+    ready_mode = READY_HIGH;
+    #0.5;
+    if (vif.pt_valid !== 1'b0)
+      error($sformatf("%s: pt_valid is %b 0.5 ns after the assertion of rst_core_n", name, vif.pt_valid));
+    #(pulse_ns - 0.5);
+    vif.rst_core_n   = 1'b1;
+    release_cycle    = core_cycle;
+    watch_ready_rise = 1'b1;
+    reset_release_ps = now_ps();
+    wait_core(park_cycles);
+
+    // clk_fe restarts with a record offered at its first rising edge. The
+    // restart is 1.7 ns after a rising clk_core edge, so that the first
+    // clk_fe edge is 1 ns clear of the next clk_core edge.
+    #1.7;
+    number        = window_records.size();
+    vif.fe_valid  = 1'b1;
+    vif.fe_record = window_record(number);
+    vif.fe_stop   = 1'b0;
+    restart_ps    = now_ps();
+    first_edge_ps = restart_ps;
+    after_count   = 0;
+    done          = 1'b0;
+    while (!done) begin
+      @(posedge vif.clk_fe);
+      window_records.push_back(vif.fe_record);
+      window_times.push_back(now_ps());
+      after_count++;
+      done = (vif.fe_record[63:62] == 2'b10);
+      #1;
+      vif.fe_valid = 1'b0;
+      if (!done) begin
+        @(negedge vif.clk_fe);
+        number++;
+        vif.fe_valid  = 1'b1;
+        vif.fe_record = (after_count == PROBES_AFTER) ? marker_record() : window_record(number);
+      end
+    end
+    wait_marker_flush($sformatf("%s, the marker after the restart", name));
+
+    resolve_window(name, 0, 0, 12, 13, 1'b0, 1'b0, 1'b0, first);
+
+    // st_ready stays low from the assertion until the clear is done and the
+    // write side has run the handshake, whichever is later
+    assert_index    = edge_after(assert_ps);
+    release_index   = edge_after(reset_release_ps);
+    clear_index     = release_index + 514;
+    handshake_index = ready_rise_index(name, first);
+    if (handshake_index >= 0) begin
+      rise_index  = (clear_index > handshake_index) ? clear_index : handshake_index;
+      actual_rise = -1;
+      for (int i = assert_index; i + 1 < edge_ready.size() && actual_rise < 0; i++)
+        if (ready_after(i) !== 1'b0)
+          actual_rise = i;
+      $display("%s: st_ready rose at rising clk_core edge %0d after the release, %0d after the write side started and %0d after the clk_fe edge of the first record written",
+               name, actual_rise - release_index + 1, actual_rise - handshake_index + 3, actual_rise - edge_after(window_times[first]) + 1);
+      if (actual_rise < 0)
+        error($sformatf("%s: st_ready did not rise after the first record was written", name));
+      else if (actual_rise != rise_index || ready_after(actual_rise) !== 1'b1)
+        error($sformatf("%s: st_ready rose at rising clk_core edge %0d after the release (%0d after the write side started), not at edge %0d (515 after the release or 3 after the write side started, whichever is later)",
+                        name, actual_rise - release_index + 1, actual_rise - handshake_index + 3, rise_index - release_index + 1));
+    end
+    for (int i = release_index; i + 1 < edge_drops.size(); i++)
+      if (edge_drops[i + 1] !== 8'd0 || edge_overflow[i + 1] !== 1'b0) begin
+        error($sformatf("%s: st_drops %0d, st_overflow %b at %0.3f ns with no record dropped since the reset",
+                        name, edge_drops[i + 1], edge_overflow[i + 1], real'(edge_times[i]) / 1000.0));
+        break;
+      end
+    release_deferred();
+
+    edge_logging = 1'b0;
+    accepting    = 1'b1;
+    check_ready  = 1'b1;
+    gap_pending  = 1'b0;
+    drain();
+    expect_drops(name);
+  endtask
+
+  // ====================================================================
   // Traffic
   // ====================================================================
   task emissions(int rounds);
@@ -1155,7 +1889,8 @@
   endtask
 
   // --------------------------------------------------------------------
-  // reset_core: rst_core_n alone in mid-traffic, and a short pulse
+  // reset_core: rst_core_n alone in mid-traffic, a short pulse, and with
+  // clk_fe stopped
   // --------------------------------------------------------------------
   task run_reset_core();
     make_scene(random32());
@@ -1214,10 +1949,17 @@
 
     // Releases in function and in test mode
     test_mode_releases();
+
+    // rst_core_n with clk_fe stopped. test_mode falls under reset, as
+    // between the releases above.
+    assert_core_reset();
+    vif.test_mode = 1'b0;
+    core_reset_fe_stopped_cases();
   endtask
 
   // --------------------------------------------------------------------
-  // reset_fe: rst_fe_n alone in mid-traffic, under a stall, and a pulse
+  // reset_fe: rst_fe_n alone in mid-traffic, under a stall, a pulse, and
+  // with clk_core stopped
   // --------------------------------------------------------------------
   task run_reset_fe();
     make_scene(random32());
@@ -1294,6 +2036,9 @@
     idle(900);
     emissions(4);
     traffic(300, 15, 3, BINS_SWEEP, 100);
+
+    // rst_fe_n with clk_core stopped
+    fe_reset_core_stopped_cases();
   endtask
 
   // --------------------------------------------------------------------
@@ -1730,6 +2475,57 @@
     traffic(200, 15, 3, BINS_UNIFORM, 50);
   endtask
 
+  // --------------------------------------------------------------------
+  // reset_fe_core_stopped: rst_fe_n while clk_core is stopped
+  // --------------------------------------------------------------------
+  task run_reset_fe_core_stopped();
+    make_scene(random32());
+    power_up();
+    fe_reset_core_stopped_cases();
+  endtask
+
+  // Also run at the end of reset_fe. +case=NAME runs one case alone.
+  task fe_reset_core_stopped_cases();
+    string part;
+    if (!$value$plusargs("case=%s", part))
+      part = "all";
+    if (part == "all" || part == "short")
+      fe_reset_core_stopped("short pulse", 1'b0, 1'b0, 80, 0, 30, 1.0);
+    if (part == "all" || part == "long")
+      fe_reset_core_stopped("long pulse", 1'b0, 1'b0, 80, 40, 20, 2.2);
+    if (part == "all" || part == "late")
+      fe_reset_core_stopped("late restart", 1'b0, 1'b0, 80, 10, 300, 3.4);
+    if (part == "all" || part == "after")
+      fe_reset_core_stopped("stopped after the assertion", 1'b0, 1'b1, 0, 20, 20, 4.4);
+    if (part == "all" || part == "stalled")
+      fe_reset_core_stopped("pt_ready low", 1'b1, 1'b0, 20, 5, 30, 1.6);
+    traffic(300, 15, 3, BINS_SWEEP, 100);
+    marker();
+  endtask
+
+  // --------------------------------------------------------------------
+  // reset_core_fe_stopped: rst_core_n while clk_fe is stopped
+  // --------------------------------------------------------------------
+  task run_reset_core_fe_stopped();
+    make_scene(random32());
+    power_up();
+    core_reset_fe_stopped_cases();
+  endtask
+
+  // Also run at the end of reset_core. +case=NAME runs one case alone.
+  task core_reset_fe_stopped_cases();
+    string part;
+    if (!$value$plusargs("case=%s", part))
+      part = "all";
+    if (part == "all" || part == "short")
+      core_reset_fe_stopped("short pulse", 1'b0, 2.5, 700);
+    if (part == "all" || part == "full")
+      core_reset_fe_stopped("full crossing FIFO", 1'b1, 300.0, 13);
+    emissions(16);
+    traffic(300, 15, 3, BINS_SWEEP, 100);
+    marker();
+  endtask
+
   // ====================================================================
   // Run control
   // ====================================================================
@@ -1781,6 +2577,8 @@
       "early":      run_early();
       "config":     run_config();
       "random":     run_random();
+      "reset_fe_core_stopped": run_reset_fe_core_stopped();
+      "reset_core_fe_stopped": run_reset_core_fe_stopped();
       default:      error($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
@@ -1830,18 +2628,40 @@
   mpia_bench bench;
 
   // clocks
+  // A stop request takes effect at the next falling edge, so a stopped
+  // clock is always low and restarts with a full low half.
   initial begin
     bus.clk_core = 1'b0;
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 7.692;
     bus.core_half_ns = core_period_ns / 2.0;
+    bus.core_stop    = 1'b0;
+    bus.core_parked  = 1'b0;
     #1.3;
-    forever #(bus.core_half_ns) bus.clk_core = ~bus.clk_core;
+    forever begin
+      #(bus.core_half_ns) bus.clk_core = 1'b1;
+      #(bus.core_half_ns) bus.clk_core = 1'b0;
+      if (bus.core_stop === 1'b1) begin
+        bus.core_parked = 1'b1;
+        wait (bus.core_stop !== 1'b1);
+        bus.core_parked = 1'b0;
+      end
+    end
   end
 
   initial begin
-    bus.clk_fe = 1'b0;
-    forever #(FE_PERIOD_NS / 2.0) bus.clk_fe = ~bus.clk_fe;
+    bus.clk_fe    = 1'b0;
+    bus.fe_stop   = 1'b0;
+    bus.fe_parked = 1'b0;
+    forever begin
+      #(FE_PERIOD_NS / 2.0) bus.clk_fe = 1'b1;
+      #(FE_PERIOD_NS / 2.0) bus.clk_fe = 1'b0;
+      if (bus.fe_stop === 1'b1) begin
+        bus.fe_parked = 1'b1;
+        wait (bus.fe_stop !== 1'b1);
+        bus.fe_parked = 1'b0;
+      end
+    end
   end
 
   // monitor and pt_ready
