// ======================================================================
// mpia_tb.sv : self-checking top-level testbench of baldachin
// ======================================================================

timeunit 1ns;
timeprecision 1ps;

import mpia_model_pkg::*;

// ======================================================================
// Port signals, shared by the bench class and the design
// ======================================================================
interface mpia_bench_if;
  logic        clk_core;
  logic        clk_fe;
  logic        rst_core_n;
  logic        rst_fe_n;
  logic        fe_valid;
  logic [63:0] fe_record;
  logic        pt_valid;
  logic [63:0] pt_data;
  logic        pt_ready;
  logic        st_ready;
  logic        st_overflow;
  logic [7:0]  st_drops;
  logic        st_flush;
  logic        st_early;
  logic        st_unresolved;
  logic        test_mode;
  logic        scan_en;
  real         core_half_ns;
  logic        core_stop;
  logic        core_parked;
  logic        fe_stop;
  logic        fe_parked;
endinterface

// ======================================================================
// Stimulus, checks and runs
// ======================================================================
// The bench is a class because the simulator inlines every task of a
// module into its caller, which made the runs many megabytes of C++.
class mpia_bench;

  localparam int CROSSING_DEPTH = 64;
  localparam int OUTPUT_DEPTH   = 16;
  localparam int CLEAR_CYCLES   = 512;
  localparam int FLUSH_CYCLES   = 77;
  localparam int STALL_LIMIT    = 3000;
  localparam int ERROR_LIMIT    = 40;

  localparam int BINS_SWEEP   = 0;
  localparam int BINS_UNIFORM = 1;
  localparam int BINS_EVEN    = 2;
  localparam int BINS_BANK0   = 3;

  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  virtual mpia_bench_if vif;

  // ====================================================================
  // Run settings
  // ====================================================================
  string     test_name;
  int        seed;
  real       core_period_ns;
  int        errors;
  bit        run_over;
  bit        tracing;

  mpia_model model;
  mpia_model shadows [$];
  string     shadow_names [$];
  int        shadow_differences [$];

  function new(virtual mpia_bench_if bus, real period_ns);
    vif                   = bus;
    core_period_ns        = period_ns;
    errors                = 0;
    run_over              = 1'b0;
    accepting             = 1'b0;
    check_ready           = 1'b0;
    gap_pending           = 1'b0;
    holding               = 1'b0;
    hold_at_points        = -1;
    drops_expected        = 0;
    records_accepted      = 0;
    records_ignored       = 0;
    channel_limit         = 4;
    ready_mode            = READY_HIGH;
    ready_duty            = 100;
    monitor_armed         = 1'b0;
    core_cycle            = 0;
    last_valid            = 1'b0;
    last_ready            = 1'b0;
    last_data             = '0;
    quiet_cycles          = 0;
    transferred           = 0;
    unresolved_sent       = 0;
    early_sent            = 0;
    early_pulses          = 0;
    unresolved_pulses     = 0;
    flush_rises           = 0;
    flush_high_cycles     = 0;
    flush_points_sent     = 0;
    flush_last            = 1'b0;
    flush_length          = 0;
    flush_longest         = 0;
    overflow_reported     = 1'b0;
    status_grace          = 0;
    ready_low_seen        = 1'b0;
    watch_ready_rise      = 1'b0;
    release_cycle         = 0;
    ready_rise_cycles     = 0;
    measuring             = 1'b0;
    measure_count         = 0;
    measure_first         = 0;
    measure_last          = 0;
    transfers_in_fe_reset = 0;
    flush_end_cycle       = 0;
    core_edge_ps          = 0;
    deferring             = 1'b0;
    edge_logging          = 1'b0;
    assert_ps             = -1;
    reset_release_ps      = -1;
    restart_ps            = -1;
    model                 = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    tracing = $test$plusargs("trace");
    stimulus_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    ready_state    = 32'h85EB_CA6B ^ 32'(seed);
  endfunction

  // ====================================================================
  // Reporting
  // ====================================================================
  function void error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  function longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function string point_text(bit [63:0] data);
    return $sformatf("ch %0d bin %0d unres %0d zone %0d int %0d conf %0d range %0d",
                     data[63:62], data[61:53], data[52], data[51:48], data[47:40], data[39:32], data[31:0]);
  endfunction

  // ====================================================================
  // Random numbers of the bench's own, independent of the simulator
  // ====================================================================
  bit [31:0] stimulus_state;
  bit [31:0] ready_state;

  function bit [31:0] next_random(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function bit [31:0] random32();
    return next_random(stimulus_state);
  endfunction

  function int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // ====================================================================
  // Model and shadows
  // ====================================================================
  // A shadow is the model with one deliberate fault. A directed run must
  // give it other points than the model, or the run could not catch it.
  function void add_shadow(string name, int fault);
    mpia_model shadow;
    shadow = new();
    case (fault)
      0: shadow.fault_no_scrub         = 1'b1;
      1: shadow.fault_tag_read         = 1'b1;
      2: shadow.fault_config_late      = 1'b1;
      3: shadow.fault_bin_wrap         = 1'b1;
      4: shadow.fault_invalid_previous = 1'b1;
      default: ;
    endcase
    shadow.keep_log = 1'b1;
    model.keep_log  = 1'b1;
    shadows.push_back(shadow);
    shadow_names.push_back(name);
    shadow_differences.push_back(0);
  endfunction

  function void apply_record(bit [63:0] record, bit gap);
    void'(model.apply(record, gap));
    if (tracing)
      $display("%0.3f ns: record %0d %h gap %b", $realtime, model.records - 1, record, gap);
    foreach (shadows[s]) begin
      void'(shadows[s].apply(record, gap));
      for (int n = 0; n < model.log.size() && n < shadows[s].log.size(); n++)
        if (model.log[n].data != shadows[s].log[n].data)
          shadow_differences[s]++;
      shadows[s].log.delete();
    end
    model.log.delete();
  endfunction

  function void reset_models();
    model.reset();
    foreach (shadows[s])
      shadows[s].reset();
  endfunction

  // ====================================================================
  // Stimulus: a scene of ranges and the emissions of each channel
  // ====================================================================
  bit [31:0] emission_times [4][16];
  int        emissions_sent [4];
  int        scene [4][512];
  int        sweep_bin [4];
  int        even_bank;
  int        bank_word;
  int        spurious_percent;
  int        channel_limit;

  function void make_scene(bit [31:0] first_time);
    for (int c = 0; c < 4; c++) begin
      int start;
      int slope;
      int edge_bin;
      int step;
      start    = between(6000, 14000) + 2500 * c;
      slope    = between(-12, 12);
      edge_bin = between(40, 470);
      step     = between(-3000, 3000);
      for (int b = 0; b < 512; b++) begin
        scene[c][b] = start + slope * b + ((b >= edge_bin) ? step : 0);
        if (scene[c][b] < 3000)
          scene[c][b] = 3000 + b;
      end
      for (int k = 0; k < 16; k++)
        emission_times[c][k] = first_time + 32'(c * 977);
      emissions_sent[c] = 0;
      sweep_bin[c]      = between(0, 511);
    end
    even_bank        = 0;
    bank_word        = 0;
    spurious_percent = 4;
  endfunction

  function bit [63:0] emission_record(int c);
    bit [31:0] junk;
    bit [31:0] emission_time;
    junk          = random32();
    emission_time = emission_times[c][0] + 32'(between(3600, 4700));
    for (int k = 15; k > 0; k--)
      emission_times[c][k] = emission_times[c][k - 1];
    emission_times[c][0] = emission_time;
    emissions_sent[c]++;
    return {2'b00, 2'(c), junk[27:0], emission_time};
  endfunction

  // The echo of the emission k places back, k chosen so that the echo
  // arrives after the channel's latest emission
  function bit [31:0] echo_time_for(int c, int range);
    int        zone;
    int        known;
    bit [31:0] age;
    zone  = 0;
    known = (emissions_sent[c] < 16) ? emissions_sent[c] : 16;
    for (int k = 1; k < known; k++) begin
      age = emission_times[c][0] - emission_times[c][k];
      if (age <= 32'(range))
        zone = k;
    end
    return emission_times[c][zone] + 32'(range);
  endfunction

  function bit [63:0] echo_record_at(int c, int bin, bit [31:0] echo_time);
    bit [31:0] junk;
    junk = random32();
    return {2'b01, 2'(c), 9'(bin), junk[2:0], junk[15:8], junk[23:16], echo_time};
  endfunction

  function bit [63:0] echo_record(int c, int bin);
    bit [31:0] echo_time;
    if (emissions_sent[c] == 0 || below(100) < spurious_percent)
      echo_time = emission_times[c][0] + 32'(between(100, 40000));
    else
      echo_time = echo_time_for(c, scene[c][bin] + between(-6, 6));
    return echo_record_at(c, bin, echo_time);
  endfunction

  function bit [63:0] marker_record();
    bit [31:0] junk;
    junk = random32();
    return {2'b10, junk[29:0], random32()};
  endfunction

  function bit [63:0] config_record(int address, bit [15:0] value);
    bit [31:0] junk;
    junk = random32();
    return {2'b11, junk[1:0], 4'(address), junk[31:2], junk[9:0], value};
  endfunction

  // Addresses 5 to 15 name no register, so the record changes nothing.
  function bit [63:0] idle_config_record();
    return config_record(between(5, 15), 16'(random32()));
  endfunction

  function bit [63:0] random_config_record();
    int        pick;
    bit [15:0] junk;
    pick = below(100);
    junk = 16'(random32());
    if (pick < 10)
      return config_record(0, {junk[15:4], 4'(between(0, 3))});
    if (pick < 30)
      return config_record(1, junk);
    if (pick < 50)
      return config_record(2, junk);
    if (pick < 70)
      return config_record(3, junk);
    if (pick < 90)
      return config_record(4, {junk[15:8], 8'(between(0, 80))});
    return idle_config_record();
  endfunction

  function int pick_bin(int c, int mode);
    int bin;
    case (mode)
      BINS_SWEEP: begin
        sweep_bin[c] = (sweep_bin[c] + between(0, 3)) % 512;
        bin          = sweep_bin[c];
      end
      BINS_EVEN: begin
        even_bank = (even_bank + 1) % 4;
        bin       = 4 * below(128) + even_bank;
      end
      BINS_BANK0: begin
        bin = 4 * ((bank_word / 4) % 128);
      end
      default: bin = below(512);
    endcase
    return bin;
  endfunction

  // ====================================================================
  // Front end: one clk_fe cycle per call
  // ====================================================================
  // A record is applied to the model when it is written into the crossing
  // FIFO. While holding, written records are kept back instead: they are
  // in the crossing FIFO, where rst_fe_n loses them, and past 64 of them
  // a record is dropped.
  bit        accepting;
  bit        check_ready;
  bit        gap_pending;
  bit        holding;
  int        hold_at_points;
  bit [63:0] held_records [$];
  bit        held_gaps [$];
  int        drops_expected;
  int        records_accepted;
  int        records_ignored;
  int        marker_flush_mark [int];

  function void classify(bit [63:0] record);
    if (!accepting) begin
      records_ignored++;
      return;
    end
    if (holding && held_records.size() >= CROSSING_DEPTH) begin
      drops_expected++;
      gap_pending = 1'b1;
      return;
    end
    if (check_ready && vif.st_ready !== 1'b1)
      error("a record was offered to a running block with st_ready low");
    if (record[63:62] == 2'b10)
      marker_flush_mark[model.records + held_records.size()] = flush_high_cycles;
    if (holding) begin
      held_records.push_back(record);
      held_gaps.push_back(gap_pending);
    end else begin
      apply_record(record, gap_pending);
    end
    gap_pending = 1'b0;
    records_accepted++;
    if (hold_at_points >= 0 && !holding && model.points_made >= hold_at_points)
      holding = 1'b1;
  endfunction

  // fe_valid is high for one rising edge only, so no record is taken
  // twice while the bench waits on the core side.
  task fe_step(bit valid, bit [63:0] record);
    @(negedge vif.clk_fe);
    vif.fe_valid  = valid;
    vif.fe_record = valid ? record : {random32(), random32()};
    @(posedge vif.clk_fe);
    if (valid)
      classify(record);
    #1;
    vif.fe_valid = 1'b0;
  endtask

  task offer(bit [63:0] record);
    fe_step(1'b1, record);
  endtask

  task idle(int cycles);
    repeat (cycles)
      fe_step(1'b0, '0);
  endtask

  function void release_held();
    while (held_records.size() > 0)
      apply_record(held_records.pop_front(), held_gaps.pop_front());
    holding        = 1'b0;
    hold_at_points = -1;
  endfunction

  function void discard_held();
    held_records.delete();
    held_gaps.delete();
    holding        = 1'b0;
    hold_at_points = -1;
  endfunction

  // ====================================================================
  // Point side and status monitor, once per clk_core cycle
  // ====================================================================
  int          ready_mode;
  int          ready_duty;
  bit          monitor_armed;
  int          core_cycle;
  bit          last_valid;
  bit          last_ready;
  logic [63:0] last_data;
  int          quiet_cycles;
  int          transferred;
  int          unresolved_sent;
  int          early_sent;
  int          early_pulses;
  int          unresolved_pulses;
  int          flush_rises;
  int          flush_high_cycles;
  int          flush_points_sent;
  bit          flush_last;
  int          flush_length;
  int          flush_longest;
  bit          overflow_reported;
  int          status_grace;
  bit          ready_low_seen;
  bit          watch_ready_rise;
  int          release_cycle;
  int          ready_rise_cycles;
  bit          measuring;
  int          measure_count;
  int          measure_first;
  int          measure_last;
  int          transfers_in_fe_reset;
  int          flush_end_cycle;
  longint      core_edge_ps;

  // at the falling clk_core edge
  function void drive_ready();
    case (ready_mode)
      READY_LOW:  vif.pt_ready = 1'b0;
      READY_HIGH: vif.pt_ready = 1'b1;
      default:    vif.pt_ready = (next_random(ready_state) % 100) < 32'(ready_duty);
    endcase
  endfunction

  function void take_point(bit [63:0] data);
    int     c;
    point_t point;
    c = int'(data[63:62]);
    if (model.expected[c].size() == 0) begin
      error($sformatf("point with no echo to match: %s", point_text(data)));
      return;
    end
    point = model.expected[c].pop_front();
    if (point.data !== data)
      error($sformatf("point of the echo in record %0d (%s decision at record %0d)\n    expected %s\n    got      %s",
                      point.echo_record, point.kind.name(), point.decision_record, point_text(point.data), point_text(data)));
    if (point.kind == KIND_FLUSH) begin
      flush_points_sent++;
      if (marker_flush_mark.exists(point.decision_record) && flush_high_cycles <= marker_flush_mark[point.decision_record])
        error($sformatf("flush point of the marker in record %0d sent before st_flush was high", point.decision_record));
    end
    if (point.kind == KIND_EARLY)
      early_sent++;
    if (data[52])
      unresolved_sent++;
    transferred++;
    if (!vif.rst_fe_n)
      transfers_in_fe_reset++;
    if (measuring) begin
      measure_count++;
      if (measure_count == 1)
        measure_first = core_cycle;
      if (measure_count == 128) begin
        measure_last = core_cycle;
        measuring    = 1'b0;
      end
    end
  endfunction

  function string owed_text();
    string text;
    text = "";
    for (int c = 0; c < 4; c++)
      if (model.expected[c].size() > 0)
        text = {text, $sformatf("\n    %s (echo in record %0d, %s decision at record %0d)", point_text(model.expected[c][0].data),
                                model.expected[c][0].echo_record, model.expected[c][0].kind.name(), model.expected[c][0].decision_record)};
    return text;
  endfunction

  // at the rising clk_core edge, before the design's registers change
  function void sample_core();
    core_cycle++;
    core_edge_ps = now_ps();
    if (edge_logging) begin
      edge_times.push_back(core_edge_ps);
      edge_ready.push_back(vif.st_ready);
      edge_drops.push_back(vif.st_drops);
      edge_overflow.push_back(vif.st_overflow);
    end
    if (!vif.rst_core_n) begin
      if (monitor_armed && vif.pt_valid !== 1'b0)
        error("pt_valid is high while rst_core_n is asserted");
      if (monitor_armed && vif.st_ready !== 1'b0)
        error("st_ready is high while rst_core_n is asserted");
      last_valid   = 1'b0;
      quiet_cycles = 0;
    end else if (monitor_armed) begin
      if ($isunknown({vif.pt_valid, vif.st_ready, vif.st_overflow, vif.st_drops, vif.st_flush, vif.st_early, vif.st_unresolved}))
        error("a status output or pt_valid is unknown");
      if (vif.pt_valid === 1'b1 && $isunknown(vif.pt_data))
        error("pt_data is unknown while pt_valid is high");

      // handshake
      if (last_valid && !last_ready) begin
        if (vif.pt_valid !== 1'b1)
          error("pt_valid fell while pt_ready was low");
        else if (vif.pt_data !== last_data)
          error($sformatf("pt_data changed while pt_ready was low: %s to %s", point_text(last_data), point_text(vif.pt_data)));
      end
      if (vif.pt_valid === 1'b1 && vif.pt_ready === 1'b1) begin
        if (deferring)
          deferred_points.push_back(vif.pt_data);
        else
          take_point(vif.pt_data);
      end
      last_valid = (vif.pt_valid === 1'b1);
      last_ready = (vif.pt_ready === 1'b1);
      last_data  = vif.pt_data;

      // status pulses
      if (vif.st_early === 1'b1)
        early_pulses++;
      if (vif.st_unresolved === 1'b1)
        unresolved_pulses++;
      if (vif.st_flush === 1'b1) begin
        flush_high_cycles++;
        if (!flush_last) begin
          flush_rises++;
          flush_length = 0;
        end
        flush_length++;
        if (flush_length > flush_longest)
          flush_longest = flush_length;
      end
      if (flush_last && vif.st_flush !== 1'b1) begin
        flush_end_cycle = core_cycle;
        if (tracing)
          $display("%0.3f ns: flush of %0d cycles", $realtime, flush_length);
      end
      flush_last = (vif.st_flush === 1'b1);
      if (vif.st_ready !== 1'b1)
        ready_low_seen = 1'b1;
      if (watch_ready_rise && vif.st_ready === 1'b1) begin
        watch_ready_rise  = 1'b0;
        ready_rise_cycles = core_cycle - release_cycle;
        if (ready_rise_cycles < CLEAR_CYCLES)
          error($sformatf("st_ready rose %0d cycles after the release of rst_core_n, before the %0d-cycle clear",
                          ready_rise_cycles, CLEAR_CYCLES));
      end
      if (status_grace > 0)
        status_grace--;
      else if (drops_expected == 0 && (vif.st_overflow !== 1'b0 || vif.st_drops !== 8'd0)) begin
        if (!overflow_reported)
          error($sformatf("st_overflow %b, st_drops %0d with no record dropped (%0d records taken, last flush %0d cycles)",
                          vif.st_overflow, vif.st_drops, records_accepted, flush_length));
        overflow_reported = 1'b1;
      end

      // progress
      if (!deferring && vif.pt_ready === 1'b1 && vif.pt_valid !== 1'b1 && model.outstanding() > 0)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (quiet_cycles == STALL_LIMIT)
        error($sformatf("no point for %0d cycles with pt_ready high and %0d points owed, first %s",
                        STALL_LIMIT, model.outstanding(), owed_text()));
    end
    if (errors > ERROR_LIMIT && !run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL: more than %0d errors", ERROR_LIMIT);
      $finish;
    end
  endfunction

  // Counts of one reset epoch of the core against the model. After a
  // reset in mid-traffic only bounds hold, because records in flight and
  // points in the output FIFO are lost.
  function void check_epoch(bit cut);
    if (!cut) begin
      if (early_pulses != model.early_made)
        error($sformatf("st_early pulsed %0d times for %0d early decisions", early_pulses, model.early_made));
      if (unresolved_pulses != unresolved_sent)
        error($sformatf("st_unresolved pulsed %0d times for %0d unresolved points sent", unresolved_pulses, unresolved_sent));
      if (model.markers_done > 0 && flush_rises == 0)
        error("st_flush never rose although markers were flushed");
      if (flush_high_cycles < model.flush_points)
        error($sformatf("st_flush was high %0d cycles for %0d flush decisions", flush_high_cycles, model.flush_points));
    end else begin
      if (early_pulses < early_sent || early_pulses > model.early_made)
        error($sformatf("st_early pulsed %0d times, outside %0d to %0d", early_pulses, early_sent, model.early_made));
      if (unresolved_pulses < unresolved_sent || unresolved_pulses > model.unresolved_made)
        error($sformatf("st_unresolved pulsed %0d times, outside %0d to %0d", unresolved_pulses, unresolved_sent, model.unresolved_made));
    end
    if (flush_rises > model.markers_done)
      error($sformatf("st_flush rose %0d times for %0d markers", flush_rises, model.markers_done));
    $display("epoch: %0d records, %0d points sent (%0d early, %0d flush, %0d unresolved), %0d markers, %0d drops, longest flush %0d cycles",
             model.records, transferred, early_sent, flush_points_sent, unresolved_sent, model.markers_done, drops_expected, flush_longest);
    transferred       = 0;
    unresolved_sent   = 0;
    early_sent        = 0;
    early_pulses      = 0;
    unresolved_pulses = 0;
    flush_rises       = 0;
    flush_high_cycles = 0;
    flush_points_sent = 0;
    flush_longest     = 0;
    overflow_reported = 1'b0;
    marker_flush_mark.delete();
  endfunction

  // ====================================================================
  // Resets
  // ====================================================================
  // Both resets from the start, then released together
  task power_up();
    vif.fe_valid   = 1'b0;
    vif.fe_record  = '0;
    vif.rst_core_n = 1'b1;
    vif.rst_fe_n   = 1'b1;
    #1;
    vif.rst_core_n = 1'b0;
    vif.rst_fe_n   = 1'b0;
    wait_core(6);
    monitor_armed = 1'b1;
    gap_pending   = 1'b1;
    idle(4);
    release_resets(1'b1, 1'b1);
    wait_for_ready();
  endtask

  // Release 1 ns after a falling clk_fe edge. The record offered at the
  // next rising edge, the first cycle after the release, is ignored.
  task release_resets(bit core, bit fe);
    bit [63:0] first;
    first = echo_record(below(4), below(512));
    @(negedge vif.clk_fe);
    vif.fe_valid  = 1'b1;
    vif.fe_record = first;
    #1;
    if (core) begin
      vif.rst_core_n   = 1'b1;
      release_cycle    = core_cycle;
      watch_ready_rise = 1'b1;
    end
    if (fe)
      vif.rst_fe_n = 1'b1;
    @(posedge vif.clk_fe);
    classify(first);
    #1;
    vif.fe_valid = 1'b0;
  endtask

  task wait_for_ready();
    int waited;
    waited = 0;
    while (vif.st_ready !== 1'b1 && waited < 2000) begin
      idle(1);
      waited++;
    end
    if (vif.st_ready !== 1'b1)
      error("st_ready did not rise after a reset");
    idle(2);
    accepting   = 1'b1;
    check_ready = 1'b1;
  endtask

  // A pulse of 2.5 ns, shorter than a clk_fe cycle, with a record offered
  // at the first rising clk_fe edge after it
  task short_reset(bit core);
    @(negedge vif.clk_fe);
    vif.fe_valid  = 1'b1;
    vif.fe_record = echo_record(below(4), below(512));
    #1;
    if (core) begin
      vif.rst_core_n = 1'b0;
      check_epoch(1'b1);
      reset_models();
    end else begin
      vif.rst_fe_n = 1'b0;
    end
    discard_held();
    accepting      = 1'b0;
    gap_pending    = 1'b1;
    drops_expected = 0;
    status_grace   = 20;
    ready_low_seen = 1'b0;
    #2.5;
    if (core) begin
      vif.rst_core_n   = 1'b1;
      release_cycle    = core_cycle;
      watch_ready_rise = 1'b1;
    end else begin
      vif.rst_fe_n = 1'b1;
    end
    @(posedge vif.clk_fe);
    classify(vif.fe_record);
    #1;
    vif.fe_valid = 1'b0;
    idle(12);
    if (!ready_low_seen)
      error("st_ready stayed high after a short reset pulse");
    wait_for_ready();
  endtask

  task assert_core_reset();
    @(negedge vif.clk_core);
    #1;
    vif.rst_core_n = 1'b0;
    check_epoch(1'b1);
    reset_models();
    discard_held();
    accepting      = 1'b0;
    gap_pending    = 1'b1;
    drops_expected = 0;
    status_grace   = 20;
  endtask

  task assert_fe_reset();
    @(negedge vif.clk_core);
    #1;
    vif.rst_fe_n = 1'b0;
    discard_held();
    accepting      = 1'b0;
    gap_pending    = 1'b1;
    drops_expected = 0;
    status_grace   = 20;
  endtask

  // ====================================================================
  // Releases of a reset with a record offered in every cycle after it
  // ====================================================================
  localparam int PROBE_COUNT = 48;
  localparam int PROBE_BIN   = 100;
  localparam int PHASES      = 4;

  bit [63:0] probe_records [$];

  function longint common_multiple(longint a, longint b);
    longint x;
    longint y;
    longint r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  task clock_period(bit core, output longint period_ps);
    longint first;
    if (core) begin
      @(posedge vif.clk_core);
      first = now_ps();
      @(posedge vif.clk_core);
    end else begin
      @(posedge vif.clk_fe);
      first = now_ps();
      @(posedge vif.clk_fe);
    end
    period_ps = now_ps() - first;
  endtask

  // 1 ns after a falling clk_fe edge, with the last rising clk_core edge
  // between phase_ps and phase_ps + period/8 before it
  task find_release(longint core_ps, longint phase_ps, output longint release_ps);
    longint phase;
    for (int n = 0; n < 100; n++) begin
      @(negedge vif.clk_fe);
      release_ps = now_ps() + 1000;
      phase      = (release_ps - core_edge_ps) % core_ps;
      if (phase >= phase_ps && phase < phase_ps + core_ps / 8)
        return;
    end
    error($sformatf("setup: no release found at a clk_core phase of %0d ps", phase_ps));
  endtask

  // A reset is released at release_ps with pt_ready low, and an echo of
  // channel 0 at bin PROBE_BIN + n is offered in the n-th clk_fe cycle from
  // it. The records ahead of the first one taken are ignored, so the bin of
  // the first point tells which one that was. Channel 0 must have no echo
  // pending.
  task probed_release(bit core, longint release_ps, output int first, output int rise, output longint core_phase_ps);
    bit [63:0] data;
    int        waited;
    first = -1;
    rise  = -1;
    ready_mode = READY_LOW;
    probe_records.delete();
    for (int n = 0; n < PROBE_COUNT; n++)
      probe_records.push_back(echo_record(0, PROBE_BIN + n));
    if (release_ps < now_ps())
      error("setup: the release time has passed");
    else
      #(real'(release_ps - now_ps()) / 1000.0);

    core_phase_ps = now_ps() - core_edge_ps;
    if (core) begin
      vif.rst_core_n    = 1'b1;
      release_cycle     = core_cycle;
      watch_ready_rise  = 1'b1;
      ready_rise_cycles = -1;
    end else begin
      vif.rst_fe_n = 1'b1;
    end
    foreach (probe_records[n]) begin
      vif.fe_valid  = 1'b1;
      vif.fe_record = probe_records[n];
      @(posedge vif.clk_fe);
      #1;
    end
    vif.fe_valid = 1'b0;

    waited = 0;
    while ((watch_ready_rise || vif.pt_valid !== 1'b1) && waited < 5000) begin
      @(negedge vif.clk_core);
      waited++;
    end
    if (watch_ready_rise) begin
      error("st_ready did not rise after the release of rst_core_n");
      return;
    end
    if (vif.pt_valid !== 1'b1) begin
      error("no point came from the echoes offered after the release");
      return;
    end
    rise  = ready_rise_cycles;
    data  = vif.pt_data;
    first = int'(data[61:53]) - PROBE_BIN;
    if (data[63:62] != 2'd0 || first < 0 || first >= PROBE_COUNT) begin
      error($sformatf("the first point after the release is not of an offered echo: %s", point_text(data)));
      first = -1;
      return;
    end

    for (int n = first; n < PROBE_COUNT; n++) begin
      apply_record(probe_records[n], gap_pending);
      gap_pending = 1'b0;
    end
    records_ignored  += first;
    records_accepted += PROBE_COUNT - first;
    accepting   = 1'b1;
    check_ready = 1'b1;
    ready_mode  = READY_HIGH;
    marker();
    drain();
    for (waited = 0; vif.st_flush === 1'b1 && waited < 3000; waited++)
      @(negedge vif.clk_core);
  endtask

  // test_mode bypasses the reset synchronizers. Against a release at the
  // same phase of both clocks in function, st_ready then rises exactly 2
  // clk_core cycles sooner, because it waits for the 512-cycle clear that
  // starts when the core leaves reset, and the running indication comes
  // long before that. The write side leaves reset exactly 4 clk_fe cycles
  // sooner but then waits for the core's hold through two crossings, which
  // round the shift to whole clk_core and then clk_fe cycles, so only a
  // range of 3 to 5 clk_fe cycles (at the nominal clocks) is exact. That
  // rests on the hold falling a fixed number of clk_core cycles after the
  // core sees the write-side reset indication low, with the core out of
  // reset by then in both modes.
  task test_mode_releases();
    longint core_ps;
    longint fe_ps;
    longint common_ps;
    longint release_ps;
    longint phase [2];
    int     first [2];
    int     rise [2];
    int     least_shift;
    int     most_shift;

    drain();
    clock_period(1'b1, core_ps);
    clock_period(1'b0, fe_ps);
    common_ps = common_multiple(core_ps, fe_ps);
    if (common_ps > 100_000_000)
      error($sformatf("setup: clocks of %0d and %0d ps repeat their phase only after %0d ps", core_ps, fe_ps, common_ps));
    least_shift = int'((4 * fe_ps / core_ps) * core_ps / fe_ps);
    most_shift  = int'(((4 * fe_ps + core_ps - 1) / core_ps * core_ps + fe_ps - 1) / fe_ps);

    // test_mode rises with the block idle and before rst_core_n, so the
    // reset reaches the write side only through the bypass. Records
    // offered during the reset are ignored.
    for (int p = 0; p < PHASES; p++) begin
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 1)
          vif.test_mode = 1'b1;
        assert_core_reset();
        traffic(8, 10, 0, BINS_SWEEP, 100);
        vif.test_mode = (mode == 1);
        if (mode == 0)
          find_release(core_ps, p * core_ps / PHASES, release_ps);
        else
          release_ps += common_ps * ((now_ps() - release_ps) / common_ps + 1);
        probed_release(1'b1, release_ps, first[mode], rise[mode], phase[mode]);
      end
      $display("release at clk_core phase %0d ps: st_ready after %0d and %0d cycles, first record taken %0d and %0d, in function and test mode",
               phase[0], rise[0], rise[1], first[0], first[1]);
      if (phase[1] != phase[0])
        error($sformatf("setup: releases at clk_core phases %0d and %0d ps", phase[0], phase[1]));
      if (rise[0] - rise[1] != 2)
        error($sformatf("st_ready rose %0d clk_core cycles after the release in function and %0d in test mode, not 2 fewer",
                        rise[0], rise[1]));
      if (first[0] - first[1] < least_shift || first[0] - first[1] > most_shift)
        error($sformatf("the first record taken after the release is number %0d in function and %0d in test mode, not %0d to %0d sooner",
                        first[0], first[1], least_shift, most_shift));
    end
  endtask

  // With clk_core at slow_ns the write side must wait for the core after
  // rst_fe_n. It needs two clk_fe edges to leave reset and one more to
  // lower its reset indication, the core's two-stage synchronizer needs at
  // least a whole clk_core cycle to show that, and the hold needs two
  // clk_fe edges to come back. No record offered in those cycles is taken.
  task slow_core_fe_release(real slow_ns);
    longint core_ps;
    longint fe_ps;
    longint release_ps;
    longint phase;
    int     first;
    int     rise;
    int     earliest;
    real    normal_half_ns;

    drain();
    marker();
    drain();
    for (int waited = 0; vif.st_flush === 1'b1 && waited < 3000; waited++)
      @(negedge vif.clk_core);
    normal_half_ns   = vif.core_half_ns;
    vif.core_half_ns = slow_ns / 2.0;
    wait_core(2);
    clock_period(1'b1, core_ps);
    clock_period(1'b0, fe_ps);
    earliest = 4 + int'(core_ps / fe_ps);

    assert_fe_reset();
    idle(20);
    @(negedge vif.clk_fe);
    release_ps = now_ps() + 1000;
    probed_release(1'b0, release_ps, first, rise, phase);
    $display("rst_fe_n released with clk_core at %0d ps: first record taken %0d", core_ps, first);
    if (first >= 0 && first < earliest)
      error($sformatf("with clk_core at %0d ps the write side took record %0d after rst_fe_n, before the core could hold it until %0d",
                      core_ps, first, earliest));
    vif.core_half_ns = normal_half_ns;
    wait_core(4);
  endtask

  // ====================================================================
  // Resets with the other domain's clock stopped
  // ====================================================================
  // Every record of a window is an echo of channel 0 whose bin and
  // intensity carry its number, so the points of channel 0 tell exactly
  // which of them the core took. Channel 0 has no echo pending when the
  // window opens, and the points are held back until that is known.
  localparam int PHASE_BEFORE  = 0;
  localparam int PHASE_RESET   = 1;
  localparam int PHASE_WAIT    = 2;
  localparam int PHASE_AFTER   = 3;
  localparam int WINDOW_LEAD   = 20;
  localparam int PROBES_AFTER  = 24;
  localparam int WINDOW_MARK   = 10;
  localparam int TAKE_EDGES    = 4;
  localparam int SURE_EDGES    = 10;

  bit [63:0]  window_records [$];
  longint     window_times [$];
  bit         deferring;
  bit [63:0]  deferred_points [$];
  bit         edge_logging;
  longint     edge_times [$];
  logic       edge_ready [$];
  logic [7:0] edge_drops [$];
  logic       edge_overflow [$];
  longint     assert_ps;
  longint     reset_release_ps;
  longint     restart_ps;
  longint     first_edge_ps;

  function bit [63:0] window_record(int number);
    bit [63:0] record;
    record        = echo_record(0, number % 512);
    record[47:40] = {4'(WINDOW_MARK), 4'(number / 512)};
    return record;
  endfunction

  // The window record that gave a point, or -1
  function int window_number(bit [63:0] data);
    if (data[63:62] != 2'd0 || data[47:44] != 4'(WINDOW_MARK))
      return -1;
    return int'({data[43:40], data[61:53]});
  endfunction

  function void clear_window();
    window_records.delete();
    window_times.delete();
    deferred_points.delete();
    edge_times.delete();
    edge_ready.delete();
    edge_drops.delete();
    edge_overflow.delete();
    assert_ps        = -1;
    reset_release_ps = -1;
    restart_ps       = -1;
    first_edge_ps    = -1;
  endfunction

  function int window_phase(int number);
    longint offered_ps;
    offered_ps = window_times[number];
    if (assert_ps < 0 || offered_ps < assert_ps)
      return PHASE_BEFORE;
    if (reset_release_ps < 0 || offered_ps < reset_release_ps)
      return PHASE_RESET;
    if (first_edge_ps < 0 || offered_ps < first_edge_ps)
      return PHASE_WAIT;
    return PHASE_AFTER;
  endfunction

  // Rising clk_fe edges from the first one after first_edge_ps, counted from 1
  function int fe_edge_number(int number);
    int count;
    count = 0;
    for (int n = 0; n <= number; n++)
      if (window_times[n] > first_edge_ps)
        count++;
    return count;
  endfunction

  function string window_text(int number);
    string phase_names [4];
    phase_names = '{"before the assertion", "during the reset", "while the write side waited", "after the restart"};
    return $sformatf("record %0d (offered at %0.3f ns, %s%s)", number, real'(window_times[number]) / 1000.0,
                     phase_names[window_phase(number)],
                     (window_phase(number) == PHASE_AFTER) ? $sformatf(", clk_fe edge %0d", fe_edge_number(number)) : "");
  endfunction

  // Logged clk_core edges: the index of the first one after time_ps, and
  // the number of them in (from_ps, to_ps]
  function int edge_after(longint time_ps);
    foreach (edge_times[i])
      if (edge_times[i] > time_ps)
        return i;
    return edge_times.size();
  endfunction

  function int edges_between(longint from_ps, longint to_ps);
    int count;
    count = 0;
    foreach (edge_times[i])
      if (edge_times[i] > from_ps && edge_times[i] <= to_ps)
        count++;
    return count;
  endfunction

  // The write side starts at the clk_fe edge before that of the first
  // record written, and st_ready rises at the third rising clk_core edge
  // after the start. Records are offered in every clk_fe cycle of a window.
  function int ready_rise_index(string name, int first);
    if (first < 0)
      return -1;
    if (first < 1 || window_times[first] - window_times[first - 1] != window_times[1] - window_times[0]) begin
      error($sformatf("%s: setup: no record was offered at the clk_fe edge before the first one written", name));
      return -1;
    end
    return edge_after(window_times[first - 1]) + 2;
  endfunction

  // Each log entry is sampled at its edge, so it holds the value left by
  // the edge before it.
  function logic ready_after(int index);
    return (index + 1 < edge_ready.size()) ? edge_ready[index + 1] : 1'bx;
  endfunction

  function logic [7:0] drops_after(int index);
    return (index + 1 < edge_drops.size()) ? edge_drops[index + 1] : 8'hxx;
  endfunction

  function logic overflow_after(int index);
    return (index + 1 < edge_overflow.size()) ? edge_overflow[index + 1] : 1'bx;
  endfunction

  function logic [77:0] core_outputs();
    return {vif.pt_valid, vif.st_ready, vif.st_overflow, vif.st_drops, vif.st_flush, vif.st_early, vif.st_unresolved, vif.pt_data};
  endfunction

  task offer_window(bit [63:0] record, bit classified);
    @(negedge vif.clk_fe);
    vif.fe_valid  = 1'b1;
    vif.fe_record = record;
    @(posedge vif.clk_fe);
    window_records.push_back(record);
    window_times.push_back(now_ps());
    if (classified)
      classify(record);
    #1;
    vif.fe_valid = 1'b0;
  endtask

  task traffic_off_channel0(int count);
    int c;
    for (int n = 0; n < count; n++) begin
      if (below(100) < 20) begin
        offer(emission_record(below(4)));
      end else begin
        c = 1 + below(3);
        offer(echo_record(c, pick_bin(c, BINS_SWEEP)));
      end
    end
  endtask

  // The marker may wait behind other records, so st_flush must first rise
  task wait_marker_flush(string where);
    int waited;
    for (waited = 0; vif.st_flush !== 1'b1 && waited < 2000; waited++)
      @(negedge vif.clk_core);
    if (vif.st_flush !== 1'b1)
      error($sformatf("%s: the marker was never taken", where));
    for (waited = 0; vif.st_flush === 1'b1 && waited < 4000; waited++)
      @(negedge vif.clk_core);
    if (vif.st_flush === 1'b1)
      error($sformatf("%s: the flush of the marker did not end", where));
    for (waited = 0; vif.pt_valid === 1'b1 && waited < 400; waited++)
      @(negedge vif.clk_core);
    wait_core(20);
  endtask

  // The points of channel 0 must come from the oldest records offered
  // before the assertion, in order, and then from every record from the
  // first one written after the release. The model then gets exactly those
  // records, so that release_deferred can check every held point.
  function void resolve_window(string name, int taken_least, int taken_most, int first_least, int first_most,
                               bit before_kept, bit gap_visible, bit gap_first, output int first);
    int numbers [$];
    int taken;
    int first_edge;
    int last;
    int foreign;
    int stale;
    int repeated;
    int unordered;
    int missing;
    int excess;
    bit seen [int];
    int number;

    foreach (deferred_points[i]) begin
      if (deferred_points[i][63:62] != 2'd0)
        continue;
      number = window_number(deferred_points[i]);
      if (number < 0 || number >= window_records.size() || window_records[number][63:62] != 2'b01) begin
        foreign++;
        if (foreign <= 3)
          error($sformatf("%s: a point of channel 0 from no record of the window: %s", name, point_text(deferred_points[i])));
        continue;
      end
      numbers.push_back(number);
    end

    // oldest records from before the assertion, in order
    taken = 0;
    while (taken < numbers.size() && numbers[taken] == taken && window_phase(taken) == PHASE_BEFORE)
      taken++;

    // the first record written after the release
    first = -1;
    for (int i = taken; i < numbers.size() && first < 0; i++)
      if (window_phase(numbers[i]) == PHASE_AFTER)
        first = numbers[i];

    last = -1;
    for (int i = 0; i < numbers.size(); i++) begin
      number = numbers[i];
      if (i < taken) begin
        seen[number] = 1'b1;
        last         = number;
        continue;
      end
      if (window_phase(number) != PHASE_AFTER || number < first) begin
        stale++;
        if (stale <= 3)
          error($sformatf("%s: a point of %s, which the core must not take", name, window_text(number)));
      end else if (seen.exists(number)) begin
        repeated++;
        if (repeated <= 3)
          error($sformatf("%s: a second point of %s", name, window_text(number)));
      end else if (number < last) begin
        unordered++;
        if (unordered <= 3)
          error($sformatf("%s: the point of %s came after that of record %0d", name, window_text(number), last));
      end
      seen[number] = 1'b1;
      if (number > last)
        last = number;
    end
    if (first >= 0)
      for (int n = first; n < window_records.size(); n++)
        if (window_records[n][63:62] == 2'b01 && !seen.exists(n))
          missing++;

    first_edge = (first >= 0) ? fe_edge_number(first) : -1;
    $display("%s: %0d records from before the assertion gave points (%0d to %0d allowed), the first record written after the release was offered at clk_fe edge %0d (%0d to %0d allowed)",
             name, taken, taken_least, taken_most, first_edge, first_least, first_most);
    $display("%s: %0d points of channel 0, %0d of no window record, %0d of records the core must not take, %0d repeated, %0d out of order, %0d records written after the release without a point",
             name, numbers.size() + foreign, foreign, stale, repeated, unordered, missing);

    excess = (taken > taken_most) ? taken - taken_most : 0;
    if (foreign > 3 || stale > 3 || repeated > 3 || unordered > 3 || excess > 0)
      error($sformatf("%s: %0d wrong points of channel 0 in all, %0d of them from records before the assertion that the core could not take",
                      name, foreign + stale + repeated + unordered + excess, excess));
    if (taken > taken_most)
      error($sformatf("%s: %0d records from before the assertion gave points, the core could take at most %0d", name, taken, taken_most));
    if (taken < taken_least)
      error($sformatf("%s: only %0d records from before the assertion gave points, the core had taken at least %0d before clk_core stopped",
                      name, taken, taken_least));
    if (first < 0)
      error($sformatf("%s: no record offered after the restart gave a point", name));
    else if (first_edge < first_least || first_edge > first_most)
      error($sformatf("%s: the first record written after the release is %s, not one offered at clk_fe edge %0d to %0d",
                      name, window_text(first), first_least, first_most));
    if (missing > 0)
      error($sformatf("%s: %0d records written after the release gave no point", name, missing));

    // The gap voids every emission, so the first echo written after the
    // release cannot be resolved.
    if (gap_visible && first >= 0)
      foreach (deferred_points[i])
        if (window_number(deferred_points[i]) == first && deferred_points[i][52] !== 1'b1)
          error($sformatf("%s: the first record written after the release carries no gap, its echo was resolved: %s",
                          name, point_text(deferred_points[i])));

    // the model gets what the core took
    if (before_kept)
      for (int n = 0; n < taken; n++)
        apply_record(window_records[n], (n == 0) && gap_first);
    if (first >= 0)
      for (int n = first; n < window_records.size(); n++)
        apply_record(window_records[n], n == first);
    records_accepted += taken + ((first >= 0) ? window_records.size() - first : 0);
    records_ignored  += window_records.size() - taken - ((first >= 0) ? window_records.size() - first : 0);
  endfunction

  function void release_deferred();
    deferring = 1'b0;
    while (deferred_points.size() > 0)
      take_point(deferred_points.pop_front());
  endfunction

  // A clean core, some drops counted, then full-rate traffic that leaves
  // channel 0 with no echo pending
  task stopped_prologue(bit drops, bit stalled);
    int c;
    assert_core_reset();
    idle(10);
    release_resets(1'b1, 1'b0);
    wait_for_ready();
    emissions(16);
    traffic(400, 15, 3, BINS_SWEEP, 100);

    if (drops) begin
      stall_until_full();
      traffic(CROSSING_DEPTH + 6, 15, 0, BINS_UNIFORM, 100);
      idle(10);
      if (drops_expected != 6)
        error($sformatf("setup: %0d records dropped in the stall, not 6", drops_expected));
      release_held();
      expect_drops("stall ahead of the window");
      ready_mode = READY_HIGH;
      idle(20);
      drain();
    end

    marker();
    wait_marker_flush("setup");
    traffic_off_channel0(300);

    // pt_ready low until the output FIFO is full of points of channels 1 to 3
    if (stalled) begin
      drain();
      ready_mode = READY_LOW;
      wait_core(4);
      hold_at_points = model.points_made + OUTPUT_DEPTH;
      while (!holding) begin
        c = 1 + below(3);
        offer(echo_record(c, pick_bin(c, BINS_UNIFORM)));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // rst_fe_n with clk_core stopped
  // --------------------------------------------------------------------
  // clk_core stops WINDOW_LEAD records into the window, or once 12 records
  // are dropped with stalled set, or at the first falling edge after the
  // assertion with stop_after set. rst_fe_n is asserted stop_lead clk_fe
  // cycles after the stop for pulse_cycles cycles (0 gives 2.5 ns), and
  // clk_core restarts wait_cycles after the release, at restart_ns after a
  // falling clk_fe edge. A record is offered in every clk_fe cycle.
  task fe_reset_core_stopped(string name, bit stalled, bit stop_after, int stop_lead, int pulse_cycles,
                             int wait_cycles, real restart_ns);
    bit [63:0]   record;
    int          number;
    int          stop_number;
    int          assert_number;
    int          release_number;
    int          restart_number;
    int          after_count;
    bit          done;
    bit          parked_seen;
    bit          parked_changed;
    logic [77:0] parked;
    logic        parked_ready;
    logic        parked_overflow;
    logic [7:0]  parked_drops;
    int          drops_open;
    int          drops_most;
    int          before_count;
    bit          gap_first;
    int          restart_index;
    int          limit_index;
    longint      cut_ps;
    int          taken_most;
    int          taken_least;
    int          first;
    int          rise_index;
    int          actual_rise;

    $display("%s: rst_fe_n with clk_core stopped", name);
    stopped_prologue(!stalled, stalled);

    clear_window();
    if (model.pending_count(0) != 0 || model.expected[0].size() != 0)
      error("setup: channel 0 has echoes pending or points owed when the window opens");
    if (vif.st_ready !== 1'b1)
      error("setup: st_ready is low when the window opens");
    gap_first      = gap_pending;
    drops_open     = drops_expected;
    stop_number    = stalled ? CROSSING_DEPTH + 12 : WINDOW_LEAD;
    assert_number  = stop_after ? stop_number : stop_number + stop_lead;
    release_number = assert_number + pulse_cycles;
    restart_number = release_number + wait_cycles;
    deferring      = 1'b1;
    edge_logging   = 1'b1;
    parked_seen    = 1'b0;
    parked_changed = 1'b0;
    after_count    = 0;
    done           = 1'b0;

    // Window
    for (number = 0; !done; number++) begin
      record = (after_count == PROBES_AFTER) ? marker_record() : window_record(number);
      @(negedge vif.clk_fe);
      vif.fe_valid  = 1'b1;
      vif.fe_record = record;
      #1;

      if (!stop_after && number == stop_number)
        vif.core_stop = 1'b1;

      // With stop_after, rst_fe_n falls while clk_core is low, so exactly
      // one rising clk_core edge follows before the clock stops.
      if (number == assert_number) begin
        if (stop_after) begin
          if (vif.clk_core === 1'b1)
            @(negedge vif.clk_core);
          #0.1;
        end else if (vif.core_parked !== 1'b1) begin
          error("setup: clk_core still runs at the assertion of rst_fe_n");
        end
        vif.rst_fe_n = 1'b0;
        assert_ps    = now_ps();
        if (stop_after)
          vif.core_stop = 1'b1;
        accepting      = 1'b0;
        gap_pending    = 1'b1;
        drops_expected = 0;
        status_grace   = 20;
        if (pulse_cycles == 0) begin
          #2.5;
          vif.rst_fe_n     = 1'b1;
          reset_release_ps = now_ps();
        end
      end else if (number == release_number) begin
        vif.rst_fe_n     = 1'b1;
        reset_release_ps = now_ps();
      end

      if (number == restart_number) begin
        if (vif.core_parked !== 1'b1)
          error("setup: clk_core is not stopped before the restart");
        #(restart_ns - 1.0);
        if (stalled) begin
          ready_mode   = READY_HIGH;
          vif.pt_ready = 1'b1;
        end
        vif.core_stop = 1'b0;
        restart_ps    = now_ps();
      end

      // outputs on clk_core hold while it is stopped
      if (vif.core_parked === 1'b1 && restart_ps < 0) begin
        if (!parked_seen) begin
          parked_seen     = 1'b1;
          parked          = core_outputs();
          parked_ready    = vif.st_ready;
          parked_overflow = vif.st_overflow;
          parked_drops    = vif.st_drops;
          if ($isunknown(parked))
            error($sformatf("%s: an output on clk_core is unknown while clk_core is stopped", name));
        end else if (core_outputs() !== parked && !parked_changed) begin
          parked_changed = 1'b1;
          error($sformatf("%s: outputs on clk_core changed while clk_core was stopped (%h to %h)", name, parked, core_outputs()));
        end
      end

      @(posedge vif.clk_fe);
      window_records.push_back(record);
      window_times.push_back(now_ps());
      if (stalled && assert_ps < 0 && number >= CROSSING_DEPTH)
        drops_expected++;
      if (restart_ps >= 0 && first_edge_ps < 0 && edge_after(restart_ps) < edge_times.size())
        first_edge_ps = edge_times[edge_after(restart_ps)];
      if (first_edge_ps >= 0 && window_times[number] > first_edge_ps)
        after_count++;
      if (record[63:62] == 2'b10)
        done = 1'b1;
      #1;
      vif.fe_valid = 1'b0;
    end
    discard_held();
    wait_marker_flush($sformatf("%s, the marker after the restart", name));

    // Which records the core could take. A record's pointer needs three
    // clk_core edges to cross and the pop comes at the fourth. Takes end at
    // the second edge after the restart, or at the third after the
    // assertion when clk_core was running then.
    restart_index = edge_after(restart_ps);
    limit_index   = stop_after ? edge_after(assert_ps) + 2 : restart_index + 1;
    if (restart_index < 1 || restart_index + 8 > edge_times.size() || limit_index >= edge_times.size()) begin
      error($sformatf("%s: the clk_core edges logged do not cover the stop and the restart", name));
      edge_logging = 1'b0;
      release_deferred();
      return;
    end
    cut_ps       = (assert_ps < edge_times[restart_index - 1]) ? assert_ps : edge_times[restart_index - 1];
    taken_most   = 0;
    taken_least  = 0;
    before_count = 0;
    for (int n = 0; n < window_records.size() && window_phase(n) == PHASE_BEFORE; n++) begin
      before_count++;
      if (edges_between(window_times[n], edge_times[limit_index]) >= TAKE_EDGES)
        taken_most++;
      if (!stalled && edges_between(window_times[n], cut_ps) >= SURE_EDGES)
        taken_least++;
    end

    // With pt_ready low the core took nothing before the stop, so only the
    // two edges after the restart can take records.
    if (stalled && taken_most > 2)
      taken_most = 2;

    // Drops counted before the reset, at most. The records ahead of the
    // window and those surely taken have left the crossing FIFO before
    // the stop, so a drop needs 64 other records in it.
    drops_most = drops_open;
    if (before_count - taken_least > CROSSING_DEPTH)
      drops_most += before_count - taken_least - CROSSING_DEPTH;
    if (drops_most > 255)
      drops_most = 255;
    $display("%s: clk_core stopped at %0.3f ns, rst_fe_n from %0.3f to %0.3f ns, clk_core restarted with a rising edge at %0.3f ns",
             name, real'(edge_times[restart_index - 1]) / 1000.0, real'(assert_ps) / 1000.0, real'(reset_release_ps) / 1000.0,
             real'(edge_times[restart_index]) / 1000.0);

    resolve_window(name, taken_least, taken_most, stop_after ? 1 : 9, 11, 1'b1, 1'b1, gap_first, first);

    // Status after the restart. Only the outcome with clk_core stopped at
    // the assertion has its edges given.
    $display("%s: st_ready, st_drops and st_overflow %b %0d %b with clk_core stopped (at most %0d drops counted before the reset), then %b %0d %b, %b %0d %b, %b %0d %b, %b %0d %b after rising edges 1 to 4",
             name, parked_ready, parked_drops, parked_overflow, drops_most,
             ready_after(restart_index), drops_after(restart_index), overflow_after(restart_index),
             ready_after(restart_index + 1), drops_after(restart_index + 1), overflow_after(restart_index + 1),
             ready_after(restart_index + 2), drops_after(restart_index + 2), overflow_after(restart_index + 2),
             ready_after(restart_index + 3), drops_after(restart_index + 3), overflow_after(restart_index + 3));
    if (parked_ready !== 1'b1)
      error($sformatf("%s: setup: st_ready was not high when clk_core stopped", name));
    if (!stop_after) begin
      for (int k = 0; k < 3; k++) begin
        if (ready_after(restart_index + k - 1) !== parked_ready)
          error($sformatf("%s: st_ready changed at rising clk_core edge %0d after the restart, not at the third", name, k));
        if (drops_after(restart_index + k - 1) < parked_drops || drops_after(restart_index + k - 1) > 8'(drops_most))
          error($sformatf("%s: st_drops read %0d after rising clk_core edge %0d after the restart, not from %0d (when clk_core stopped) to %0d (counted before the reset)",
                          name, drops_after(restart_index + k - 1), k, parked_drops, drops_most));
      end
      for (int k = 0; k < 4; k++)
        if (overflow_after(restart_index + k - 1) !== parked_overflow)
          error($sformatf("%s: st_overflow changed at rising clk_core edge %0d after the restart, not at the fourth", name, k));
    end
    if (ready_after(restart_index + 2) !== 1'b0)
      error($sformatf("%s: st_ready is %b after the third rising clk_core edge after the restart, not low", name, ready_after(restart_index + 2)));
    if (drops_after(restart_index + 2) !== 8'd0)
      error($sformatf("%s: st_drops reads %0d after the third rising clk_core edge after the restart, not 0", name, drops_after(restart_index + 2)));
    if (overflow_after(restart_index + 3) !== 1'b0)
      error($sformatf("%s: st_overflow is %b after the fourth rising clk_core edge after the restart, not low", name, overflow_after(restart_index + 3)));
    for (int i = restart_index + 3; i + 1 < edge_drops.size(); i++)
      if (edge_drops[i + 1] !== 8'd0 || edge_overflow[i + 1] !== 1'b0) begin
        error($sformatf("%s: st_drops %0d, st_overflow %b at %0.3f ns with no record dropped since the reset",
                        name, edge_drops[i + 1], edge_overflow[i + 1], real'(edge_times[i]) / 1000.0));
        break;
      end

    // st_ready rise
    rise_index = ready_rise_index(name, first);
    if (rise_index >= 0) begin
      actual_rise = -1;
      for (int i = restart_index + 2; i + 1 < edge_ready.size() && actual_rise < 0; i++)
        if (ready_after(i) === 1'b1)
          actual_rise = i;
      $display("%s: st_ready rose at rising clk_core edge %0d after the write side started, %0d after the clk_fe edge of the first record written",
               name, actual_rise - rise_index + 3, actual_rise - edge_after(window_times[first]) + 1);
      if (actual_rise < 0)
        error($sformatf("%s: st_ready did not rise after the first record was written", name));
      else if (actual_rise != rise_index)
        error($sformatf("%s: st_ready rose at rising clk_core edge %0d after the write side started (%0d after the clk_fe edge of the first record written), not at the third",
                        name, actual_rise - rise_index + 3, actual_rise - edge_after(window_times[first]) + 1));
    end
    release_deferred();

    edge_logging = 1'b0;
    accepting    = 1'b1;
    check_ready  = 1'b1;
    gap_pending  = 1'b0;
    drain();
    expect_drops(name);
  endtask

  // --------------------------------------------------------------------
  // rst_core_n with clk_fe stopped
  // --------------------------------------------------------------------
  // clk_fe stops after the last record, rst_core_n is pulsed for pulse_ns
  // and clk_fe restarts park_cycles clk_core cycles after the release.
  // With stalled set the output FIFO and the crossing FIFO are full at the
  // assertion.
  task core_reset_fe_stopped(string name, bit stalled, real pulse_ns, int park_cycles);
    int        number;
    int        after_count;
    bit        done;
    int        assert_index;
    int        release_index;
    int        first;
    int        clear_index;
    int        handshake_index;
    int        rise_index;
    int        actual_rise;

    $display("%s: rst_core_n with clk_fe stopped", name);
    assert_core_reset();
    idle(10);
    release_resets(1'b1, 1'b0);
    wait_for_ready();
    emissions(16);
    traffic(400, 15, 3, BINS_SWEEP, 100);
    clear_window();
    if (stalled) begin
      stall_until_full();
      for (int n = 0; n < CROSSING_DEPTH + 10; n++)
        offer_window(window_record(n), 1'b1);
      if (drops_expected != 10)
        error($sformatf("setup: %0d records dropped ahead of the reset, not 10", drops_expected));
    end else begin
      for (int n = 0; n < WINDOW_LEAD; n++)
        offer_window(window_record(n), 1'b1);
    end
    edge_logging = 1'b1;
    vif.fe_stop  = 1'b1;
    wait (vif.fe_parked === 1'b1);
    if (stalled) begin
      wait_core(8);
      if (vif.pt_valid !== 1'b1)
        error("setup: pt_valid is low with the output FIFO full");
    end

    // Reset; pt_valid falls with it
    assert_core_reset();
    assert_ps  = now_ps();
    deferring  = 1'b1;
    ready_mode = READY_HIGH;
    #0.5;
    if (vif.pt_valid !== 1'b0)
      error($sformatf("%s: pt_valid is %b 0.5 ns after the assertion of rst_core_n", name, vif.pt_valid));
    #(pulse_ns - 0.5);
    vif.rst_core_n   = 1'b1;
    release_cycle    = core_cycle;
    watch_ready_rise = 1'b1;
    reset_release_ps = now_ps();
    wait_core(park_cycles);

    // clk_fe restarts with a record offered at its first rising edge. The
    // restart is 1.7 ns after a rising clk_core edge, so that the first
    // clk_fe edge is 1 ns clear of the next clk_core edge.
    #1.7;
    number        = window_records.size();
    vif.fe_valid  = 1'b1;
    vif.fe_record = window_record(number);
    vif.fe_stop   = 1'b0;
    restart_ps    = now_ps();
    first_edge_ps = restart_ps;
    after_count   = 0;
    done          = 1'b0;
    while (!done) begin
      @(posedge vif.clk_fe);
      window_records.push_back(vif.fe_record);
      window_times.push_back(now_ps());
      after_count++;
      done = (vif.fe_record[63:62] == 2'b10);
      #1;
      vif.fe_valid = 1'b0;
      if (!done) begin
        @(negedge vif.clk_fe);
        number++;
        vif.fe_valid  = 1'b1;
        vif.fe_record = (after_count == PROBES_AFTER) ? marker_record() : window_record(number);
      end
    end
    wait_marker_flush($sformatf("%s, the marker after the restart", name));

    resolve_window(name, 0, 0, 12, 13, 1'b0, 1'b0, 1'b0, first);

    // st_ready stays low from the assertion until the clear is done and the
    // write side has run the handshake, whichever is later
    assert_index    = edge_after(assert_ps);
    release_index   = edge_after(reset_release_ps);
    clear_index     = release_index + 514;
    handshake_index = ready_rise_index(name, first);
    if (handshake_index >= 0) begin
      rise_index  = (clear_index > handshake_index) ? clear_index : handshake_index;
      actual_rise = -1;
      for (int i = assert_index; i + 1 < edge_ready.size() && actual_rise < 0; i++)
        if (ready_after(i) !== 1'b0)
          actual_rise = i;
      $display("%s: st_ready rose at rising clk_core edge %0d after the release, %0d after the write side started and %0d after the clk_fe edge of the first record written",
               name, actual_rise - release_index + 1, actual_rise - handshake_index + 3, actual_rise - edge_after(window_times[first]) + 1);
      if (actual_rise < 0)
        error($sformatf("%s: st_ready did not rise after the first record was written", name));
      else if (actual_rise != rise_index || ready_after(actual_rise) !== 1'b1)
        error($sformatf("%s: st_ready rose at rising clk_core edge %0d after the release (%0d after the write side started), not at edge %0d (515 after the release or 3 after the write side started, whichever is later)",
                        name, actual_rise - release_index + 1, actual_rise - handshake_index + 3, rise_index - release_index + 1));
    end
    for (int i = release_index; i + 1 < edge_drops.size(); i++)
      if (edge_drops[i + 1] !== 8'd0 || edge_overflow[i + 1] !== 1'b0) begin
        error($sformatf("%s: st_drops %0d, st_overflow %b at %0.3f ns with no record dropped since the reset",
                        name, edge_drops[i + 1], edge_overflow[i + 1], real'(edge_times[i]) / 1000.0));
        break;
      end
    release_deferred();

    edge_logging = 1'b0;
    accepting    = 1'b1;
    check_ready  = 1'b1;
    gap_pending  = 1'b0;
    drain();
    expect_drops(name);
  endtask

  // ====================================================================
  // Traffic
  // ====================================================================
  task emissions(int rounds);
    for (int r = 0; r < rounds; r++)
      for (int c = 0; c < 4; c++)
        offer(emission_record(c));
  endtask

  // count records: emission_percent emissions, config_percent configuration
  // and the rest echoes, in rate_percent of the clk_fe cycles
  task traffic(int count, int emission_percent, int config_percent, int bin_mode, int rate_percent);
    int pick;
    int c;
    for (int n = 0; n < count; n++) begin
      while (rate_percent < 100 && below(100) >= rate_percent)
        idle(1);
      pick = below(100);
      c    = below(channel_limit);
      if (pick < emission_percent) begin
        offer(emission_record(c));
      end else if (pick < emission_percent + config_percent) begin
        offer(random_config_record());
      end else begin
        if (bin_mode == BINS_BANK0) begin
          c = bank_word % 4;
          bank_word++;
        end
        offer(echo_record(c, pick_bin(c, bin_mode)));
      end
    end
  endtask

  // Echoes of every channel in turn
  task echoes(int count, int bin_mode);
    for (int n = 0; n < count; n++)
      offer(echo_record(n % 4, pick_bin(n % 4, bin_mode)));
  endtask

  task marker();
    offer(marker_record());
  endtask

  // The last flush had 64 echoes pending, pt_ready high and its scrub done
  function void check_flush_length();
    if (flush_length > FLUSH_CYCLES)
      error($sformatf("st_flush was high for %0d cycles with 64 echoes pending, not at most %0d", flush_length, FLUSH_CYCLES));
  endfunction

  task wait_core(int cycles);
    repeat (cycles)
      @(posedge vif.clk_core);
  endtask

  // Every owed point sent and the pipeline idle
  task drain();
    int waited;
    ready_mode = READY_HIGH;
    waited     = 0;
    while (model.outstanding() > 0 && waited < 20000) begin
      @(posedge vif.clk_core);
      waited++;
    end
    if (model.outstanding() > 0)
      error($sformatf("%0d points still owed after %0d cycles: %s", model.outstanding(), waited, owed_text()));
    wait_core(40);
  endtask

  task expect_drops(string where);
    wait_core(30);
    if (vif.st_drops !== 8'((drops_expected > 255) ? 255 : drops_expected))
      error($sformatf("%s: st_drops is %0d, %0d records were dropped", where, vif.st_drops, drops_expected));
    if (vif.st_overflow !== (drops_expected > 0))
      error($sformatf("%s: st_overflow is %b with %0d drops", where, vif.st_overflow, drops_expected));
  endtask

  // Stop pt_ready with the output FIFO empty; the core then takes records
  // up to the one that gives the 16th point, and holding starts behind it.
  task stall_until_full();
    drain();
    ready_mode = READY_LOW;
    wait_core(4);
    hold_at_points = model.points_made + OUTPUT_DEPTH;
    while (!holding)
      offer(echo_record(below(4), pick_bin(0, BINS_UNIFORM)));
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // --------------------------------------------------------------------
  // workload: throughput figure, then a sustained mix
  // --------------------------------------------------------------------
  task run_workload();
    real figure;
    int  cycles;

    make_scene(random32());
    power_up();
    emissions(16);
    drain();

    // Backlog: 64 echoes pending, 16 points, and 64 echoes in the crossing FIFO
    ready_mode = READY_LOW;
    wait_core(4);
    echoes(64 + OUTPUT_DEPTH + CROSSING_DEPTH, BINS_SWEEP);
    idle(10);
    for (int c = 0; c < 4; c++)
      if (model.pending_count(c) != 16)
        error($sformatf("channel %0d has %0d echoes pending before the release, not 16", c, model.pending_count(c)));
    if (vif.pt_valid !== 1'b1)
      error("no point is offered with the output FIFO full");

    // The echoes go on once the write side has seen the first pops.
    measuring  = 1'b1;
    ready_mode = READY_HIGH;
    while (measure_count == 0)
      @(posedge vif.clk_core);
    idle(6);
    echoes(200, BINS_SWEEP);
    for (int waited = 0; measuring && waited < 2000; waited++)
      @(posedge vif.clk_core);
    if (measuring)
      error($sformatf("only %0d points came after the backlog was released", measure_count));
    cycles = measure_last - measure_first + 1;
    figure = 1000.0 * 128.0 / real'(cycles);
    $display("throughput: 128 points in %0d clk_core cycles", cycles);
    $display("FIGURE echoes_per_kcycle %0.1f", figure);

    // Sustained mix of every record type, the window for power
    $display("FIGURE mix_from_ns %0.1f", $realtime);
    for (int line = 0; line < 4; line++) begin
      traffic(1200, 18, 3, BINS_SWEEP, 100);
      marker();
    end
    $display("FIGURE mix_to_ns %0.1f", $realtime);
    traffic(300, 18, 3, BINS_SWEEP, 100);
    marker();
  endtask

  // After the clear the scrub reads every word of each bank of the write
  // slot, and loses a cycle to every output write into the bank. With 64
  // resolved echoes in bank 1 the marker's flush therefore cannot end
  // sooner than 1024 cycles and those writes after the release.
  task scrub_after_clear();
    int written;
    int ended;
    assert_core_reset();
    idle(10);
    release_resets(1'b1, 1'b0);
    wait_for_ready();
    emissions(16);
    for (int n = 0; n < 64; n++)
      offer(echo_record(n % 4, 1 + 4 * (n / 4)));
    ended = flush_end_cycle;
    marker();
    for (int waited = 0; flush_end_cycle == ended && waited < 3000; waited++)
      @(negedge vif.clk_core);
    written = 0;
    for (int c = 0; c < 4; c++)
      for (int b = 1; b < 512; b += 4)
        if (model.store[0][c][b][29:24] != 0)
          written++;
    $display("first line after the clear: advanced %0d cycles after the release, %0d words written in bank 1",
             flush_end_cycle - release_cycle, written);
    if (flush_end_cycle - release_cycle < 2 * CLEAR_CYCLES + written)
      error($sformatf("the first line after rst_core_n advanced %0d cycles after the release, before the clear and the scrub of %0d written words could end",
                      flush_end_cycle - release_cycle, written));
  endtask

  // --------------------------------------------------------------------
  // reset_core: rst_core_n alone in mid-traffic, a short pulse, and with
  // clk_fe stopped
  // --------------------------------------------------------------------
  task run_reset_core();
    make_scene(random32());
    power_up();
    emissions(16);
    traffic(700, 15, 3, BINS_SWEEP, 100);
    marker();
    traffic(300, 15, 3, BINS_SWEEP, 100);
    if (model.outstanding() == 0)
      error("setup: no point is owed at the reset");

    // Reset in mid-traffic; records offered during it are ignored
    assert_core_reset();
    traffic(12, 10, 0, BINS_SWEEP, 100);
    release_resets(1'b1, 1'b0);

    // Records sent during the clear wait in the crossing FIFO
    idle(59);
    if (vif.st_ready !== 1'b0)
      error("st_ready is high 60 clk_fe cycles after rst_core_n, during the clear");
    accepting   = 1'b1;
    check_ready = 1'b0;
    offer(echo_record(2, 17));
    emissions(8);
    echoes(24, BINS_SWEEP);
    for (int waited = 0; vif.st_ready !== 1'b1 && waited < 2000; waited++)
      idle(1);
    check_ready = 1'b1;
    idle(2);

    traffic(900, 15, 3, BINS_SWEEP, 100);
    marker();
    traffic(200, 15, 3, BINS_SWEEP, 100);

    // rst_core_n in mid-line, and a marker soon after the clear
    scrub_after_clear();
    traffic(200, 15, 3, BINS_SWEEP, 100);

    // A pulse shorter than a clk_fe cycle, then pt_ready low. The pulse
    // leaves the pipeline's claims on the output FIFO no time to drain,
    // and the stall shows that the credit still allows exactly 16 points.
    short_reset(1'b1);
    offer(echo_record(0, 300));
    emissions(4);
    traffic(200, 15, 3, BINS_UNIFORM, 100);
    stall_until_full();
    traffic(30, 15, 0, BINS_UNIFORM, 100);
    idle(10);
    if (model.outstanding() != OUTPUT_DEPTH)
      error($sformatf("setup: %0d points owed at the stall, not %0d", model.outstanding(), OUTPUT_DEPTH));
    release_held();
    ready_mode = READY_HIGH;
    traffic(700, 15, 3, BINS_UNIFORM, 100);
    marker();
    traffic(100, 15, 3, BINS_UNIFORM, 100);

    // Releases in function and in test mode
    test_mode_releases();

    // rst_core_n with clk_fe stopped. test_mode falls under reset, as
    // between the releases above.
    assert_core_reset();
    vif.test_mode = 1'b0;
    core_reset_fe_stopped_cases();
  endtask

  // --------------------------------------------------------------------
  // reset_fe: rst_fe_n alone in mid-traffic, under a stall, a pulse, and
  // with clk_core stopped
  // --------------------------------------------------------------------
  task run_reset_fe();
    make_scene(random32());
    add_shadow("the previous echo's invalid zones in the transition cost", 4);
    power_up();
    emissions(16);
    traffic(900, 15, 3, BINS_SWEEP, 100);
    marker();
    traffic(400, 15, 3, BINS_SWEEP, 100);
    offer(config_record(4, 16'(between(10, 60))));
    offer(config_record(1, 16'(between(1, 8))));

    // Full rate with points flowing. The records just ahead of the reset
    // change nothing, so it does not matter whether they are lost.
    for (int n = 0; n < 8; n++)
      offer(idle_config_record());
    ready_low_seen = 1'b0;
    assert_fe_reset();
    traffic(20, 10, 0, BINS_SWEEP, 100);
    if (!ready_low_seen)
      error("st_ready stayed high during rst_fe_n");
    release_resets(1'b0, 1'b1);
    wait_for_ready();
    offer(echo_record(1, 222));
    traffic(300, 15, 3, BINS_SWEEP, 100);

    // Stall: the records behind the 16th point wait in the crossing FIFO
    // and are lost, while the output FIFO goes on sending.
    stall_until_full();
    for (int n = 0; n < 3; n++)
      offer(idle_config_record());
    traffic(20, 20, 0, BINS_UNIFORM, 100);
    idle(4);
    if (model.outstanding() != OUTPUT_DEPTH)
      error($sformatf("setup: %0d points owed at the stall, not %0d", model.outstanding(), OUTPUT_DEPTH));
    assert_fe_reset();
    transfers_in_fe_reset = 0;
    traffic(6, 10, 0, BINS_SWEEP, 100);
    if (vif.pt_valid !== 1'b1)
      error("pt_valid is low under rst_fe_n with points in the output FIFO");
    ready_mode = READY_HIGH;
    traffic(30, 10, 0, BINS_SWEEP, 100);
    if (transfers_in_fe_reset != OUTPUT_DEPTH)
      error($sformatf("%0d points were sent during rst_fe_n, the output FIFO held %0d", transfers_in_fe_reset, OUTPUT_DEPTH));
    release_resets(1'b0, 1'b1);
    wait_for_ready();
    offer(echo_record(3, 100));
    emissions(2);
    traffic(300, 15, 3, BINS_SWEEP, 100);
    marker();

    // A pulse shorter than a clk_fe cycle with the crossing FIFO empty
    traffic(200, 15, 3, BINS_SWEEP, 100);
    drain();
    short_reset(1'b0);
    offer(echo_record(0, 51));
    traffic(300, 15, 3, BINS_SWEEP, 100);
    marker();
    traffic(50, 15, 3, BINS_SWEEP, 100);

    // A slow clk_core, which the write side waits for
    slow_core_fe_release(40.0);

    // Channel 3 has had no emission since the gap, so its next echo has no
    // valid zone. Two echoes after four emissions are scored against it,
    // and their transition costs must leave its zones out. The echoes name
    // random zones, so that their costs differ from zone to zone.
    offer(echo_record_at(3, 200, emission_times[3][between(0, 7)] + 32'(between(3000, 30000))));
    for (int n = 0; n < 4; n++)
      offer(emission_record(3));
    offer(echo_record_at(3, 201, emission_times[3][between(0, 7)] + 32'(between(3000, 30000))));
    offer(echo_record_at(3, 203, emission_times[3][between(0, 7)] + 32'(between(3000, 30000))));
    marker();
    idle(900);
    emissions(4);
    traffic(300, 15, 3, BINS_SWEEP, 100);

    // rst_fe_n with clk_core stopped
    fe_reset_core_stopped_cases();
  endtask

  // --------------------------------------------------------------------
  // markers: the least spacing at full rate, and two markers in a row
  // --------------------------------------------------------------------
  task run_markers();
    make_scene(random32());
    power_up();
    emissions(16);

    // Every echo in one bank, and every word of that bank written per line
    spurious_percent = 0;
    for (int line = 0; line < 4; line++) begin
      traffic(3499, 12, 0, BINS_BANK0, 100);
      if (line > 0)
        check_flush_length();
      for (int c = 0; c < 4; c++)
        if (model.pending_count(c) != 16)
          error($sformatf("setup: channel %0d has %0d echoes pending at the marker", c, model.pending_count(c)));
      marker();
    end

    // Echoes spread evenly over the banks
    spurious_percent = 4;
    for (int line = 0; line < 3; line++) begin
      traffic(999, 12, 1, BINS_EVEN, 100);
      check_flush_length();
      for (int c = 0; c < 4; c++)
        if (model.pending_count(c) != 16)
          error($sformatf("setup: channel %0d has %0d echoes pending at the marker", c, model.pending_count(c)));
      marker();
    end

    // Two markers in a row with 64 echoes pending, then lines that read
    // the line before them as n-2
    traffic(600, 12, 1, BINS_UNIFORM, 100);
    check_flush_length();
    for (int c = 0; c < 4; c++)
      if (model.pending_count(c) != 16)
        error($sformatf("setup: channel %0d has %0d echoes pending at the double marker", c, model.pending_count(c)));
    marker();
    marker();
    traffic(30, 12, 0, BINS_UNIFORM, 100);
    idle(800);
    traffic(600, 12, 1, BINS_UNIFORM, 100);
    marker();
    traffic(600, 12, 1, BINS_UNIFORM, 100);
    marker();
  endtask

  // --------------------------------------------------------------------
  // drops: closer markers, and a full crossing FIFO under pt_ready low
  // --------------------------------------------------------------------
  task run_drops();
    make_scene(random32());
    power_up();
    emissions(16);
    traffic(600, 12, 2, BINS_UNIFORM, 100);
    marker();
    emissions(2);
    idle(700);

    // The second marker waits for the scrub of a line that has just begun,
    // so 64 records fit behind it and the rest are dropped. Few echoes are
    // pending at the first, so its flush is short.
    traffic(16, 40, 0, BINS_UNIFORM, 100);
    marker();
    marker();
    holding = 1'b1;
    traffic(CROSSING_DEPTH, 12, 0, BINS_UNIFORM, 100);
    echoes(40, BINS_UNIFORM);
    idle(10);
    if (drops_expected != 40)
      error("setup: the second marker's stall does not drop 40 records");
    release_held();
    expect_drops("closer markers");
    idle(900);
    offer(echo_record(2, 400));
    emissions(2);
    traffic(700, 12, 2, BINS_UNIFORM, 100);
    marker();
    traffic(100, 12, 2, BINS_UNIFORM, 100);

    // pt_ready low: 16 points, 64 records in the crossing FIFO, then drops.
    // The records next to both limits change nothing.
    stall_until_full();
    for (int n = 0; n < 3; n++)
      offer(idle_config_record());
    traffic(CROSSING_DEPTH - 6, 15, 0, BINS_UNIFORM, 100);
    for (int n = 0; n < 6; n++)
      offer(idle_config_record());
    echoes(10, BINS_UNIFORM);
    idle(10);
    if (drops_expected != 53)
      error("setup: the full crossing FIFO does not drop 13 records");
    release_held();
    expect_drops("pt_ready low");
    ready_mode = READY_HIGH;
    idle(20);
    offer(echo_record(0, 10));
    emissions(2);
    traffic(300, 12, 2, BINS_UNIFORM, 100);
    marker();
    traffic(700, 12, 2, BINS_UNIFORM, 100);

    // st_drops saturates at 255
    stall_until_full();
    for (int n = 0; n < 3; n++)
      offer(idle_config_record());
    traffic(CROSSING_DEPTH - 6, 15, 0, BINS_UNIFORM, 100);
    for (int n = 0; n < 6; n++)
      offer(idle_config_record());
    echoes(230, BINS_UNIFORM);
    release_held();
    expect_drops("saturation");
    ready_mode = READY_HIGH;
    idle(20);
    offer(echo_record(1, 20));
    traffic(200, 12, 2, BINS_UNIFORM, 100);

    // A reset of the front end alone clears st_overflow and st_drops
    idle(10);
    assert_fe_reset();
    idle(20);
    release_resets(1'b0, 1'b1);
    wait_for_ready();
    traffic(300, 12, 2, BINS_UNIFORM, 100);
    marker();
    traffic(50, 12, 2, BINS_UNIFORM, 100);
  endtask

  // --------------------------------------------------------------------
  // stall: pt_ready low across a flush and across early decisions
  // --------------------------------------------------------------------
  task run_stall();
    int early_before;
    make_scene(random32());
    power_up();
    emissions(16);
    ready_mode = READY_RANDOM;
    ready_duty = 60;
    traffic(800, 12, 2, BINS_SWEEP, 50);
    for (int c = 0; c < 4; c++)
      if (model.pending_count(c) != 16)
        error($sformatf("setup: channel %0d has %0d echoes pending", c, model.pending_count(c)));

    // Flush into a full output FIFO
    drain();
    ready_mode = READY_LOW;
    wait_core(4);
    marker();
    traffic(40, 15, 2, BINS_SWEEP, 100);
    wait_core(300);
    if (vif.st_flush !== 1'b1)
      error("st_flush is low while a flush waits for room in the output FIFO");
    if (vif.pt_valid !== 1'b1)
      error("pt_valid is low with flush points waiting");
    ready_mode = READY_RANDOM;
    ready_duty = 25;
    wait_core(300);
    ready_mode = READY_HIGH;
    traffic(300, 12, 2, BINS_SWEEP, 100);

    // Early decisions of channel 1 into a full output FIFO
    drain();
    ready_mode = READY_LOW;
    wait_core(4);
    early_before = model.early_made;
    for (int n = 0; n < 45; n++) begin
      offer(emission_record(1));
      if (n % 3 == 0)
        offer(echo_record(2 + n % 2, pick_bin(2, BINS_SWEEP)));
    end
    if (model.early_made - early_before < 16)
      error($sformatf("setup: channel 1 has %0d early decisions, not 16", model.early_made - early_before));
    wait_core(200);
    ready_mode = READY_RANDOM;
    ready_duty = 30;
    traffic(200, 20, 2, BINS_SWEEP, 60);

    // Random back-pressure over whole lines
    ready_duty = 70;
    for (int line = 0; line < 2; line++) begin
      traffic(900, 15, 2, BINS_SWEEP, 50);
      marker();
    end
    traffic(100, 15, 2, BINS_SWEEP, 50);
  endtask

  // --------------------------------------------------------------------
  // scrub: bins silent for 3 to 16 lines read as empty
  // --------------------------------------------------------------------
  bit [31:0] silent_words [6];

  // A line of channels 0 to 2, with a lone echo of channel 3 whose zone 2
  // hypothesis equals the range of a silent word. A stale word would pull
  // its decision to zone 2.
  task scrub_line(int probe_bin, int probe_word);
    bit [31:0] echo_time;
    traffic(40, 15, 0, BINS_UNIFORM, 100);
    offer(emission_record(3));
    if (probe_bin >= 0) begin
      echo_time = emission_times[3][2] + {8'd0, silent_words[probe_word][19:0], 4'd8};
      offer(echo_record_at(3, probe_bin, echo_time));
    end
    offer(emission_record(3));
    marker();
    idle(560);
  endtask

  // Channel 3 writes 16 bins, and six lines then look them up only once
  // the scrub of the write slot has finished. Each echo names the range of
  // its bin's word in one of zones 1 to 7 and no other, and the weights
  // make that word decide it: the word of line n-1 in the first three
  // lines, so that each slot is read as n-1, and of line n-2 in the others.
  task late_lookups();
    int        probe_bins [16];
    bit [31:0] word;
    bit [31:0] echo_time;
    int        zone;
    int        back;
    for (int n = 0; n < 16; n++) begin
      probe_bins[n] = 400 + 5 * n;
      offer(echo_record_at(3, probe_bins[n], emission_times[3][0] + 32'(5000 + 1500 * n)));
    end
    marker();
    for (int line = 0; line < 6; line++) begin
      idle(900);
      back = (line < 3) ? 1 : 2;
      offer(config_record(1, (back == 1) ? 16'd15 : 16'd0));
      offer(config_record(2, (back == 2) ? 16'd15 : 16'd0));
      for (int n = 0; n < 16; n++) begin
        word = model.store[(model.line + 3 - back) % 3][3][probe_bins[n]];
        if (word[29:24] == 0)
          error($sformatf("setup: bin %0d of channel 3 is empty in line n-%0d", probe_bins[n], back));
        zone      = 1 + (line + n) % 7;
        echo_time = emission_times[3][zone] + {8'd0, word[19:0], 4'd8};
        offer(echo_record_at(3, probe_bins[n], echo_time));
      end
      marker();
    end
    idle(900);
  endtask

  task run_scrub();
    int silent_bins [6];
    make_scene(random32());
    add_shadow("no scrubber", 0);
    add_shadow("no scrubber but the tag compared on read", 1);
    channel_limit = 3;
    power_up();
    emissions(16);

    // Line 0: channel 3 writes six bins, the others run at random bins
    silent_bins = '{40, 90, 140, 190, 240, 290};
    for (int n = 0; n < 6; n++) begin
      offer(echo_record(3, silent_bins[n]));
      offer(emission_record(3));
      traffic(6, 10, 0, BINS_UNIFORM, 100);
    end
    marker();
    for (int n = 0; n < 6; n++) begin
      silent_words[n] = model.store[0][3][silent_bins[n]];
      if (silent_words[n][29:24] == 0)
        error($sformatf("setup: bin %0d of channel 3 is empty after line 0", silent_bins[n]));
    end
    idle(560);

    // Lines 1 to 16: channel 3 probes each bin of line 0 once
    for (int line = 1; line <= 16; line++) begin
      case (line)
        1:  scrub_line(silent_bins[0], 0);
        2:  scrub_line(silent_bins[1], 1);
        4:  scrub_line(silent_bins[2], 2);
        13: scrub_line(silent_bins[3], 3);
        14: scrub_line(silent_bins[4], 4);
        16: scrub_line(silent_bins[5], 5);
        default: scrub_line(-1, 0);
      endcase
    end

    late_lookups();
  endtask

  // --------------------------------------------------------------------
  // early: one channel with emissions only, and echoes before emissions
  // --------------------------------------------------------------------
  task run_early();
    make_scene(random32());
    power_up();

    // An echo ahead of every emission of its channel
    offer(echo_record(1, 33));
    emissions(16);

    // Channel 0 collects 16 echoes over several emissions
    for (int n = 0; n < 16; n++) begin
      offer(echo_record(0, pick_bin(0, BINS_SWEEP)));
      if (n % 2 == 1)
        offer(emission_record(0));
      offer(echo_record(1 + n % 3, pick_bin(1 + n % 3, BINS_SWEEP)));
    end

    // 70 emissions of channel 0 and no echo, the others echoing
    for (int n = 0; n < 70; n++) begin
      offer(emission_record(0));
      offer(echo_record(1 + n % 3, pick_bin(1 + n % 3, BINS_SWEEP)));
      offer(echo_record(1 + (n + 1) % 3, pick_bin(1 + (n + 1) % 3, BINS_SWEEP)));
      if (n % 4 == 0)
        offer(emission_record(1 + n % 3));
    end
    if (model.early_made < 16)
      error($sformatf("setup: %0d early decisions, 16 wanted", model.early_made));
    if (model.pending_count(0) != 0)
      error("setup: channel 0 still has echoes pending");

    // Channel 0 again, with its ring written past one turn
    traffic(400, 20, 2, BINS_SWEEP, 100);
    marker();

    // Early decisions in every channel at once
    echoes(80, BINS_SWEEP);
    emissions(30);
    traffic(500, 20, 2, BINS_SWEEP, 100);
    marker();
  endtask

  // --------------------------------------------------------------------
  // config: record order of configuration, bins 0 and 511, time wrap
  // --------------------------------------------------------------------
  task edge_bins(int c);
    offer(echo_record(c, 0));
    offer(echo_record(c, 1));
    offer(echo_record(c, 511));
    offer(echo_record(c, 510));
  endtask

  task run_config();
    make_scene(32'hFFFF_0000);
    add_shadow("configuration one record late", 2);
    add_shadow("neighbor bins wrapping at 0 and 511", 3);
    power_up();
    emissions(16);

    // Lines with returns at both ends of the scan, across the time wrap
    for (int line = 0; line < 3; line++) begin
      for (int n = 0; n < 30; n++) begin
        edge_bins(n % 4);
        if (n % 2 == 0)
          offer(emission_record(n % 4));
      end
      traffic(200, 15, 0, BINS_UNIFORM, 100);
      marker();
      idle(700);
    end

    // Base zone changes with echoes pending
    traffic(100, 15, 0, BINS_UNIFORM, 100);
    offer(config_record(0, 16'h0003));
    traffic(60, 15, 0, BINS_UNIFORM, 100);
    offer(config_record(0, 16'hFFF9));
    traffic(60, 15, 0, BINS_UNIFORM, 100);
    offer(config_record(0, 16'h0001));
    traffic(40, 15, 0, BINS_UNIFORM, 100);
    offer(config_record(0, 16'h0000));

    // Every register written right behind an echo, at the full rate
    for (int n = 0; n < 60; n++) begin
      int c;
      c = n % 4;
      offer(echo_record(c, pick_bin(c, BINS_UNIFORM)));
      case (n % 6)
        0: offer(config_record(1, 16'(random32())));
        1: offer(config_record(2, 16'(random32())));
        2: offer(config_record(3, 16'(random32())));
        3: offer(config_record(4, 16'(random32())));
        4: offer(config_record(0, 16'(between(0, 2))));
        default: offer(idle_config_record());
      endcase
      offer(echo_record(c, pick_bin(c, BINS_UNIFORM)));
      if (n % 3 == 0)
        offer(emission_record(c));
    end
    marker();
    idle(700);
    for (int n = 0; n < 30; n++) begin
      edge_bins(n % 4);
      if (n % 5 == 0)
        offer(random_config_record());
      if (n % 2 == 0)
        offer(emission_record(n % 4));
    end
    traffic(300, 15, 5, BINS_UNIFORM, 100);
    marker();
    idle(700);
    for (int n = 0; n < 20; n++)
      edge_bins(n % 4);
    marker();
  endtask

  // --------------------------------------------------------------------
  // random: mixes, rates and back-pressure drawn from the seed
  // --------------------------------------------------------------------
  task run_random();
    int lines;
    make_scene(random32());
    power_up();
    emissions(between(0, 16));
    lines = between(4, 6);
    for (int line = 0; line < lines; line++) begin
      int emission_percent;
      int config_percent;
      int rate;
      emission_percent = between(8, 30);
      config_percent   = between(0, 8);
      rate             = between(35, 65);
      ready_mode       = (below(4) == 0) ? READY_HIGH : READY_RANDOM;
      ready_duty       = between(70, 95);
      spurious_percent = between(0, 15);
      traffic(between(800, 1000), emission_percent, config_percent, below(3), rate);
      if (below(3) == 0) begin
        // one channel with emissions only
        int quiet;
        int count;
        quiet = below(4);
        count = between(24, 60);
        for (int n = 0; n < count; n++) begin
          offer(emission_record(quiet));
          offer(echo_record((quiet + 1 + below(3)) % 4, below(512)));
        end
      end
      marker();
    end
    traffic(200, 15, 3, BINS_UNIFORM, 50);
  endtask

  // --------------------------------------------------------------------
  // reset_fe_core_stopped: rst_fe_n while clk_core is stopped
  // --------------------------------------------------------------------
  task run_reset_fe_core_stopped();
    make_scene(random32());
    power_up();
    fe_reset_core_stopped_cases();
  endtask

  // Also run at the end of reset_fe. +case=NAME runs one case alone.
  task fe_reset_core_stopped_cases();
    string part;
    if (!$value$plusargs("case=%s", part))
      part = "all";
    if (part == "all" || part == "short")
      fe_reset_core_stopped("short pulse", 1'b0, 1'b0, 80, 0, 30, 1.0);
    if (part == "all" || part == "long")
      fe_reset_core_stopped("long pulse", 1'b0, 1'b0, 80, 40, 20, 2.2);
    if (part == "all" || part == "late")
      fe_reset_core_stopped("late restart", 1'b0, 1'b0, 80, 10, 300, 3.4);
    if (part == "all" || part == "after")
      fe_reset_core_stopped("stopped after the assertion", 1'b0, 1'b1, 0, 20, 20, 4.4);
    if (part == "all" || part == "stalled")
      fe_reset_core_stopped("pt_ready low", 1'b1, 1'b0, 20, 5, 30, 1.6);
    traffic(300, 15, 3, BINS_SWEEP, 100);
    marker();
  endtask

  // --------------------------------------------------------------------
  // reset_core_fe_stopped: rst_core_n while clk_fe is stopped
  // --------------------------------------------------------------------
  task run_reset_core_fe_stopped();
    make_scene(random32());
    power_up();
    core_reset_fe_stopped_cases();
  endtask

  // Also run at the end of reset_core. +case=NAME runs one case alone.
  task core_reset_fe_stopped_cases();
    string part;
    if (!$value$plusargs("case=%s", part))
      part = "all";
    if (part == "all" || part == "short")
      core_reset_fe_stopped("short pulse", 1'b0, 2.5, 700);
    if (part == "all" || part == "full")
      core_reset_fe_stopped("full crossing FIFO", 1'b1, 300.0, 13);
    emissions(16);
    traffic(300, 15, 3, BINS_SWEEP, 100);
    marker();
  endtask

  // ====================================================================
  // Run control
  // ====================================================================
  task finish_run();
    int waited;
    ready_mode = READY_HIGH;
    idle(20);
    waited = 0;
    while (model.outstanding() > 0 && waited < 30000) begin
      @(posedge vif.clk_core);
      waited++;
    end
    for (int c = 0; c < 4; c++)
      if (model.expected[c].size() > 0)
        error($sformatf("channel %0d: %0d points never sent, the first %s", c, model.expected[c].size(),
                        point_text(model.expected[c][0].data)));
    wait_core(400);
    if (held_records.size() > 0)
      error("records held by the bench were never applied");
    check_epoch(1'b0);
    expect_drops("end of run");
    foreach (shadows[s]) begin
      $display("sensitivity: the model with %s differs in %0d points", shadow_names[s], shadow_differences[s]);
      if (shadow_differences[s] == 0)
        error($sformatf("the run cannot tell the model with %s from the specified one", shadow_names[s]));
    end
    $display("run %s: %0d records taken, %0d ignored, %0d dropped, %0d errors",
             test_name, records_accepted, records_ignored, drops_expected, errors);
    if (!run_over) begin
      run_over = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  task run();
    $display("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":   run_workload();
      "reset_core": run_reset_core();
      "reset_fe":   run_reset_fe();
      "markers":    run_markers();
      "drops":      run_drops();
      "stall":      run_stall();
      "scrub":      run_scrub();
      "early":      run_early();
      "config":     run_config();
      "random":     run_random();
      "reset_fe_core_stopped": run_reset_fe_core_stopped();
      "reset_core_fe_stopped": run_reset_core_fe_stopped();
      default:      error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  endtask

endclass

// ======================================================================
// Top
// ======================================================================
module mpia_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FE_PERIOD_NS = 10.0;

  mpia_bench_if bus ();

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  baldachin dut (
    .clk_core      (bus.clk_core),
    .clk_fe        (bus.clk_fe),
    .rst_core_n    (bus.rst_core_n),
    .rst_fe_n      (bus.rst_fe_n),
    .fe_valid      (bus.fe_valid),
    .fe_record     (bus.fe_record),
    .pt_valid      (bus.pt_valid),
    .pt_data       (bus.pt_data),
    .pt_ready      (bus.pt_ready),
    .test_mode     (bus.test_mode),
    .scan_en       (bus.scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .st_ready      (bus.st_ready),
    .st_overflow   (bus.st_overflow),
    .st_drops      (bus.st_drops),
    .st_flush      (bus.st_flush),
    .st_early      (bus.st_early),
    .st_unresolved (bus.st_unresolved)
  );

  real       core_period_ns;
  int        watchdog_us;
  mpia_bench bench;

  // clocks
  // A stop request takes effect at the next falling edge, so a stopped
  // clock is always low and restarts with a full low half.
  initial begin
    bus.clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.692;
    bus.core_half_ns = core_period_ns / 2.0;
    bus.core_stop    = 1'b0;
    bus.core_parked  = 1'b0;
    #1.3;
    forever begin
      #(bus.core_half_ns) bus.clk_core = 1'b1;
      #(bus.core_half_ns) bus.clk_core = 1'b0;
      if (bus.core_stop === 1'b1) begin
        bus.core_parked = 1'b1;
        wait (bus.core_stop !== 1'b1);
        bus.core_parked = 1'b0;
      end
    end
  end

  initial begin
    bus.clk_fe    = 1'b0;
    bus.fe_stop   = 1'b0;
    bus.fe_parked = 1'b0;
    forever begin
      #(FE_PERIOD_NS / 2.0) bus.clk_fe = 1'b1;
      #(FE_PERIOD_NS / 2.0) bus.clk_fe = 1'b0;
      if (bus.fe_stop === 1'b1) begin
        bus.fe_parked = 1'b1;
        wait (bus.fe_stop !== 1'b1);
        bus.fe_parked = 1'b0;
      end
    end
  end

  // monitor and pt_ready
  always @(posedge bus.clk_core)
    if (bench != null)
      bench.sample_core();

  always @(negedge bus.clk_core)
    if (bench != null)
      bench.drive_ready();

  // watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 1500;
    #(watchdog_us * 1000.0);
    $display("ERROR %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    bus.test_mode = 1'b0;
    bus.scan_en   = 1'b0;
    scan_in       = '0;
    bus.pt_ready  = 1'b0;
    bus.fe_valid  = 1'b0;
    bus.fe_record = '0;
    bench         = null;
    #0.1;
    bench = new(bus, core_period_ns);
    bench.run();
  end

endmodule
