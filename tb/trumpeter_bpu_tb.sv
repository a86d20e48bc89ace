`timescale 1ns/1ps
// Self-checking top-level testbench of Trumpeter-BPU
module trumpeter_bpu_tb;
  import bpu_pkg::*;
  import bpu_model::*;
  import bpu_program::*;

  localparam int INIT_CYCLES = 256;
  localparam int CORE_RESET_MIN = 8;
  localparam int RING_RESET_MIN = 4;
  localparam int RUN_LIMIT_CYCLES = 200000;

  // Program regions, as line offsets in the program window
  localparam int MAIN_OFFSET = 'h10000;
  localparam int STRAIGHT_OFFSET = 'h20000;
  localparam int SHORT_OFFSET = 'h21000;
  localparam int CHAIN_OFFSET = 'h30000;
  localparam int LEAF_OFFSET = 'h30100;
  localparam int A_OFFSET = 'h40000;
  localparam int R4_OFFSET = 'h50000;
  localparam int STALE_OFFSET = 'h58000;
  localparam int STALE_SWEEP_LINES = 22;
  localparam int FLOOD_OFFSET = 'h60000;
  localparam int PARK_OFFSET = 'h60200;
  localparam int DEEP_OFFSET = 'h70000;
  localparam int FLOOD_LINES = 24;
  localparam int L2P_OFFSET = 'h48010;
  localparam int FILTER_OFFSET = 'h22000;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  int max_failures;
  int verbose;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic fetch_q_valid;
  logic fetch_q_ready;
  logic [111:0] fetch_q_data;
  logic fetch_fill_valid;
  logic fetch_fill_ready;
  logic [95:0] fetch_fill_data;
  logic fetch_probe_valid;
  logic fetch_probe_ready;
  logic [41:0] fetch_probe_addr;
  logic fetch_probe_resp_valid;
  logic fetch_probe_hit;
  logic be_redirect_valid;
  logic [63:0] be_redirect_data;
  logic be_train_valid;
  logic be_train_ready;
  logic [127:0] be_train_data;
  logic l2_pf_valid;
  logic [47:0] l2_pf_req;
  logic l2_pf_credit;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  trumpeter_bpu dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .fetch_q_valid          (fetch_q_valid),
    .fetch_q_ready          (fetch_q_ready),
    .fetch_q_data           (fetch_q_data),
    .fetch_fill_valid       (fetch_fill_valid),
    .fetch_fill_ready       (fetch_fill_ready),
    .fetch_fill_data        (fetch_fill_data),
    .fetch_probe_valid      (fetch_probe_valid),
    .fetch_probe_ready      (fetch_probe_ready),
    .fetch_probe_addr       (fetch_probe_addr),
    .fetch_probe_resp_valid (fetch_probe_resp_valid),
    .fetch_probe_hit        (fetch_probe_hit),
    .be_redirect_valid      (be_redirect_valid),
    .be_redirect_data       (be_redirect_data),
    .be_train_valid         (be_train_valid),
    .be_train_ready         (be_train_ready),
    .be_train_data          (be_train_data),
    .l2_pf_valid            (l2_pf_valid),
    .l2_pf_req              (l2_pf_req),
    .l2_pf_credit           (l2_pf_credit),
    .ring_in                (ring_in),
    .ring_out               (ring_out),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // Reference model, program and link models
  bpu_predictor_model tables;
  bpu_prefetch_model link;
  bpu_ring_model registers;
  bpu_program image;

  // Failures
  int failures;
  int cycle;

  // The run stops at the failure limit with $error, so that a simulator's
  // exit status shows the failure too
  function automatic void fail(string message);
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    failures++;
    if (failures >= max_failures) begin
      $error("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("  %s", message);
  endfunction

  // Clocks. The halves are rounded to whole picoseconds so that the period
  // stays exact.
  initial begin
    real high_ns;
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_period_ns = 10.0;
    #(3.7);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Core-domain reset state. The reset ends at edge R, the third rising edge
  // after rst_n rises, or in test mode the first; edges before R take no
  // transfer.
  bit core_reset_edge;
  bit core_running;
  int rise_edges;
  int reset_end_cycle;
  int pin_release_cycle;
  int fill_ready_rise;
  int train_ready_rise;
  int core_reset_count;
  bit first_reset_seen;
  int power_up_edges;
  event core_tick;

  // Configuration the core may hold: the ring's value and, for a while after
  // a change, the value before it
  config_t cfg_now;
  config_t cfg_past [$];
  int cfg_past_until [$];
  int config_bound;
  int predict_off_seen;
  int predict_on_seen;

  function automatic config_t default_config();
    config_t value;
    value.predict = 1'b1;
    value.prefetch = 1'b1;
    value.runahead = 5'd8;
    value.l2_credits = 4'd4;
    return value;
  endfunction

  function automatic config_t ring_config();
    config_t value;
    value.predict = registers.control[0];
    value.prefetch = registers.control[1];
    value.runahead = registers.runahead[4:0];
    value.l2_credits = registers.l2_credits[3:0];
    return value;
  endfunction

  function automatic void config_update(int deadline);
    config_t value;
    value = ring_config();
    if (value != cfg_now) begin
      cfg_past.push_back(cfg_now);
      cfg_past_until.push_back(deadline);
      cfg_now = value;
    end
  endfunction

  function automatic void config_hold(config_t value, int deadline);
    cfg_past.push_back(value);
    cfg_past_until.push_back(deadline);
  endfunction

  function automatic void config_expire();
    for (int i = cfg_past.size() - 1; i >= 0; i--) begin
      if (cfg_past_until[i] >= 0 && cfg_past_until[i] < cycle) begin
        cfg_past.delete(i);
        cfg_past_until.delete(i);
      end
    end
  endfunction

  // 0: every value the core may hold says no, 1: every one says yes, 2: either
  function automatic int predict_state();
    bit on;
    bit off;
    on = cfg_now.predict;
    off = !cfg_now.predict;
    foreach (cfg_past[i]) begin
      on |= cfg_past[i].predict;
      off |= !cfg_past[i].predict;
    end
    return (on && off) ? 2 : on ? 1 : 0;
  endfunction

  function automatic int prefetch_state();
    bit on;
    bit off;
    on = cfg_now.prefetch;
    off = !cfg_now.prefetch;
    foreach (cfg_past[i]) begin
      on |= cfg_past[i].prefetch;
      off |= !cfg_past[i].prefetch;
    end
    return (on && off) ? 2 : on ? 1 : 0;
  endfunction

  function automatic int runahead_of(config_t value);
    return (value.runahead == 5'd0) ? 1 : int'(value.runahead);
  endfunction

  function automatic int runahead_max();
    int result;
    result = runahead_of(cfg_now);
    foreach (cfg_past[i]) begin
      if (runahead_of(cfg_past[i]) > result) begin
        result = runahead_of(cfg_past[i]);
      end
    end
    return result;
  endfunction

  function automatic int credits_max();
    int result;
    result = int'(cfg_now.l2_credits);
    foreach (cfg_past[i]) begin
      if (int'(cfg_past[i].l2_credits) > result) begin
        result = int'(cfg_past[i].l2_credits);
      end
    end
    return result;
  endfunction

  function automatic int credits_min();
    int result;
    result = int'(cfg_now.l2_credits);
    foreach (cfg_past[i]) begin
      if (int'(cfg_past[i].l2_credits) < result) begin
        result = int'(cfg_past[i].l2_credits);
      end
    end
    return result;
  endfunction

  // Redirect log, by the number of redirects since the core reset
  logic [PC_W-1:0] redirect_target [64];
  logic [HIST_W-1:0] redirect_history [64];
  logic [RAS_PTR_W-1:0] redirect_ras [64];
  int redirect_cycle [64];
  int redirect_generation [64];
  int redirect_count;
  int redirects_total;
  int last_redirect_cycle;

  // Queue output stream
  bit q_was_valid;
  queue_entry_t q_seen;
  int q_present_cycle;
  bit q_taken_last;
  bit stream_has_last;
  bit stream_last_old;
  queue_entry_t stream_last;
  int stream_count;
  int stream_last_cycle;
  int old_after_redirect;
  bit expected_target_valid;
  logic [PC_W-1:0] expected_target;
  int epoch_transfers;
  int transfers_total;
  int exact_checked;
  int exact_skipped;
  bit exact_enabled;
  bit awaiting_fill;
  bit awaited_fill_started;
  queue_entry_t awaited_miss;
  int miss_entries;
  int refill_entries;
  int hit_entries;
  int l2_entries;
  int none_entries;
  int alternative_l2;
  int old_entries;

  // Fills
  fill_beat_t fill_queue [$];
  int fill_earliest [$];
  int fill_job [$];
  int fill_active_job;
  int fill_job_count;
  longint fill_beat_number;
  int fill_done_cycle [logic [44:0]];
  longint fill_done_beat [logic [44:0]];
  int fill_last_cycle;
  int fills_total;
  int fill_stale_policy;
  int fill_latency_min;
  int fill_latency_max;
  bit fill_port_enable;
  bit fill_ready_fell;

  // Fetch
  int q_ready_mode;
  int q_ready_percent;
  bit ready_high_since_redirect;
  int current_fetch_count;

  // Probes
  bit probe_was_valid;
  logic [LINE_W-1:0] probe_seen;
  int probe_present_cycle;
  bit probe_taken_last;
  int probe_ready_mode;
  int probe_ready_percent;
  logic [LINE_W-1:0] outstanding_line [$];
  int outstanding_tag [$];
  int reply_due [$];
  bit reply_hit [$];
  int reply_last_due;
  int reply_latency_min;
  int reply_latency_max;
  int icache_hit_percent;
  bit icache [logic [LINE_W-1:0]];
  logic [LINE_W-1:0] order_line [$];
  int order_mark [$];
  int order_limit [$];
  int probe_present_tag;
  int probes_total;
  int probe_cycles [$];
  bit record_probes;

  // Prefetch requests
  logic [LINE_W-1:0] candidate_line [$];
  int candidate_cycle [$];
  bit candidate_required [$];
  bit prefetch_liveness;
  int room_cycles;
  int l2_due [$];
  logic [LINE_W-1:0] l2_line [$];
  int l2_latency_min;
  int l2_latency_max;
  bit l2_hold_credits;
  int requests_total;
  int requests_since_reset;

  // Back end
  int be_state;
  logic [PC_W-1:0] be_pc;
  logic [PC_W-1:0] be_stack [$];
  int be_executions [logic [PC_W-1:0]];
  int be_epoch;
  queue_entry_t be_blocks [$];
  int be_block_count [$];
  bit be_pending;
  logic [PC_W-1:0] be_pending_pc;
  logic [2:0] be_pending_kind;
  bit be_pending_taken;
  logic [PC_W-1:0] be_pending_target;
  queue_entry_t be_pending_block;
  queue_entry_t be_exec_block;
  bit be_exec_valid;
  logic [2:0] be_exec_kind;
  bit be_exec_taken;
  logic [HIST_W-1:0] be_resume_history;
  logic [RAS_PTR_W-1:0] be_resume_ras;
  bit be_redirect_pending;
  redirect_t be_redirect_value;
  int be_redirect_cycle;
  int be_redirect_after;
  int be_delay_min;
  int be_delay_max;
  bit be_late_mode;
  int late_redirects;
  int mispredicts;
  logic [PC_W-1:0] be_start;
  int be_start_delay;
  bit be_auto_start;
  bit train_enable;
  int train_extra_percent;
  train_t train_queue [$];
  bit train_port_enable;
  int train_gap_percent;
  bit train_offering;
  bit train_decoys;
  int trains_total;
  int train_last_cycle;

  bit be_redirects;
  bit offer_in_reset;
  bit redirect_before_end;
  bit redirect_in_reset;
  bit q_ready_once;
  bit probe_ready_once;
  bit icache_fill;
  int max_outstanding;
  bit requested [logic [LINE_W-1:0]];
  int exact_returns;
  bit measuring;

  // Entries seen by fetch, kept while a test looks at them
  bit trace_on;
  queue_entry_t trace_entry [$];
  int trace_count [$];
  int trace_cycle [$];

  // Redirects from the test
  bit forced_pending;
  redirect_t forced_value;
  bit forced_reset_stack;
  bit forced_taken;

  // Driven values and transfers decided at the falling edge
  bit pend_q;
  bit pend_fill;
  bit pend_probe;
  bit pend_reply;
  bit pend_reply_hit;
  bit pend_redirect;
  bit pend_redirect_forced;
  redirect_t pend_redirect_value;
  bit pend_train;
  bit pend_l2;
  bit pend_credit;
  queue_entry_t pend_q_entry;
  fill_beat_t pend_fill_beat;
  logic [LINE_W-1:0] pend_probe_line;
  train_t pend_train_record;
  l2_request_t pend_l2_request;

  // Throughput measurement at the ports
  int max_hit_gap;
  int hit_gap_samples;
  int max_taken_gap;
  int taken_gap_samples;
  int max_l2_resume;
  int l2_resume_samples;
  bit rate_window;
  int rate_blocks;
  int rate_cycles;
  int rate_trains;

  // Status counters as the bench counts them since the core reset
  int count_hit;
  int count_miss;
  int count_fill;
  int count_redirect;

  // Ring domain
  int ring_cycle;
  bit ring_reset_edge;
  bit ring_running;
  int ring_rise_edges;
  logic [7:0] ring_send [$];
  logic [7:0] ring_byte;
  logic [7:0] ring_expected;
  bit ring_expected_valid;
  bit ring_capture;
  bit ring_capture_status;
  int ring_reads_done;
  logic [7:0] ring_read_value;
  int ring_writes_done;
  event ring_tick;

  // Status snapshot age limit, and the low byte of the bench's redirect
  // count at each of the last 16 ring_clk edges
  localparam int STATUS_AGE = 12;
  logic [7:0] redirect_seen [16];

  // Edges with the pin high that still belong to the reset, none in test mode
  function automatic int release_edges();
    return (scan_mode === 1'b1) ? 0 : 2;
  endfunction

  //------------------------------------------------------------------------
  // Resets of the bench's own models

  function automatic void reset_core_models();
    tables.core_reset();
    link.core_reset();
    redirect_count = 0;
    last_redirect_cycle = -100;
    q_was_valid = 1'b0;
    q_taken_last = 1'b0;
    stream_has_last = 1'b0;
    stream_count = 0;
    old_after_redirect = 0;
    expected_target_valid = 1'b0;
    epoch_transfers = 0;
    awaiting_fill = 1'b0;
    awaited_fill_started = 1'b0;
    fill_queue.delete();
    fill_earliest.delete();
    fill_job.delete();
    fill_active_job = -1;
    fill_done_cycle.delete();
    fill_done_beat.delete();
    current_fetch_count = 0;
    ready_high_since_redirect = 1'b0;
    probe_was_valid = 1'b0;
    probe_taken_last = 1'b0;
    outstanding_line.delete();
    outstanding_tag.delete();
    reply_due.delete();
    reply_hit.delete();
    reply_last_due = 0;
    order_line.delete();
    order_mark.delete();
    order_limit.delete();
    candidate_line.delete();
    candidate_cycle.delete();
    candidate_required.delete();
    room_cycles = 0;
    l2_due.delete();
    l2_line.delete();
    requests_since_reset = 0;
    be_state = 0;
    be_stack.delete();
    be_executions.delete();
    be_epoch = 0;
    be_blocks.delete();
    be_block_count.delete();
    be_pending = 1'b0;
    be_exec_valid = 1'b0;
    be_redirect_pending = 1'b0;
    train_queue.delete();
    train_offering = 1'b0;
    forced_pending = 1'b0;
    pend_q = 1'b0;
    pend_fill = 1'b0;
    pend_probe = 1'b0;
    pend_reply = 1'b0;
    pend_redirect = 1'b0;
    pend_train = 1'b0;
    pend_l2 = 1'b0;
    pend_credit = 1'b0;
    count_hit = 0;
    count_miss = 0;
    count_fill = 0;
    count_redirect = 0;
  endfunction

  //------------------------------------------------------------------------
  // Falling edge of clk: observe the outputs and drive the inputs

  function automatic void check_core_outputs();
    queue_entry_t entry;
    if (!first_reset_seen) begin
      return;
    end
    if ($isunknown({fetch_q_valid, fetch_fill_ready, fetch_probe_valid, be_train_ready, l2_pf_valid})) begin
      fail("control output unknown after reset");
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %h while scan_en is low", scan_out));
    end
    if (core_reset_edge) begin
      if (fetch_q_valid || fetch_fill_ready || fetch_probe_valid || be_train_ready || l2_pf_valid) begin
        fail($sformatf("port open during core reset (q_valid %0d fill_ready %0d probe_valid %0d train_ready %0d l2_valid %0d)",
                       fetch_q_valid, fetch_fill_ready, fetch_probe_valid, be_train_ready, l2_pf_valid));
      end
      return;
    end
    if (core_running && cycle < reset_end_cycle + INIT_CYCLES - 1) begin
      if (fetch_fill_ready || be_train_ready || fetch_q_valid || fetch_probe_valid || l2_pf_valid) begin
        fail($sformatf("port open during initialization, %0d cycles after the reset ended", cycle - reset_end_cycle));
      end
    end
    if (core_running && fill_ready_rise < 0 && fetch_fill_ready) begin
      fill_ready_rise = cycle + 1 - reset_end_cycle;
    end
    if (core_running && train_ready_rise < 0 && be_train_ready) begin
      train_ready_rise = cycle + 1 - reset_end_cycle;
    end
    if (core_running && cycle == reset_end_cycle + INIT_CYCLES + 80) begin
      if (!fetch_fill_ready && fill_queue.size() == 0) begin
        fail("fetch_fill_ready still low 80 cycles after initialization");
      end
      if (!be_train_ready && train_queue.size() == 0) begin
        fail("be_train_ready still low 80 cycles after initialization");
      end
    end

    // valid held with its data until the transfer
    entry = fetch_q_data;
    if (q_was_valid && !q_taken_last) begin
      if (!fetch_q_valid) begin
        fail("fetch_q_valid withdrawn before the transfer");
      end else if (entry != q_seen) begin
        fail($sformatf("fetch_q_data changed while waiting: %h to %h", q_seen, entry));
      end
    end
    if (fetch_q_valid && (!q_was_valid || q_taken_last)) begin
      q_present_cycle = cycle;
      if ($isunknown(fetch_q_data)) begin
        fail("fetch_q_data unknown while valid");
      end
    end
    q_was_valid = fetch_q_valid;
    q_seen = entry;
    if (probe_was_valid && !probe_taken_last) begin
      if (!fetch_probe_valid) begin
        fail("fetch_probe_valid withdrawn before the transfer");
      end else if (fetch_probe_addr != probe_seen) begin
        fail("fetch_probe_addr changed while waiting");
      end
    end
    if (fetch_probe_valid && (!probe_was_valid || probe_taken_last) && core_running) begin
      probe_present_cycle = cycle;
      probe_presented(fetch_probe_addr);
    end
    probe_was_valid = fetch_probe_valid;
    probe_seen = fetch_probe_addr;
    if (core_running && !fetch_fill_ready && fill_queue.size() > 0 && fetch_fill_valid) begin
      fill_ready_fell = 1'b1;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // The record at the head with its direction turned, so that a counter the
  // bench checks moves the wrong way if the block takes it
  function automatic train_t decoy_of(train_t value);
    train_t decoy;
    decoy = value;
    decoy.kind = BR_COND;
    decoy.taken = !value.taken;
    decoy.counter = 2'd1;
    decoy.hit = 1'b1;
    decoy.mispredict = 1'b1;
    return decoy;
  endfunction

  always @(negedge clk) begin
    bit next_runs;
    check_core_outputs();
    next_runs = rst_n && (core_running || rise_edges >= release_edges());
    if (next_runs && !core_running && release_edges() == 0 && be_auto_start && !be_redirect_pending) begin
      schedule_start();
    end
    pend_q = 1'b0;
    pend_fill = 1'b0;
    pend_probe = 1'b0;
    pend_reply = 1'b0;
    pend_redirect = 1'b0;
    pend_train = 1'b0;
    pend_l2 = 1'b0;
    pend_credit = 1'b0;

    // fetch takes queue entries
    case (q_ready_mode)
      0: fetch_q_ready = 1'b1;
      1: fetch_q_ready = chance(q_ready_percent);
      default: fetch_q_ready = 1'b0;
    endcase
    if (q_ready_once && next_runs) begin
      fetch_q_ready = 1'b1;
      q_ready_once = 1'b0;
    end
    if (!fetch_q_ready) begin
      ready_high_since_redirect = 1'b0;
    end
    pend_q = next_runs && fetch_q_valid && fetch_q_ready;
    pend_q_entry = fetch_q_data;

    // fill beats
    fetch_fill_valid = 1'b0;
    fetch_fill_data = {$urandom, $urandom, $urandom};
    if (next_runs && fill_port_enable && fill_queue.size() > 0 && fill_earliest[0] <= cycle + 1) begin
      fetch_fill_valid = 1'b1;
      fetch_fill_data = fill_queue[0];
      fill_active_job = fill_job[0];
    end
    pend_fill = fetch_fill_valid && fetch_fill_ready;
    pend_fill_beat = fetch_fill_data;
    if (offer_in_reset && (!core_running || cycle < reset_end_cycle + INIT_CYCLES - 1) && !fetch_fill_valid) begin
      fetch_fill_valid = 1'b1;
      pend_fill = 1'b0;
    end

    // tag probes and their replies
    case (probe_ready_mode)
      0: fetch_probe_ready = 1'b1;
      1: fetch_probe_ready = chance(probe_ready_percent);
      default: fetch_probe_ready = 1'b0;
    endcase
    if (probe_ready_once && next_runs) begin
      fetch_probe_ready = 1'b1;
      probe_ready_once = 1'b0;
    end
    pend_probe = next_runs && fetch_probe_valid && fetch_probe_ready;
    pend_probe_line = fetch_probe_addr;
    fetch_probe_resp_valid = 1'b0;
    fetch_probe_hit = 1'($urandom);
    if (next_runs && reply_due.size() > 0 && reply_due[0] <= cycle + 1) begin
      fetch_probe_resp_valid = 1'b1;
      fetch_probe_hit = reply_hit[0];
      pend_reply = 1'b1;
      pend_reply_hit = reply_hit[0];
    end

    // redirect
    be_redirect_valid = 1'b0;
    be_redirect_data = {$urandom, $urandom};
    if (next_runs && forced_pending) begin
      be_redirect_valid = 1'b1;
      be_redirect_data = forced_value;
      pend_redirect_forced = 1'b1;
    end else if (next_runs && be_redirect_pending && be_redirect_cycle <= cycle + 1 &&
                 (transfers_total >= be_redirect_after || cycle > be_redirect_cycle + 400)) begin
      be_redirect_valid = 1'b1;
      be_redirect_data = be_redirect_value;
      pend_redirect_forced = 1'b0;
    end
    pend_redirect = be_redirect_valid;
    if (!next_runs && redirect_in_reset) begin
      be_redirect_valid = 1'b1;
      be_redirect_data = {4'd6, 14'h2aaa, address(window_line(PARK_OFFSET), 5)};
    end
    if (!next_runs && rst_n && !core_running && rise_edges == 1 && redirect_before_end) begin
      // one edge too early: the block must not take it
      be_redirect_valid = 1'b1;
      be_redirect_data = {4'd5, 14'h1555, address(window_line(PARK_OFFSET), 3)};
    end
    pend_redirect_value = be_redirect_data;

    // training
    be_train_valid = 1'b0;
    be_train_data = {$urandom, $urandom, $urandom, $urandom};
    if (train_decoys && train_queue.size() > 0 && chance(50)) begin
      be_train_data = decoy_of(train_queue[0]);
    end
    if (next_runs && train_port_enable && train_queue.size() > 0 && (train_offering || !chance(train_gap_percent))) begin
      be_train_valid = 1'b1;
      be_train_data = train_queue[0];
      train_offering = 1'b1;
      // only the value at the edge that takes the record counts
      if (train_decoys && !be_train_ready) begin
        be_train_data = chance(50) ? decoy_of(train_queue[0]) : {$urandom, $urandom, $urandom, $urandom};
      end
    end
    pend_train = be_train_valid && be_train_ready;
    pend_train_record = be_train_data;
    if (offer_in_reset && (!core_running || cycle < reset_end_cycle + INIT_CYCLES - 1) && !be_train_valid) begin
      be_train_valid = 1'b1;
      pend_train = 1'b0;
    end

    // L2 requests and credits
    pend_l2 = next_runs && l2_pf_valid;
    pend_l2_request = l2_pf_req;
    l2_pf_credit = 1'b0;
    if (next_runs && !l2_hold_credits && l2_due.size() > 0 && l2_due[0] <= cycle + 1) begin
      l2_pf_credit = 1'b1;
      pend_credit = 1'b1;
    end
  end

  //------------------------------------------------------------------------
  // Rising edge of clk: the transfers decided above happen, unless the edge
  // is in reset

  always @(posedge clk) begin
    cycle++;
    q_taken_last = 1'b0;
    probe_taken_last = 1'b0;
    config_expire();
    if (rst_n && !core_running && rise_edges == 0) begin
      pin_release_cycle = cycle;
    end
    if (!rst_n) begin
      if (!core_reset_edge || core_running) begin
        core_reset_count++;
      end
      // outputs are judged from the second edge of the power-up reset on
      power_up_edges++;
      first_reset_seen = first_reset_seen || power_up_edges >= 2;
      core_reset_edge = 1'b1;
      core_running = 1'b0;
      rise_edges = 0;
      reset_core_models();
    end else if (!core_running && rise_edges < release_edges()) begin
      rise_edges++;
      core_reset_edge = 1'b1;
      reset_core_models();
      if (rise_edges == 2 && be_auto_start) begin
        schedule_start();
      end
    end else begin
      if (!core_running) begin
        core_running = 1'b1;
        reset_end_cycle = cycle;
        fill_ready_rise = -1;
        train_ready_rise = -1;
        // a test-mode pin released after the falling edge gets its start
        // redirect one edge later
        if (release_edges() == 0 && be_auto_start && !be_redirect_pending) begin
          schedule_start();
        end
        if (cfg_now != default_config()) begin
          config_hold(default_config(), cycle + config_bound);
        end
      end
      core_reset_edge = 1'b0;
      commit_core();
    end
    -> core_tick;
  end

  function automatic void commit_core();
    int predict;
    predict = predict_state();
    if (predict != 1) begin
      predict_off_seen = cycle;
    end
    if (predict != 0) begin
      predict_on_seen = cycle;
    end
    if (pend_probe) begin
      probe_transfer(pend_probe_line);
      probe_taken_last = 1'b1;
    end
    if (pend_q) begin
      q_taken_last = 1'b1;
      queue_transfer(pend_q_entry);
    end
    if (pend_redirect) begin
      redirect_taken(pend_redirect_value, pend_redirect_forced);
    end
    if (pend_fill) begin
      fill_transfer(pend_fill_beat);
    end
    if (pend_reply) begin
      probe_reply(pend_reply_hit);
    end
    if (pend_train) begin
      train_transfer(pend_train_record);
    end
    if (pend_l2) begin
      l2_request(pend_l2_request);
    end
    if (pend_credit) begin
      void'(l2_due.pop_front());
      if (icache_fill) begin
        icache[l2_line[0]] = 1'b1;
      end
      void'(l2_line.pop_front());
      link.credit();
    end
    prefetch_cycle();
    backend_cycle();

    // blocks keep coming while fetch takes them and fills are returned
    if (core_running && cycle > reset_end_cycle + INIT_CYCLES + 200 && q_ready_mode != 2 && fill_port_enable &&
        cycle - stream_last_cycle > 5000 && cycle - reset_end_cycle > 5000) begin
      fail("no queue entry for 5000 cycles");
      stream_last_cycle = cycle;
    end
    if (rate_window) begin
      rate_cycles++;
    end
  endfunction

  //------------------------------------------------------------------------
  // Queue entries

  function automatic int count_of_epoch(logic [EPOCH_W-1:0] epoch);
    int count;
    count = redirect_count;
    while (count > 0 && (count % 8) != int'(epoch)) begin
      count--;
    end
    return count;
  endfunction

  function automatic logic [PC_W-1:0] entry_address(queue_entry_t entry);
    return {entry.line, entry.start_slot};
  endfunction

  // Prediction fields against the program that the fills and training came from
  function automatic void check_program(queue_entry_t entry);
    branch_t branch;
    logic [SLOT_W-1:0] slot;
    for (int k = 0; k < 4; k++) begin
      if (entry.way[k].hit) begin
        slot = {entry.way[k].slot_high, 2'(k)};
        branch = image.branch_at({entry.line, slot});
        if (entry.way[k].kind == BR_NONE) begin
          if (image.mask(entry.line) != 16'd0) begin
            fail($sformatf("line %h has branches but way %0d holds a no-branch entry", entry.line, k));
          end
        end else if (entry.way[k].kind > BR_RETURN) begin
          fail($sformatf("way %0d reports reserved type %0d", k, entry.way[k].kind));
        end else if (branch.kind != entry.way[k].kind) begin
          fail($sformatf("way %0d reports a type %0d branch at %h slot %0d, the program has type %0d",
                         k, entry.way[k].kind, entry.line, slot, branch.kind));
        end
      end
    end
  endfunction

  // What follows a block of the same epoch
  function automatic void check_follow(queue_entry_t previous, queue_entry_t entry);
    logic [HIST_W-1:0] first_choice;
    logic [HIST_W-1:0] second_choice;
    logic [PC_W-1:0] next;
    branch_t branch;
    next = entry_address(entry);
    if (previous.miss) begin
      if (!entry.refill || entry.line != previous.line || entry.start_slot != previous.start_slot) begin
        fail($sformatf("after the miss entry of %h the next entry is %h slot %0d refill %0d",
                       previous.line, entry.line, entry.start_slot, entry.refill));
      end
      if (entry.history != previous.history || entry.ras_ptr != previous.ras_ptr) begin
        fail("refill entry does not keep the history and return-stack pointer of its miss entry");
      end
      return;
    end
    if (entry.refill) begin
      fail($sformatf("refill entry for %h without a miss entry before it", entry.line));
    end
    next_history(previous, first_choice, second_choice);
    if (entry.history != first_choice && entry.history != second_choice) begin
      fail($sformatf("history %h after a block with history %h (expected %h)", entry.history,
                     previous.history, first_choice));
    end
    if (entry.ras_ptr != next_ras_ptr(previous)) begin
      fail($sformatf("return-stack pointer %0d after a block with %0d taken %0d type %0d",
                     entry.ras_ptr, previous.ras_ptr, previous.taken, previous.taken_type));
    end
    if (!previous.taken) begin
      if (next != {previous.line + 42'd1, 4'd0}) begin
        fail($sformatf("block %h not taken is followed by %h", previous.line, next));
      end
      return;
    end
    if (expected_target_valid && next != expected_target) begin
      fail($sformatf("taken type %0d at %h slot %0d goes to %h, the model predicts %h", previous.taken_type,
                     previous.line, previous.end_slot, next, expected_target));
    end
    branch = image.branch_at({previous.line, previous.end_slot});
    if (previous.taken_type == BR_RETURN) begin
      // the stack's contents do not depend on the BTBs, so a known slot is
      // checked even where the lookup is not
      if (exact_enabled && !stream_last_old && tables.ras_known[previous.ras_ptr]) begin
        exact_returns++;
        if (next != tables.ras[previous.ras_ptr]) begin
          fail($sformatf("return at %h slot %0d goes to %h, the model's stack holds %h at %0d", previous.line,
                         previous.end_slot, next, tables.ras[previous.ras_ptr], previous.ras_ptr));
        end
      end
      if (!image.return_sites.exists(next) && next != '0) begin
        fail($sformatf("return at %h slot %0d goes to %h, which follows no call", previous.line,
                       previous.end_slot, next));
      end
    end else if (next != branch.target && next != branch.second_target) begin
      fail($sformatf("taken branch at %h slot %0d goes to %h, its target is %h", previous.line,
                     previous.end_slot, next, branch.target));
    end
  endfunction

  // Exact outcome from the model's tables, where every table it reads is known
  function automatic void check_exact(queue_entry_t entry, int count, bit old);
    prediction_t expected;
    int predict;
    bit off_during;
    bit on_during;
    expected_target_valid = 1'b0;
    // An entry may wait in the queue long after it was written, so it is
    // judged by every setting of CONTROL.predict since its epoch began
    off_during = predict_off_seen >= redirect_cycle[count % 64] - 1;
    on_during = predict_on_seen >= redirect_cycle[count % 64] - 1;
    predict = (off_during && on_during) ? 2 : off_during ? 0 : 1;
    if (!exact_enabled) begin
      return;
    end
    if (predict == 0) begin
      if (entry.source != SRC_NONE) begin
        fail($sformatf("source %0d with prediction disabled", entry.source));
      end
      return;
    end
    if (predict == 2 || entry.source == SRC_NONE) begin
      if (predict == 1 && entry.source == SRC_NONE && !entry.refill) begin
        expected = tables.lookup(entry.line, entry.start_slot, entry.history, entry.ras_ptr,
                                 redirect_generation[count % 64]);
        if (expected.tables_known && expected.source != SRC_MISS) begin
          fail($sformatf("source 3 for line %h, which the model finds with source %0d", entry.line,
                         expected.source));
        end
      end
      return;
    end
    expected = tables.lookup(entry.line, entry.start_slot, entry.history, entry.ras_ptr,
                             redirect_generation[count % 64]);
    if (!expected.tables_known) begin
      exact_skipped++;
      return;
    end
    exact_checked++;
    if (entry.source != expected.source) begin
      fail($sformatf("line %h source %0d, the model gives %0d", entry.line, entry.source, expected.source));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (expected.way_care[k]) begin
        if (entry.way[k].hit != expected.way[k].hit) begin
          fail($sformatf("line %h slot %0d way %0d hit %0d, the model gives %0d", entry.line,
                         entry.start_slot, k, entry.way[k].hit, expected.way[k].hit));
        end else if (entry.way[k].hit && (entry.way[k].slot_high != expected.way[k].slot_high ||
                                          entry.way[k].kind != expected.way[k].kind)) begin
          fail($sformatf("line %h way %0d holds slot %0d type %0d, the model gives slot %0d type %0d",
                         entry.line, k, {entry.way[k].slot_high, 2'(k)}, entry.way[k].kind,
                         {expected.way[k].slot_high, 2'(k)}, expected.way[k].kind));
        end
      end
      if (expected.counter_care[k] && entry.way[k].counter != expected.way[k].counter) begin
        fail($sformatf("line %h history %h counter bank %0d reads %0d, the model holds %0d",
                       entry.line, entry.history, k, entry.way[k].counter, expected.way[k].counter));
      end
    end
    if (entry.taken != expected.taken || (entry.taken && entry.end_slot != expected.end_slot)) begin
      if (entry.source == SRC_L2 && entry.taken == expected.alternative_taken &&
          (!entry.taken || entry.end_slot == expected.alternative_end_slot)) begin
        alternative_l2++;
      end else begin
        fail($sformatf("line %h taken %0d at slot %0d, the model gives taken %0d at slot %0d", entry.line,
                       entry.taken, entry.end_slot, expected.taken, expected.end_slot));
      end
    end else if (entry.taken && expected.target_known && !old) begin
      expected_target_valid = 1'b1;
      expected_target = expected.target;
    end
  endfunction

  function automatic string entry_text(queue_entry_t entry);
    string text;
    text = $sformatf("%h.%0d src %0d ep %0d h %h p %0d", entry.line, entry.start_slot, entry.source, entry.epoch,
                     entry.history, entry.ras_ptr);
    if (entry.taken) begin
      text = {text, $sformatf(" taken %0d@%0d", entry.taken_type, entry.end_slot)};
    end
    if (entry.miss) text = {text, " miss"};
    if (entry.first) text = {text, " first"};
    if (entry.refill) text = {text, " refill"};
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" w%0d:%0d/%0d/%0d/c%0d", k, entry.way[k].hit, {entry.way[k].slot_high, 2'(k)},
                              entry.way[k].kind, entry.way[k].counter)};
    end
    return text;
  endfunction

  function automatic void queue_transfer(queue_entry_t entry);
    int count;
    bit old;
    string message;
    logic [44:0] key;
    if (verbose > 0) begin
      $display("%0d Q %s", cycle, entry_text(entry));
    end
    count = count_of_epoch(entry.epoch);
    old = count < redirect_count;
    transfers_total++;
    if (rate_window) begin
      rate_blocks++;
    end
    if (count <= 0) begin
      fail($sformatf("entry with epoch %0d before any redirect (%0d taken)", entry.epoch, redirect_count));
      return;
    end
    if (stream_has_last && count < stream_count) begin
      fail($sformatf("entry of epoch %0d after an entry of a newer epoch", entry.epoch));
      return;
    end
    if (old) begin
      old_entries++;
      if (cycle > last_redirect_cycle) begin
        old_after_redirect++;
        if (old_after_redirect > 1) begin
          fail($sformatf("second entry of an older epoch (%0d) after the redirect at cycle %0d",
                         entry.epoch, last_redirect_cycle));
        end
      end
    end
    message = entry_consistency(entry);
    if (message != "") begin
      fail($sformatf("entry %h: %s", entry.line, message));
    end
    check_program(entry);

    // start of an epoch, or the block after the previous one
    if (!stream_has_last || count > stream_count) begin
      if (!entry.first || entry.refill) begin
        fail($sformatf("first entry of epoch %0d has first %0d refill %0d", entry.epoch, entry.first, entry.refill));
      end
      if (entry_address(entry) != redirect_target[count % 64] || entry.history != redirect_history[count % 64] ||
          entry.ras_ptr != redirect_ras[count % 64]) begin
        fail($sformatf("first entry of epoch %0d at %h history %h pointer %0d, the redirect gave %h %h %0d",
                       entry.epoch, entry_address(entry), entry.history, entry.ras_ptr,
                       redirect_target[count % 64], redirect_history[count % 64], redirect_ras[count % 64]));
      end
      expected_target_valid = 1'b0;
      epoch_transfers = 0;
      awaiting_fill = 1'b0;
    end else begin
      if (entry.first) begin
        fail("entry with first set in the middle of an epoch");
      end
      check_follow(stream_last, entry);
    end

    // a refill follows the last beat of its fill
    if (entry.refill) begin
      key = {entry.epoch, entry.line};
      if (!fill_done_cycle.exists(key) || fill_done_cycle[key] >= q_present_cycle) begin
        fail($sformatf("refill entry for %h queued before the last beat of its fill", entry.line));
      end else begin
        tables.fill_landed(fill_done_beat[key]);
      end
      refill_entries++;
    end
    check_exact(entry, count, old);

    // model updates
    if (!old) begin
      tables.ras_update(entry);
    end
    if (entry.source == SRC_L2) begin
      tables.l2_refill(entry.line, redirect_generation[count % 64], old);
    end
    case (entry.source)
      SRC_L1: hit_entries++;
      SRC_L2: l2_entries++;
      SRC_MISS: miss_entries++;
      default: none_entries++;
    endcase
    if (entry.source == SRC_L1) begin
      count_hit++;
    end
    if (entry.miss) begin
      count_miss++;
    end
    if (measuring) begin
      measure_transfer(entry, count);
    end
    if (trace_on) begin
      trace_entry.push_back(entry);
      trace_count.push_back(count);
      trace_cycle.push_back(cycle);
    end
    stream_has_last = 1'b1;
    stream_last_old = old;
    stream_last = entry;
    stream_count = count;
    stream_last_cycle = cycle;
    epoch_transfers++;
    probe_order(entry, count);

    // fetch: discard by epoch, fetch miss entries, deliver the rest
    if (count == current_fetch_count) begin
      if (entry.miss) begin
        awaiting_fill = 1'b1;
        awaited_fill_started = 1'b0;
        awaited_miss = entry;
        fill_job_add(entry);
      end else begin
        be_blocks.push_back(entry);
        be_block_count.push_back(count);
      end
    end
  endfunction

  // Gaps between blocks, measured while fetch has been ready since the
  // redirect, so that each block reaches the port in the cycle after its
  // queue write, and without training or fills in the last 64 cycles
  function automatic void measure_transfer(queue_entry_t entry, int count);
    int gap;
    bit quiet;
    if (!stream_has_last || count != stream_count || !ready_high_since_redirect) begin
      return;
    end
    quiet = cycle - train_last_cycle > 64 && cycle - fill_last_cycle > 64 && train_queue.size() == 0;
    if (!quiet) begin
      return;
    end
    gap = cycle - stream_last_cycle;
    if (stream_last.source == SRC_L1 && !stream_last.taken && !stream_last.miss && entry.source == SRC_L1) begin
      hit_gap_samples++;
      if (gap > max_hit_gap) begin
        max_hit_gap = gap;
      end
    end
    if (stream_last.source == SRC_L1 && stream_last.taken && entry.source == SRC_L1) begin
      taken_gap_samples++;
      if (gap > max_taken_gap) begin
        max_taken_gap = gap;
      end
    end
    if (stream_last.source == SRC_L1 && !stream_last.taken && entry.source == SRC_L2) begin
      l2_resume_samples++;
      if (gap > max_l2_resume) begin
        max_l2_resume = gap;
      end
      if (gap > 6) begin
        fail($sformatf("block %h from an L2 hit queued %0d cycles after its L1 lookup missed", entry.line, gap));
      end
    end
  endfunction

  //------------------------------------------------------------------------
  // Redirects

  function automatic void redirect_taken(redirect_t value, bit forced);
    bit hidden;
    int slot;
    if (verbose > 0) begin
      $display("%0d R %h h %h p %0d%s", cycle, value.target, value.history, value.ras_ptr, forced ? " forced" : "");
    end
    // Blocks queued after the last one shown may be dropped now, and their
    // lookups and return-stack pushes do not show at the ports. None are
    // there before initialization ends, or while the predictor waits for the
    // fill of a miss entry that fetch has taken.
    hidden = cycle >= reset_end_cycle + INIT_CYCLES - 8;
    if (hidden && stream_has_last && stream_count == redirect_count && stream_last.miss && awaiting_fill &&
        !awaited_fill_started && !q_was_valid) begin
      hidden = 1'b0;
    end
    if (hidden) begin
      tables.hidden_lookups();
    end
    redirect_count++;
    redirects_total++;
    count_redirect++;
    slot = redirect_count % 64;
    redirect_target[slot] = value.target;
    redirect_history[slot] = value.history;
    redirect_ras[slot] = value.ras_ptr;
    redirect_cycle[slot] = cycle;
    redirect_generation[slot] = tables.generation;
    last_redirect_cycle = cycle;
    old_after_redirect = 0;
    ready_high_since_redirect = fetch_q_ready;
    current_fetch_count = redirect_count;
    awaiting_fill = 1'b0;
    foreach (fill_done_cycle[key]) begin
      if (key[44:42] == 3'(redirect_count % 8)) begin
        fill_done_cycle.delete(key);
        fill_done_beat.delete(key);
      end
    end
    fill_jobs_redirect();
    order_line.delete();
    order_mark.delete();
    order_limit.delete();
    foreach (candidate_required[i]) begin
      candidate_required[i] = 1'b0;
    end
    backend_redirect(value, forced);
  endfunction

  //------------------------------------------------------------------------
  // Fetch: fills of miss entries

  function automatic void fill_job_add(queue_entry_t entry);
    fill_beat_t beats [$];
    int earliest;
    image.fill_beats(entry.line, entry.epoch, beats);
    earliest = cycle + $urandom_range(fill_latency_max, fill_latency_min);
    fill_job_count++;
    foreach (beats[i]) begin
      fill_queue.push_back(beats[i]);
      fill_earliest.push_back(earliest);
      fill_job.push_back(fill_job_count);
    end
  endfunction

  // Fills of an older epoch that have not started are sent or dropped. A
  // fill whose first beat has been offered is always completed.
  function automatic void fill_jobs_redirect();
    bit drop;
    int job;
    job = -1;
    drop = 1'b0;
    for (int i = 0; i < fill_queue.size(); i++) begin
      if (fill_job[i] != job) begin
        job = fill_job[i];
        drop = (fill_stale_policy == 1) || (fill_stale_policy == 2 && chance(50));
      end
      if (drop && fill_job[i] != fill_active_job) begin
        fill_queue.delete(i);
        fill_earliest.delete(i);
        fill_job.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void fill_transfer(fill_beat_t beat);
    logic [44:0] key;
    if (verbose > 0) begin
      $display("%0d F %h slot %0d type %0d target %h ep %0d%s", cycle, beat.line, beat.slot, beat.kind, beat.target,
               beat.epoch, beat.last ? " last" : "");
    end
    void'(fill_queue.pop_front());
    void'(fill_earliest.pop_front());
    void'(fill_job.pop_front());
    if (beat.last) begin
      fill_active_job = -1;
    end
    fill_beat_number++;
    fills_total++;
    fill_last_cycle = cycle;
    tables.fill_beat(beat, fill_beat_number);
    if (awaiting_fill && beat.line == awaited_miss.line && beat.epoch == awaited_miss.epoch) begin
      awaited_fill_started = 1'b1;
    end
    if (beat.last) begin
      key = {beat.epoch, beat.line};
      fill_done_cycle[key] = cycle;
      fill_done_beat[key] = fill_beat_number;
      count_fill++;
    end
  endfunction

  //------------------------------------------------------------------------
  // Tag probes, replies and L2 requests

  function automatic bit icache_lookup(logic [LINE_W-1:0] line);
    if (!icache.exists(line)) begin
      icache[line] = chance(icache_hit_percent);
    end
    return icache[line];
  endfunction

  // A probe belongs to the epoch in which it was first presented. Around a
  // redirect the scanner may still present a probe chosen before the flush.
  function automatic void probe_presented(logic [LINE_W-1:0] line);
    int latest;
    latest = redirect_cycle[redirect_count % 64];
    if (redirect_count == 0 || probe_present_cycle > latest + 2) begin
      probe_present_tag = redirect_count;
    end else if (probe_present_cycle <= latest) begin
      probe_present_tag = -2;
    end else begin
      probe_present_tag = -1;
    end
    if (prefetch_state() == 0) begin
      fail($sformatf("probe of %h presented while CONTROL.prefetch is 0", line));
    end
    if (verbose > 1) begin
      $display("%0d p %h tag %0d", cycle, line, probe_present_tag);
    end
    if (probe_present_tag != redirect_count) begin
      return;
    end
    // the block that fetch took at the edge that raised the probe
    if (stream_has_last && stream_last_cycle == cycle && stream_count == redirect_count &&
        stream_last.line == line) begin
      return;
    end
    order_line.push_back(line);
    order_mark.push_back(epoch_transfers);
    order_limit.push_back(runahead_max());
  endfunction

  function automatic void probe_transfer(logic [LINE_W-1:0] line);
    int due;
    if (verbose > 1) begin
      $display("%0d P %h", cycle, line);
    end
    probes_total++;
    if (record_probes) begin
      probe_cycles.push_back(cycle);
    end
    if (outstanding_line.size() >= 8) begin
      fail("a ninth probe outstanding");
    end
    outstanding_line.push_back(line);
    outstanding_tag.push_back(probe_present_tag);
    due = cycle + $urandom_range(reply_latency_max, reply_latency_min);
    if (due <= reply_last_due) begin
      due = reply_last_due + 1;
    end
    reply_last_due = due;
    reply_due.push_back(due);
    reply_hit.push_back(icache_lookup(line));
  endfunction

  // Probes come in queue order: each probe of this epoch is matched with the
  // next entry of its line that fetch takes
  function automatic void probe_order(queue_entry_t entry, int count);
    int distance;
    if (count != redirect_count) begin
      return;
    end
    if (order_line.size() > 0 && order_line[0] == entry.line) begin
      distance = epoch_transfers - 1 - order_mark[0];
      if (distance > order_limit[0] + 1) begin
        fail($sformatf("probe of %h made %0d entries ahead of fetch, RUNAHEAD allows %0d", entry.line,
                       distance, order_limit[0]));
      end
      void'(order_line.pop_front());
      void'(order_mark.pop_front());
      void'(order_limit.pop_front());
    end
    if (order_line.size() > 0 && epoch_transfers - order_mark[0] > order_limit[0] + 3) begin
      fail($sformatf("probe of %h matches no entry in queue order", order_line[0]));
      void'(order_line.pop_front());
      void'(order_mark.pop_front());
      void'(order_limit.pop_front());
    end
  endfunction

  function automatic void probe_reply(bit hit);
    logic [LINE_W-1:0] line;
    int tag;
    int waiting;
    bit required;
    void'(reply_due.pop_front());
    void'(reply_hit.pop_front());
    if (outstanding_line.size() == 0) begin
      fail("bench sent a reply with no probe outstanding");
      return;
    end
    line = outstanding_line.pop_front();
    tag = outstanding_tag.pop_front();
    if (verbose > 1) begin
      $display("%0d r %h hit %0d tag %0d", cycle, line, hit, tag);
    end
    if (hit || tag == -2 || (tag >= 0 && tag != redirect_count)) begin
      return;
    end
    if (tag == -1 && cycle - redirect_cycle[redirect_count % 64] > 64) begin
      return;
    end
    // A miss must be requested when it arrives with credits free and few
    // other misses waiting, since the block then has room to hold it
    waiting = 0;
    foreach (candidate_line[i]) begin
      if (cycle - candidate_cycle[i] < 16) begin
        waiting++;
      end
    end
    required = tag == redirect_count && waiting < 3 && !link.recently_requested(line) &&
               link.outstanding < credits_min();
    candidate_line.push_back(line);
    candidate_cycle.push_back(cycle);
    candidate_required.push_back(required);
  endfunction

  function automatic void l2_request(l2_request_t request);
    string message;
    bit found;
    if (verbose > 1) begin
      $display("%0d L2 %h seq %0d", cycle, request.line, request.sequence_number);
    end
    found = 1'b0;
    requests_total++;
    requests_since_reset++;
    for (int i = candidate_line.size() - 1; i >= 0; i--) begin
      if (candidate_line[i] == request.line) begin
        found = 1'b1;
        candidate_line.delete(i);
        candidate_cycle.delete(i);
        candidate_required.delete(i);
      end
    end
    if (!found) begin
      fail($sformatf("L2 request for %h without a missed probe of the current epoch", request.line));
    end
    message = link.request(request, credits_max());
    if (message != "") begin
      fail(message);
    end
    l2_due.push_back(cycle + $urandom_range(l2_latency_max, l2_latency_min));
    l2_line.push_back(request.line);
    requested[request.line] = 1'b1;
    if (link.outstanding > max_outstanding) begin
      max_outstanding = link.outstanding;
    end
  endfunction

  function automatic void prefetch_cycle();
    if (link.outstanding < credits_min()) begin
      room_cycles++;
    end else begin
      room_cycles = 0;
    end
    if (prefetch_liveness && candidate_line.size() > 0) begin
      foreach (candidate_line[i]) begin
        if (candidate_required[i] && cycle - candidate_cycle[i] > 64 && room_cycles > 64) begin
          fail($sformatf("missed line %h not requested %0d cycles after its reply", candidate_line[i],
                         cycle - candidate_cycle[i]));
          candidate_required[i] = 1'b0;
        end
      end
    end
    // A missed line may wait for a credit for as long as credits are held,
    // so the list is only trimmed when it grows long
    while (candidate_line.size() > 512) begin
      void'(candidate_line.pop_front());
      void'(candidate_cycle.pop_front());
      void'(candidate_required.pop_front());
    end
  endfunction

  //------------------------------------------------------------------------
  // Training

  function automatic void train_transfer(train_t record);
    train_offering = 1'b0;
    if (verbose > 0) begin
      $display("%0d T pc %h type %0d taken %0d h %h c %0d hit %0d mis %0d", cycle, record.pc, record.kind,
               record.taken, record.history, record.counter, record.hit, record.mispredict);
    end
    void'(train_queue.pop_front());
    tables.train(record);
    trains_total++;
    train_last_cycle = cycle;
    if (rate_window) begin
      rate_trains++;
    end
  endfunction

  //------------------------------------------------------------------------
  // Back end: executes the program along the correct path, compares it with
  // the delivered blocks, trains and redirects

  function automatic void schedule_start();
    forced_pending = 1'b0;
    be_state = 0;
    be_redirect_pending = 1'b1;
    be_redirect_value.target = be_start;
    be_redirect_value.history = 14'($urandom);
    be_redirect_value.ras_ptr = 4'($urandom);
    be_redirect_cycle = cycle + 1 + be_start_delay;
    be_redirect_after = 0;
  endfunction

  function automatic void backend_train(bit mispredict);
    train_t record;
    way_info_t way;
    int bank;
    if (!be_pending) begin
      return;
    end
    be_pending = 1'b0;
    if (mispredict) begin
      mispredicts++;
    end
    if (!train_enable) begin
      return;
    end
    if (be_pending_kind != BR_COND && !mispredict && !chance(train_extra_percent)) begin
      return;
    end
    bank = int'(be_pending_pc[1:0]);
    way = be_pending_block.way[bank];
    record = '0;
    record.pc = be_pending_pc;
    record.target = be_pending_target;
    record.kind = be_pending_kind;
    record.taken = be_pending_taken;
    record.history = be_pending_block.history;
    record.counter = way.counter;
    record.hit = way.hit && way.slot_high == be_pending_pc[3:2];
    record.mispredict = mispredict;
    train_queue.push_back(record);
  endfunction

  function automatic void backend_diverged();
    redirect_t value;
    queue_entry_t block;
    backend_train(1'b1);
    if (!be_redirects) begin
      be_state = 2;
      return;
    end
    block = be_exec_block;
    value.target = be_pc;
    value.history = block.history;
    value.ras_ptr = block.ras_ptr;
    if (be_exec_valid && be_exec_kind == BR_COND) begin
      value.history = {block.history[HIST_W-2:0], be_exec_taken};
    end
    if (be_exec_valid && be_exec_kind == BR_CALL) begin
      value.ras_ptr = block.ras_ptr + 4'd1;
    end
    if (be_exec_valid && be_exec_kind == BR_RETURN) begin
      value.ras_ptr = block.ras_ptr - 4'd1;
    end
    be_state = 2;
    be_redirect_pending = 1'b1;
    be_redirect_value = value;
    be_redirect_cycle = cycle + $urandom_range(be_delay_max, be_delay_min);
    be_redirect_after = be_late_mode ? transfers_total + 40 : 0;
  endfunction

  function automatic void backend_execute(logic [PC_W-1:0] at, queue_entry_t block, int slot);
    branch_t branch;
    int count;
    bit taken;
    logic [PC_W-1:0] target;
    branch = image.branch_at(at);
    be_exec_block = block;
    be_exec_valid = 1'b1;
    be_exec_kind = branch.kind;
    be_exec_taken = 1'b0;
    if (!is_branch_type(branch.kind)) begin
      be_exec_kind = BR_NONE;
      be_pc = at + 46'd1;
      return;
    end
    count = be_executions.exists(at) ? be_executions[at] : 0;
    be_executions[at] = count + 1;
    taken = image.resolve(at, count, target);
    if (branch.kind == BR_RETURN) begin
      target = (be_stack.size() > 0) ? be_stack.pop_back() : '0;
    end
    if (branch.kind == BR_CALL) begin
      be_stack.push_back(at + 46'd1);
      if (be_stack.size() > 64) begin
        void'(be_stack.pop_front());
      end
    end
    be_exec_taken = taken;
    be_pending = 1'b1;
    be_pending_pc = at;
    be_pending_kind = branch.kind;
    be_pending_taken = taken;
    be_pending_target = target;
    be_pending_block = block;
    be_pc = taken ? target : at + 46'd1;
  endfunction

  function automatic void backend_block(queue_entry_t block);
    int last_slot;
    logic [PC_W-1:0] at;
    logic [HIST_W-1:0] first_choice;
    logic [HIST_W-1:0] second_choice;
    last_slot = block.taken ? int'(block.end_slot) : 15;
    for (int s = int'(block.start_slot); s <= last_slot; s++) begin
      at = {block.line, 4'(s)};
      if (at != be_pc) begin
        backend_diverged();
        return;
      end
      backend_train(1'b0);
      backend_execute(at, block, s);
    end
    next_history(block, first_choice, second_choice);
    be_resume_history = first_choice;
    be_resume_ras = next_ras_ptr(block);
  endfunction

  function automatic void backend_cycle();
    while (be_blocks.size() > 0) begin
      queue_entry_t block;
      int count;
      block = be_blocks.pop_front();
      count = be_block_count.pop_front();
      if (be_state == 1 && count == be_epoch) begin
        backend_block(block);
      end
    end
  endfunction

  function automatic void backend_redirect(redirect_t value, bit forced);
    if (!forced && be_late_mode && be_redirect_after > 0 && transfers_total >= be_redirect_after) begin
      late_redirects++;
    end
    if (forced) begin
      forced_pending = 1'b0;
      forced_taken = 1'b1;
      if (forced_reset_stack) begin
        be_stack.delete();
      end
    end
    be_redirect_pending = 1'b0;
    be_pending = 1'b0;
    be_exec_valid = 1'b0;
    be_state = 1;
    be_pc = value.target;
    be_epoch = redirect_count;
    be_resume_history = value.history;
    be_resume_ras = value.ras_ptr;
  endfunction

  //------------------------------------------------------------------------
  // Ring master

  always @(negedge ring_clk) begin
    bit next_runs;
    if (first_reset_seen) begin
      if ($isunknown(ring_out) && !ring_reset_edge && ring_running) begin
        fail("ring_out unknown");
      end
      if (ring_reset_edge) begin
        if (ring_out !== 8'h00) begin
          fail($sformatf("ring_out %h during the ring reset", ring_out));
        end
      end else if (ring_expected_valid) begin
        if (ring_capture) begin
          ring_read_value = ring_out;
          ring_reads_done++;
          ring_capture = 1'b0;
          if (!ring_capture_status && ring_out !== ring_expected) begin
            fail($sformatf("ring read returned %h, the register holds %h", ring_out, ring_expected));
          end
        end else if (ring_out !== ring_expected) begin
          fail($sformatf("ring_out %h, expected %h", ring_out, ring_expected));
        end
      end
    end
    next_runs = ring_rst_n && (ring_running || ring_rise_edges >= release_edges());
    ring_byte = 8'h00;
    if (next_runs && ring_send.size() > 0) begin
      ring_byte = ring_send.pop_front();
    end
    ring_in = ring_byte;
  end

  always @(posedge ring_clk) begin
    bit owned_read;
    bit owned_write;
    logic [5:0] address;
    ring_cycle++;
    ring_expected_valid = 1'b0;
    if (!ring_rst_n || (!ring_running && ring_rise_edges < release_edges())) begin
      if (!ring_rst_n) begin
        ring_rise_edges = 0;
      end else begin
        ring_rise_edges++;
      end
      ring_reset_edge = 1'b1;
      ring_running = 1'b0;
      ring_capture = 1'b0;
      registers.ring_reset();
      config_update(-1);
    end else begin
      if (!ring_running) begin
        ring_running = 1'b1;
        foreach (cfg_past_until[i]) begin
          if (cfg_past_until[i] < 0) begin
            cfg_past_until[i] = cycle + config_bound;
          end
        end
      end
      ring_reset_edge = 1'b0;
      ring_expected = registers.forward(ring_byte, owned_read, address, owned_write);
      ring_expected_valid = 1'b1;
      if (owned_read) begin
        ring_capture = 1'b1;
        ring_capture_status = registers.is_status(address);
      end
      if (owned_write) begin
        ring_writes_done++;
        config_update(cycle + config_bound);
        if (verbose > 0) begin
          $display("%0d W ring %0d address %h data %h, core settles by %0d", cycle, ring_cycle, address, ring_byte,
                   cycle + config_bound);
        end
      end
    end
    redirect_seen[ring_cycle % 16] = 8'(count_redirect);
    -> ring_tick;
  end

  //------------------------------------------------------------------------
  // Sequencing tasks for the tests

  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_running();
    while (!core_running) begin
      @(core_tick);
    end
  endtask

  task automatic wait_initialized();
    wait_running();
    while (cycle < reset_end_cycle + INIT_CYCLES + 4) begin
      @(core_tick);
    end
  endtask

  // Asserted at a random point of the cycle, held for whole periods
  task automatic core_reset(int length);
    real offset;
    @(core_tick);
    offset = period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0));
    if (chance(50)) begin
      offset = offset + 0.5 * period_ns;
    end
    #(offset);
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    real offset;
    @(ring_tick);
    offset = ring_period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0));
    #(offset);
    ring_rst_n = 1'b0;
    #(ring_period_ns * length);
    ring_rst_n = 1'b1;
  endtask

  // Returns at the ring_clk edge that takes this frame's own data byte. Frames
  // already queued go out first, so counting owned writes would stop at theirs.
  task automatic ring_write(logic [5:0] address, logic [7:0] data, logic [7:0] hops = 8'd0);
    ring_send.push_back({2'b11, address});
    ring_send.push_back(hops);
    ring_send.push_back(data);
    while (ring_send.size() > 0) begin
      @(ring_tick);
    end
    if (hops != 8'd0) begin
      ring_cycles(2);
    end
  endtask

  task automatic ring_read(logic [5:0] address, output logic [7:0] data, input logic [7:0] hops = 8'd0);
    int done;
    ring_send.push_back({2'b10, address});
    ring_send.push_back(hops);
    ring_send.push_back(8'h5a);
    while (ring_send.size() > 0) begin
      @(ring_tick);
    end
    if (hops == 8'd0) begin
      done = ring_reads_done;
      while (ring_reads_done == done) begin
        @(ring_tick);
      end
      data = ring_read_value;
    end else begin
      ring_cycles(2);
      data = 8'h5a;
    end
  endtask

  // Wait until a write has reached the core
  task automatic config_settle();
    while (cfg_past.size() > 0) begin
      @(core_tick);
    end
  endtask

  task automatic redirect_to(logic [PC_W-1:0] target, logic [HIST_W-1:0] history = 14'h0,
                             logic [RAS_PTR_W-1:0] ras_ptr = 4'd0, bit reset_stack = 1'b1);
    forced_value.target = target;
    forced_value.history = history;
    forced_value.ras_ptr = ras_ptr;
    forced_reset_stack = reset_stack;
    forced_taken = 1'b0;
    forced_pending = 1'b1;
    while (!forced_taken) begin
      @(core_tick);
    end
  endtask

  // Continue the program where the back end stands
  task automatic resume_program();
    if (be_state == 2 || be_state == 0) begin
      redirect_to(be_redirect_value.target, be_redirect_value.history, be_redirect_value.ras_ptr, 1'b0);
    end else begin
      redirect_to(be_pc, be_resume_history, be_resume_ras, 1'b0);
    end
  endtask

  // Hold the predictor idle until every fill and training record has landed.
  // With hold set, fetch stays stopped and training off until release_hold().
  bit held_train;
  int held_mode;

  task automatic drain(bit hold = 1'b0);
    bit saved_train;
    int saved_mode;
    int limit;
    saved_train = train_enable;
    saved_mode = q_ready_mode;
    train_enable = 1'b0;
    q_ready_mode = 2;
    limit = cycle + 3000;
    while ((fill_queue.size() > 0 || train_queue.size() > 0) && cycle < limit) begin
      @(core_tick);
    end
    if (cycle >= limit) begin
      fail("fills or training records not taken while the predictor idles");
    end
    cycles(160);
    tables.drained();
    if (hold) begin
      held_train = saved_train;
      held_mode = saved_mode;
    end else begin
      train_enable = saved_train;
      q_ready_mode = saved_mode;
    end
  endtask

  task automatic release_hold();
    train_enable = held_train;
    q_ready_mode = held_mode;
  endtask

  function automatic void default_modes();
    q_ready_mode = 0;
    q_ready_percent = 85;
    probe_ready_mode = 1;
    probe_ready_percent = 70;
    reply_latency_min = 1;
    reply_latency_max = 6;
    icache_hit_percent = 60;
    fill_stale_policy = 2;
    fill_latency_min = 2;
    fill_latency_max = 8;
    fill_port_enable = 1'b1;
    l2_latency_min = 4;
    l2_latency_max = 30;
    l2_hold_credits = 1'b0;
    be_delay_min = 2;
    be_delay_max = 10;
    be_late_mode = 1'b0;
    be_start_delay = 0;
    be_auto_start = 1'b1;
    be_redirects = 1'b1;
    offer_in_reset = 1'b0;
    redirect_before_end = 1'b0;
    redirect_in_reset = 1'b0;
    q_ready_once = 1'b0;
    probe_ready_once = 1'b0;
    icache_fill = 1'b1;
    measuring = 1'b0;
    trace_on = 1'b0;
    train_enable = 1'b1;
    train_extra_percent = 5;
    train_port_enable = 1'b1;
    train_gap_percent = 10;
    train_decoys = 1'b0;
    exact_enabled = 1'b1;
    prefetch_liveness = 1'b0;
    record_probes = 1'b0;
  endfunction

  // Figures and status of one sub-test
  int failures_reported;

  function automatic void summary(string name, string text);
    if (failures > failures_reported) begin
      $display("SUBTEST %s: FAILED, %s", name, text);
    end else begin
      $display("SUBTEST %s: %s", name, text);
    end
    failures_reported = failures;
  endfunction

  //------------------------------------------------------------------------
  // Tests


  function automatic logic [PC_W-1:0] at_line(int offset, int slot = 0);
    return address(window_line(offset), slot);
  endfunction

  // High address bits of the program window, from the run's name and seed
  function automatic logic [20:0] window_bits(string name, int number);
    logic [31:0] hash;
    hash = 32'h811c9dc5 ^ 32'(number * 40503);
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'h01000193;
    end
    // never the lowest lines, where blocks predicted from a cleared return stack go
    return {hash[20:1], 1'b1};
  endfunction

  function automatic void build_program();
    add_workload(image, MAIN_OFFSET);
    add_straight(image, window_line(STRAIGHT_OFFSET), 40);
    add_straight(image, window_line(SHORT_OFFSET), 20);
    add_taken_chain(image, window_line(CHAIN_OFFSET), 16, window_line(LEAF_OFFSET));

    // lines without branches whose odd lines lose their L1 entry to a jump chain
    for (int i = 1; i < 14; i += 2) begin
      image.add(at_line(A_OFFSET + 256 + i), BR_JUMP, at_line(A_OFFSET + 256 + ((i == 13) ? 1 : i + 2)));
    end
    image.add(at_line(A_OFFSET + 15, 15), BR_JUMP, at_line(A_OFFSET));

    // pairs of lines that share an L2 row, and partners that take their L1 ways
    for (int p = 0; p < 3; p++) begin
      int base;
      int slot;
      base = R4_OFFSET + 16 * p;
      slot = 4 + p;
      image.add(at_line(base, slot), BR_COND, at_line(base, 15), MODE_NEVER);
      image.add(at_line(base + 1, slot + 8), BR_COND, at_line(base + 1, 15), MODE_NEVER);
      image.add(at_line(base + 2, 15), BR_JUMP, at_line(base));
      image.add(at_line(base + 256, slot - 4), BR_COND, at_line(base + 256, 15), MODE_NEVER);
      image.add(at_line(base + 257, slot + 4), BR_COND, at_line(base + 257, 15), MODE_NEVER);
      image.add(at_line(base + 258, 15), BR_JUMP, at_line(base + 256));
    end

    // cold lines that end in a jump to the parking line
    for (int i = 0; i < 12 + STALE_SWEEP_LINES; i++) begin
      image.add(at_line(STALE_OFFSET + 4 * i, 7), BR_COND, at_line(STALE_OFFSET + 4 * i, 12), MODE_NEVER);
      image.add(at_line(STALE_OFFSET + 4 * i, 15), BR_JUMP, at_line(PARK_OFFSET));
    end
    for (int i = 0; i < FLOOD_LINES; i++) begin
      image.add(at_line(FLOOD_OFFSET + 5 * i, i % 3), BR_COND, at_line(FLOOD_OFFSET + 5 * i, 12), MODE_NEVER);
      image.add(at_line(FLOOD_OFFSET + 5 * i, 4 + (i + 1) % 3), BR_COND, at_line(FLOOD_OFFSET + 5 * i, 13),
                MODE_NEVER);
      image.add(at_line(FLOOD_OFFSET + 5 * i, 15), BR_JUMP, at_line(PARK_OFFSET));
    end
    add_park(image, window_line(PARK_OFFSET));

    // taken branches in all four L1 ways, and partners that take those ways
    image.add(at_line(L2P_OFFSET, 1), BR_JUMP, at_line(PARK_OFFSET));
    image.add(at_line(L2P_OFFSET, 6), BR_JUMP, at_line(PARK_OFFSET, 2));
    image.add(at_line(L2P_OFFSET, 11), BR_JUMP, at_line(PARK_OFFSET, 4));
    image.add(at_line(L2P_OFFSET, 12), BR_JUMP, at_line(PARK_OFFSET, 6));
    image.add(at_line(L2P_OFFSET + 8, 3), BR_JUMP, at_line(PARK_OFFSET, 1));
    image.add(at_line(L2P_OFFSET + 8, 4), BR_JUMP, at_line(PARK_OFFSET, 3));
    image.add(at_line(L2P_OFFSET + 8, 9), BR_CALL, at_line(L2P_OFFSET + 64));
    image.add(at_line(L2P_OFFSET + 8, 14), BR_JUMP, at_line(PARK_OFFSET, 5));
    image.add(at_line(L2P_OFFSET + 64, 4), BR_RETURN, '0);
    image.add(at_line(L2P_OFFSET + 64 + 256), BR_JUMP, at_line(PARK_OFFSET));
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < 3; s++) begin
        image.add(at_line(L2P_OFFSET + 256 + 8 * i, s), BR_COND, at_line(L2P_OFFSET + 256 + 8 * i, 14), MODE_NEVER);
      end
      image.add(at_line(L2P_OFFSET + 256 + 8 * i, 15), BR_JUMP, at_line(PARK_OFFSET));
    end
    // 32 lines visited from the last to the first, one block each
    for (int k = 0; k < 32; k++) begin
      image.add(at_line(FILTER_OFFSET + 2 * k), BR_JUMP, at_line(FILTER_OFFSET + 2 * ((k + 31) % 32)));
    end
    add_deep_calls(image, window_line(DEEP_OFFSET), window_line(DEEP_OFFSET + 16), 20);
  endfunction

  // Both resets at their minimum length from the start, in any state. They
  // fall just after time zero, so that the synchronizers see an edge.
  task automatic start_resets();
    #(0.05);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(period_ns * (CORE_RESET_MIN + 0.3));
        rst_n = 1'b1;
      end
      begin
        #(3.7 + ring_period_ns * RING_RESET_MIN + 1.0);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_miss_of(logic [LINE_W-1:0] line, int limit = 600);
    int deadline;
    deadline = cycle + limit;
    while (!(awaiting_fill && awaited_miss.line == line) && cycle < deadline) begin
      @(core_tick);
    end
    if (cycle >= deadline) begin
      fail($sformatf("no miss entry for cold line %h", line));
    end
  endtask

  function automatic int trace_first(int count);
    foreach (trace_count[i]) begin
      if (trace_count[i] == count) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void trace_clear();
    trace_entry.delete();
    trace_count.delete();
    trace_cycle.delete();
  endfunction

  // The first entry of the latest epoch must have this source
  task automatic expect_first_source(logic [1:0] source, string what);
    int index;
    index = trace_first(redirect_count);
    if (index < 0) begin
      fail($sformatf("%s: no entry after the redirect", what));
    end else if (trace_entry[index].source != source) begin
      fail($sformatf("%s: line %h source %0d, expected %0d", what, trace_entry[index].line,
                     trace_entry[index].source, source));
    end
  endtask

  task automatic status_check(string name, bit queued_exact);
    status_compare(queued_exact);
    summary(name, $sformatf("status counters hit %0d miss %0d fill %0d redirect %0d", count_hit, count_miss,
                            count_fill, count_redirect));
  endtask

  task automatic status_compare(bit queued_exact);
    logic [7:0] low;
    logic [7:0] high;
    int value;
    ring_cycles(16);
    ring_read(6'h14, low);
    ring_read(6'h15, high);
    value = {high, low};
    if (value != (count_fill & 32'hffff)) begin
      fail($sformatf("FILL_COUNT %0d, the bench counted %0d", value, count_fill));
    end
    ring_read(6'h16, low);
    ring_read(6'h17, high);
    value = {high, low};
    if (value != (count_redirect & 32'hffff)) begin
      fail($sformatf("REDIRECT_COUNT %0d, the bench counted %0d", value, count_redirect));
    end
    ring_read(6'h10, low);
    ring_read(6'h11, high);
    value = {high, low};
    if (queued_exact ? value != (count_hit & 32'hffff) : (count_hit < 65536 && value < count_hit)) begin
      fail($sformatf("HIT_COUNT %0d, the bench counted %0d blocks from L1 hits", value, count_hit));
    end
    ring_read(6'h12, low);
    ring_read(6'h13, high);
    value = {high, low};
    if (queued_exact ? value != (count_miss & 32'hffff) : (count_miss < 65536 && value < count_miss)) begin
      fail($sformatf("MISS_COUNT %0d, the bench counted %0d miss entries", value, count_miss));
    end
  endtask

  function automatic string totals();
    string blocks;
    blocks = $sformatf("%0d blocks (%0d L1, %0d L2, %0d miss, %0d refill, %0d none, %0d old), ", transfers_total,
                       hit_entries, l2_entries, miss_entries, refill_entries, none_entries, old_entries);
    return {blocks, $sformatf("%0d exact and %0d not, %0d redirects, %0d mispredicts, %0d probes, %0d requests, %0d L2 hits on eight ways",
                              exact_checked, exact_skipped, redirects_total, mispredicts, probes_total, requests_total,
                              alternative_l2)};
  endfunction

  //------------------------------------------------------------------------
  // workload: sustained traffic and the throughput figures

  task automatic warm(logic [PC_W-1:0] start, int length);
    redirect_to(start);
    cycles(length);
  endtask

  task automatic measure_hit_stream();
    drain();
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    drain();
    max_hit_gap = 0;
    hit_gap_samples = 0;
    measuring = 1'b1;
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(200);
    measuring = 1'b0;
    summary("hit_stream", $sformatf("largest gap %0d cycles over %0d pairs of L1-hit blocks", max_hit_gap,
                                    hit_gap_samples));
    if (hit_gap_samples < 40) begin
      fail($sformatf("only %0d pairs of L1-hit blocks in the hit stream", hit_gap_samples));
    end
    if (max_hit_gap > 1) begin
      fail($sformatf("L1-hit stream has a gap of %0d cycles", max_hit_gap));
    end
    train_enable = 1'b1;
  endtask

  task automatic measure_taken_chain();
    drain();
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(CHAIN_OFFSET), 2000);
    drain();
    max_taken_gap = 0;
    taken_gap_samples = 0;
    measuring = 1'b1;
    redirect_to(at_line(CHAIN_OFFSET));
    cycles(300);
    measuring = 1'b0;
    summary("taken_chain", $sformatf("largest gap %0d cycles over %0d taken blocks, %0d returns checked exactly",
                                     max_taken_gap, taken_gap_samples, exact_returns));
    if (taken_gap_samples < 40) begin
      fail($sformatf("only %0d taken blocks in the taken chain", taken_gap_samples));
    end
    if (max_taken_gap > 2) begin
      fail($sformatf("taken block followed by its target after %0d cycles", max_taken_gap));
    end
    train_enable = 1'b1;
  endtask

  // The block before an L2 hit is an L1 hit without a taken branch, so its
  // queue write falls in the cycle of the L2 block's L1 lookup
  task automatic measure_l2_resume();
    drain();
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(A_OFFSET), 800);
    max_l2_resume = 0;
    l2_resume_samples = 0;
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      warm(at_line(A_OFFSET + 257), 300);
      drain();
      measuring = 1'b1;
      redirect_to(at_line(A_OFFSET));
      cycles(80);
      measuring = 1'b0;
    end
    summary("l2_resume", $sformatf("largest %0d cycles from the L1 miss to the queue write over %0d L2 hits",
                                   max_l2_resume, l2_resume_samples));
    if (l2_resume_samples < 8) begin
      fail($sformatf("only %0d L2 hits after an L1-hit block", l2_resume_samples));
    end
    train_enable = 1'b1;
  endtask

  // The queue is filled while probes are held off, then probes are taken
  // every cycle
  task automatic measure_probe_interval(output int interval);
    int count;
    int probes;
    drain();
    q_ready_mode = 0;
    train_enable = 1'b0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    drain(1'b1);
    ring_write(6'h01, 8'd16);
    config_settle();
    probe_ready_mode = 2;
    q_ready_mode = 2;
    reply_latency_min = 1;
    reply_latency_max = 2;
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(80);
    probe_cycles.delete();
    record_probes = 1'b1;
    probe_ready_mode = 0;
    cycles(40);
    record_probes = 1'b0;
    interval = 0;
    count = probe_cycles.size();
    if (count > 15) begin
      count = 15;
    end
    for (int i = 1; i < count; i++) begin
      if (probe_cycles[i] - probe_cycles[i - 1] > interval) begin
        interval = probe_cycles[i] - probe_cycles[i - 1];
      end
    end
    probes = probe_cycles.size();
    summary("probe_stream", $sformatf("%0d probes with 16 blocks waiting, largest gap %0d cycles", probes, interval));
    if (probes < 15) begin
      fail($sformatf("only %0d probes of 16 waiting blocks with RUNAHEAD 16", probes));
    end
    if (interval > 1) begin
      fail($sformatf("probes of waiting blocks %0d cycles apart", interval));
    end
    ring_write(6'h01, 8'd8);
    release_hold();
    default_modes();
  endtask

  task automatic test_workload();
    int probe_interval;
    int rate;
    int trainings;
    wait_initialized();
    q_ready_mode = 1;
    cycles(12000);
    summary("cold_start", totals());
    measure_hit_stream();
    measure_taken_chain();
    measure_l2_resume();
    measure_probe_interval(probe_interval);

    // block rate while every conditional branch and every mispredict trains
    drain();
    q_ready_mode = 0;
    train_enable = 1'b1;
    resume_program();
    cycles(2000);
    rate_blocks = 0;
    rate_cycles = 0;
    rate_trains = 0;
    rate_window = 1'b1;
    cycles(6000);
    rate_window = 1'b0;
    rate = rate_blocks * 100 / rate_cycles;
    trainings = rate_trains * 100 / (rate_blocks > 0 ? rate_blocks : 1);
    summary("trained_rate", $sformatf("%0d blocks in %0d cycles with %0d training records", rate_blocks, rate_cycles,
                                      rate_trains));

    // mixed traffic for activity
    q_ready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      logic [7:0] value;
      cycles(1500);
      ring_read(6'(6'h10 + i), value);
    end
    drain(1'b1);
    status_check("status", 1'b0);
    release_hold();
    summary("workload", totals());

    $display("FIGURE hit_block_interval %0d", max_hit_gap);
    $display("FIGURE taken_block_interval %0d", max_taken_gap);
    $display("FIGURE probe_interval %0d", probe_interval);
    $display("FIGURE l2_resume_cycles %0d", max_l2_resume);
    $display("FIGURE trained_block_rate_pct %0d", rate);
    $display("FIGURE training_records_per_100_blocks %0d", trainings);
    $display("FIGURE cycles %0d", cycle);
  endtask

  //------------------------------------------------------------------------
  // resets: each reset alone and together, in mid-traffic, at the minimum length

  // Both pins low, scan_mode changed while they are, pins released early in a
  // cycle. The bench then drives the first edge after the release, where a
  // waiting RUNAHEAD read sends its header.
  task automatic mode_change_reset(bit mode);
    @(core_tick);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(CORE_RESET_MIN / 2);
    scan_mode = mode;
    ring_send.delete();
    ring_send.push_back({2'b10, 6'h01});
    ring_send.push_back(8'h00);
    ring_send.push_back(8'h5a);
    ring_cycles(RING_RESET_MIN + 1);
    #(0.2 * ring_period_ns);
    ring_rst_n = 1'b1;
    cycles(3);
    #(0.25 * period_ns);
    rst_n = 1'b1;
  endtask

  // Checks after a change of mode; the ring model checks the read
  task automatic after_mode_change(string what, output int ready_from_pin);
    trace_clear();
    trace_on = 1'b1;
    wait_initialized();
    cycles(400);
    trace_on = 1'b0;
    if (trace_count.size() == 0) begin
      fail($sformatf("%s: start redirect at the edge that ends the reset not taken, no queue entry", what));
    end else if (trace_count[0] != 1 || entry_address(trace_entry[0]) != be_start) begin
      fail($sformatf("%s: first entry of epoch count %0d at %h, expected the start redirect's %h", what,
                     trace_count[0], entry_address(trace_entry[0]), be_start));
    end
    if (fill_ready_rise < 0 || train_ready_rise < 0) begin
      fail($sformatf("%s: readies still low %0d cycles after the reset ended", what, cycle - reset_end_cycle));
    end else if (fill_ready_rise < INIT_CYCLES || fill_ready_rise > INIT_CYCLES + 4 ||
                 train_ready_rise < INIT_CYCLES || train_ready_rise > INIT_CYCLES + 4) begin
      fail($sformatf("%s: fetch_fill_ready high from edge R+%0d and be_train_ready from R+%0d, not within 256 to 260",
                     what, fill_ready_rise, train_ready_rise));
    end
    ready_from_pin = reset_end_cycle + fill_ready_rise - pin_release_cycle;
  endtask

  // In test mode each reset pin bypasses its synchronizer, so a reset ends
  // at the first edge at which the pin is sampled high. A redirect offered
  // at every edge before then must not be taken, and the start redirect
  // offered at that first edge alone must be.
  task automatic test_mode_resets();
    int test_ready;
    int test_random_ready;
    int functional_ready;
    redirect_in_reset = 1'b1;
    mode_change_reset(1'b1);
    after_mode_change("test mode", test_ready);

    // test-mode resets at a random phase
    redirect_in_reset = 1'b0;
    cycles(1500);
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
    trace_clear();
    trace_on = 1'b1;
    wait_initialized();
    cycles(400);
    trace_on = 1'b0;
    if (trace_count.size() == 0 || trace_count[0] != 1) begin
      fail("test-mode reset at a random phase: first entry not of epoch 1");
    end
    if (fill_ready_rise < INIT_CYCLES || fill_ready_rise > INIT_CYCLES + 4) begin
      fail($sformatf("test-mode reset at a random phase: fetch_fill_ready high from edge R+%0d (-1: never)",
                     fill_ready_rise));
    end
    test_random_ready = reset_end_cycle + fill_ready_rise - pin_release_cycle;
    cycles(1500);

    // back to functional mode through a reset
    redirect_in_reset = 1'b1;
    mode_change_reset(1'b0);
    after_mode_change("functional mode after test mode", functional_ready);
    redirect_in_reset = 1'b0;
    summary("test_mode", $sformatf("fetch_fill_ready up %0d and %0d edges after the first edge with rst_n high in test mode, %0d in functional mode",
                                   test_ready, test_random_ready, functional_ready));
  endtask

  task automatic test_resets();
    logic [7:0] value;
    int count;
    offer_in_reset = 1'b1;
    wait_initialized();
    q_ready_mode = 1;
    cycles(3000);

    // core reset alone, with a ring read across it
    ring_send.push_back(8'h81);
    ring_send.push_back(8'h00);
    ring_send.push_back(8'h00);
    count = ring_reads_done;
    core_reset(CORE_RESET_MIN);
    ring_cycles(6);
    if (ring_reads_done == count) begin
      fail("ring read across a core reset did not complete");
    end
    wait_initialized();
    cycles(2500);
    drain(1'b1);
    status_check("core_reset_alone", 1'b0);
    release_hold();

    // ring reset alone, cutting a write frame, with prediction and prefetch off
    ring_write(6'h01, 8'd3);
    ring_write(6'h02, 8'd2);
    ring_write(6'h00, 8'h00);
    config_settle();
    cycles(1500);
    ring_send.push_back(8'hc0);
    ring_send.push_back(8'h00);
    ring_send.push_back(8'h00);
    ring_cycles(1);
    ring_reset(RING_RESET_MIN);
    ring_send.delete();
    ring_read(6'h01, value);
    ring_read(6'h00, value);
    ring_read(6'h02, value);
    config_settle();
    count = probes_total;
    q_ready_percent = 50;
    trace_clear();
    trace_on = 1'b1;
    resume_program();
    cycles(2000);
    trace_on = 1'b0;
    foreach (trace_entry[i]) begin
      if (trace_count[i] == redirect_count && trace_entry[i].source == SRC_NONE) begin
        fail("prediction still off after a ring reset");
        break;
      end
    end
    if (probes_total == count) begin
      fail("no probe after a ring reset turned prefetch back on");
    end
    q_ready_percent = 85;
    drain(1'b1);
    status_check("status_after_ring_reset", 1'b0);
    release_hold();
    summary("ring_reset_alone", $sformatf("registers and the core's copy back to their defaults, %s", totals()));

    // both together at the minimum length
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
    wait_initialized();
    cycles(2000);
    summary("both_resets", totals());

    // start redirect in each of the first four cycles after the reset ends
    for (int k = 0; k < 4; k++) begin
      be_start_delay = k;
      redirect_before_end = k == 0;
      core_reset(CORE_RESET_MIN);
      trace_clear();
      trace_on = 1'b1;
      wait_initialized();
      cycles(400);
      trace_on = 1'b0;
      if (trace_count.size() == 0 || trace_count[0] != 1) begin
        fail($sformatf("redirect %0d cycles after the reset ended: first entry not of epoch 1", k));
      end
    end
    redirect_before_end = 1'b0;
    be_start_delay = 0;
    core_reset(CORE_RESET_MIN);
    trace_clear();
    trace_on = 1'b1;
    wait_running();
    redirect_to(at_line(PARK_OFFSET), 14'h0123, 4'd3);
    redirect_to(at_line(CHAIN_OFFSET), 14'h3210, 4'd9);
    redirect_to(image.main_entry, 14'h0fff, 4'd1);
    wait_initialized();
    cycles(400);
    trace_on = 1'b0;
    if (trace_count.size() == 0 || trace_count[0] != 4) begin
      fail("redirects in the first four cycles after reset: the predictor did not start at the last one");
    end
    summary("first_cycles", "start redirect taken in each of the first four cycles after the reset ends");

    test_mode_resets();

    // long resets in mid-traffic, and a core reset during initialization
    cycles(1000);
    fork
      core_reset(40);
      begin
        cycles(10);
        ring_reset(12);
      end
    join
    wait_running();
    cycles(100);
    core_reset(CORE_RESET_MIN);
    wait_initialized();
    cycles(2500);
    drain(1'b1);
    status_check("reset_in_initialization", 1'b0);
    release_hold();
    summary("resets", $sformatf("%0d core resets, %s", core_reset_count, totals()));
  endtask

  //------------------------------------------------------------------------
  // random_start: first reset from a random state

  task automatic test_random_start();
    logic [7:0] value;
    wait_initialized();
    ring_read(6'h00, value);
    ring_read(6'h01, value);
    ring_read(6'h02, value);
    q_ready_mode = 1;
    cycles(4000);
    core_reset(CORE_RESET_MIN);
    wait_initialized();
    cycles(1500);
    ring_reset(RING_RESET_MIN);
    cycles(1500);
    summary("random_start", totals());
  endtask

  //------------------------------------------------------------------------
  // reset_sweep: a reset in each cycle of a configuration write's handshake

  task automatic wait_header();
    while (ring_send.size() > 2) begin
      @(ring_tick);
    end
    @(ring_tick);
  endtask

  task automatic test_reset_sweep();
    int span;
    int checked;
    int none;
    int others;
    wait_initialized();
    q_ready_mode = 0;
    cycles(800);
    span = 20 + config_bound + 6;
    checked = 0;

    // core reset, swept in core cycles from the header byte of the write
    for (int d = 0; d < span; d++) begin
      logic [7:0] value;
      value = (d % 2 == 0) ? 8'h02 : 8'h03;
      ring_send.push_back(8'hc0);
      ring_send.push_back(8'h00);
      ring_send.push_back(value);
      wait_header();
      cycles(d);
      core_reset(CORE_RESET_MIN);
      wait_initialized();
      trace_clear();
      trace_on = 1'b1;
      cycles(config_bound + 40);
      trace_on = 1'b0;
      none = 0;
      others = 0;
      foreach (trace_entry[i]) begin
        if (trace_cycle[i] > reset_end_cycle + config_bound) begin
          if (trace_entry[i].source == SRC_NONE) begin
            none++;
          end else begin
            others++;
          end
        end
      end
      if (registers.control[0] ? none > 0 : others > 0) begin
        fail($sformatf("core reset %0d cycles after the header: CONTROL %h in the ring, %0d blocks without lookup, %0d with",
                       d, registers.control, none, others));
      end
      if (none + others > 0) begin
        checked++;
      end
    end
    ring_write(6'h00, 8'h03);
    summary("core_reset_sweep", $sformatf("%0d core resets across a ring write, %0d observed", span, checked));

    // ring reset, swept in core cycles from the header byte of the write
    checked = 0;
    for (int d = 0; d < span; d++) begin
      real offset;
      ring_send.push_back(8'hc0);
      ring_send.push_back(8'h00);
      ring_send.push_back(8'h02);
      wait_header();
      cycles(d);
      offset = period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0));
      #(offset);
      ring_rst_n = 1'b0;
      #(ring_period_ns * RING_RESET_MIN);
      ring_rst_n = 1'b1;
      ring_send.delete();
      ring_cycles(4);
      config_settle();
      trace_clear();
      trace_on = 1'b1;
      redirect_to(at_line(STRAIGHT_OFFSET));
      cycles(60);
      trace_on = 1'b0;
      foreach (trace_entry[i]) begin
        if (trace_count[i] == redirect_count && trace_entry[i].source == SRC_NONE) begin
          fail($sformatf("ring reset %0d cycles after the header: the core kept prediction off", d));
          break;
        end
      end
      if (registers.control != 8'h03) begin
        fail("CONTROL not back to its reset value after the ring reset");
      end
      checked++;
    end
    summary("ring_reset_sweep", $sformatf("%0d ring resets across a ring write", checked));
    summary("reset_sweep", totals());
  endtask

  //------------------------------------------------------------------------
  // handshake_resets: each reset alone and both together, landed in each
  // core cycle of the crossing that carries a CONTROL write and the status
  // snapshot

  bit pulse_on;

  // A redirect every 25 cycles keeps REDIRECT_COUNT moving. The loop gives
  // up on a redirect that a core reset cleared, so it never waits for one.
  task automatic redirect_pulses();
    int limit;
    while (pulse_on) begin
      forced_value.target = at_line(STRAIGHT_OFFSET);
      forced_value.history = 14'h0;
      forced_value.ras_ptr = 4'd0;
      forced_reset_stack = 1'b1;
      forced_taken = 1'b0;
      forced_pending = 1'b1;
      limit = cycle + 100;
      while (!forced_taken && cycle < limit) begin
        @(core_tick);
      end
      cycles(25);
    end
  endtask

  // Sends a CONTROL write and returns the time of the ring_clk edge that
  // will take its data byte, two edges after the one that takes the header
  task automatic control_write_origin(logic [7:0] data, output realtime origin);
    ring_send.push_back({2'b11, 6'h00});
    ring_send.push_back(8'h00);
    ring_send.push_back(data);
    do begin
      @(ring_tick);
    end while (ring_send.size() > 2);
    origin = $realtime + 2.0 * ring_period_ns;
  endtask

  task automatic redirect_count_exact(string what);
    logic [7:0] low;
    logic [7:0] high;
    ring_cycles(STATUS_AGE + 1);
    ring_read(6'h16, low);
    ring_read(6'h17, high);
    if ({high, low} != 16'(count_redirect)) begin
      fail($sformatf("%s: REDIRECT_COUNT %0d, the bench counted %0d", what, {high, low}, count_redirect));
    end
  endtask

  // Entries queued after initialization: all without lookup, or all with one
  function automatic void predict_after_init(bit on, string what);
    int none;
    int others;
    none = 0;
    others = 0;
    foreach (trace_entry[i]) begin
      if (trace_cycle[i] > reset_end_cycle + INIT_CYCLES) begin
        if (trace_entry[i].source == SRC_NONE) begin
          none++;
        end else begin
          others++;
        end
      end
    end
    if (none + others == 0) begin
      fail($sformatf("%s: no entry after initialization", what));
    end else if (on ? none > 0 : others > 0) begin
      fail($sformatf("%s: CONTROL %h in the ring, %0d blocks without lookup and %0d with after initialization",
                     what, registers.control, none, others));
    end
  endfunction

  // kind 0: ring reset alone, 1: core reset alone, 2: both
  task automatic handshake_reset(int kind, int position, inout int oldest, inout int observed);
    realtime origin;
    realtime at;
    int taken_cycle;
    int deadline;
    int ring_length;
    int core_length;
    int epochs;
    int late;
    string what;
    logic [7:0] value;
    what = $sformatf("%s %0d cycles from the data byte", (kind == 0) ? "ring reset" : (kind == 1) ? "core reset" :
                     "both resets", position);
    ring_length = (position % 2 == 0) ? RING_RESET_MIN : RING_RESET_MIN + 6;
    core_length = (position % 2 == 0) ? CORE_RESET_MIN : CORE_RESET_MIN + 5;
    if (kind == 0) begin
      ring_write(6'h01, 8'd3);
      ring_write(6'h02, 8'd2);
    end
    config_settle();
    trace_clear();
    trace_on = 1'b1;
    pulse_on = 1'b1;
    fork
      redirect_pulses();
      begin
        // reset at its point of the sweep
        control_write_origin(8'h02, origin);
        at = origin + position * period_ns + period_ns * (0.1 + 0.3 * ($urandom_range(99, 0) / 100.0));
        #(at - $realtime);
        if (kind != 0) begin
          pulse_on = 1'b0;
        end
        fork
          begin
            if (kind != 1) begin
              ring_rst_n = 1'b0;
            end
            if (kind != 0) begin
              rst_n = 1'b0;
            end
            fork
              if (kind != 1) begin
                #(ring_period_ns * ring_length);
                ring_rst_n = 1'b1;
              end
              if (kind != 0) begin
                #(period_ns * core_length);
                rst_n = 1'b1;
              end
            join
          end
          begin
            // the first read after a ring reset goes out at the edge that ends it
            if (kind != 1) begin
              @(ring_tick);
              taken_cycle = cycle;
              while (ring_rst_n == 1'b0) begin
                @(ring_tick);
              end
              ring_send.delete();
            end
            status_fresh(oldest);
          end
        join
        if (kind == 0) begin
          // A ring reset acts as a write of the reset values, so the core
          // holds them from the bound after the edge that takes the reset
          deadline = taken_cycle + config_bound;
          ring_read(6'h00, value);
          ring_read(6'h01, value);
          ring_read(6'h02, value);
          while (cycle < deadline + 60) begin
            @(core_tick);
          end
          pulse_on = 1'b0;
        end else begin
          wait_initialized();
          cycles(80);
        end
      end
    join
    trace_on = 1'b0;

    // prediction setting in the core
    if (kind == 0) begin
      epochs = 0;
      late = -1;
      for (int i = 0; i < trace_entry.size(); i++) begin
        if (redirect_cycle[trace_count[i] % 64] >= deadline && trace_count[i] + 64 > redirect_count) begin
          if (trace_entry[i].source == SRC_NONE && late < 0) begin
            late = redirect_cycle[trace_count[i] % 64] - taken_cycle;
          end
          if (i == 0 || trace_count[i] != trace_count[i - 1]) begin
            epochs++;
          end
        end
      end
      if (late >= 0) begin
        fail($sformatf("%s: prediction still off in an epoch begun %0d cycles after the edge that took the reset",
                       what, late));
      end else if (epochs == 0) begin
        fail($sformatf("%s: no epoch begun after the bound", what));
      end else begin
        observed++;
      end
    end else begin
      predict_after_init(registers.control[0], what);
      ring_read(6'h00, value);
      observed++;
    end
    // status counters and the next step's setting
    redirect_count_exact(what);
    if (registers.control != 8'h03) begin
      ring_write(6'h00, 8'h03);
    end
  endtask

  task automatic test_handshake_resets();
    int oldest;
    int observed;
    string names [3];
    names = '{"ring_reset_alone", "core_reset_alone", "both_resets"};
    wait_initialized();
    train_enable = 1'b0;
    be_redirects = 1'b0;
    q_ready_mode = 0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    q_ready_mode = 1;
    for (int kind = 0; kind < 3; kind++) begin
      oldest = 0;
      observed = 0;
      for (int position = -9; position <= config_bound; position++) begin
        handshake_reset(kind, position, oldest, observed);
      end
      summary(names[kind], $sformatf("%0d resets from 9 cycles before the data byte to %0d after, %0d observed, oldest status snapshot %0d ring_clk cycles",
                                     config_bound + 10, config_bound, observed, oldest));
    end
    default_modes();
    resume_program();
    cycles(1000);
    summary("handshake_resets", totals());
  endtask

  //------------------------------------------------------------------------
  // redirects: late resolution (R1), the waiting entry (case a), redirects
  // across the L2 pipeline and between a miss and its fill (R8)

  task automatic test_redirects();
    int latency;
    int start;
    int index;
    wait_initialized();
    q_ready_mode = 1;
    cycles(5000);

    // mispredicts resolved more than 32 blocks after their block left the queue
    be_late_mode = 1'b1;
    q_ready_mode = 0;
    cycles(8000);
    be_late_mode = 1'b0;
    summary("r1_late_resolution", $sformatf("%0d redirects sent 40 blocks after their block", late_redirects));
    if (late_redirects < 5) begin
      fail($sformatf("only %0d late redirects", late_redirects));
    end

    // an entry waiting in the output register when a redirect is taken
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      queue_entry_t held;
      int held_count;
      resume_program();
      q_ready_mode = 0;
      cycles(80);
      q_ready_mode = 2;
      cycles(60);
      if (!q_was_valid) begin
        fail("no entry waiting in the output register");
        continue;
      end
      held = q_seen;
      held_count = count_of_epoch(held.epoch);
      trace_clear();
      trace_on = 1'b1;
      if (repeat_index == 3) begin
        // fetch takes the waiting entry at the edge that takes the redirect
        q_ready_once = 1'b1;
      end
      redirect_to(at_line(PARK_OFFSET), 14'(repeat_index), 4'(repeat_index));
      cycles(20);
      if (repeat_index != 3 && (!q_was_valid || q_seen != held)) begin
        fail("the waiting entry was not kept after the redirect");
      end
      q_ready_mode = 0;
      cycles(40);
      trace_on = 1'b0;
      if (trace_entry.size() < 2) begin
        fail("too few entries after the redirect");
      end else if (repeat_index != 3) begin
        if (trace_entry[0] != held || trace_count[0] != held_count) begin
          fail("the first entry after the redirect is not the one that waited");
        end
        if (trace_count[1] != redirect_count || !trace_entry[1].first) begin
          fail("an entry of the older epoch followed the one that waited");
        end
      end
    end
    summary("case_a_waiting_entry", "old-epoch entry kept in the output register, then the new epoch");

    // redirects across the stages of the L2 pipeline
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(A_OFFSET), 800);
    warm(at_line(A_OFFSET + 257), 300);
    drain();
    start = cycle;
    trace_clear();
    trace_on = 1'b1;
    redirect_to(at_line(A_OFFSET));
    cycles(30);
    trace_on = 1'b0;
    index = trace_first(redirect_count);
    latency = (index >= 0) ? trace_cycle[index] - start : 10;
    for (int d = -2; d <= 9; d++) begin
      warm(at_line(A_OFFSET + 257), 200);
      drain();
      redirect_to(at_line(A_OFFSET));
      if (latency + d - 1 > 0) begin
        cycles(latency + d - 1);
      end
      redirect_to(at_line(PARK_OFFSET), 14'h2aaa, 4'd7);
      cycles(60);
    end
    summary("r8_l2_pipeline", $sformatf("redirect swept over %0d cycles around the L2 lookup (first block after %0d cycles)",
                                        12, latency));

    // redirects around the fill of a miss entry
    fill_stale_policy = 0;
    fill_latency_min = 10;
    fill_latency_max = 10;
    for (int d = -3; d <= 3; d++) begin
      logic [LINE_W-1:0] line;
      line = window_line(STALE_OFFSET + 4 * (d + 3));
      redirect_to(address(line, 0));
      wait_miss_of(line);
      cycles(10 + 1 + d - 1 > 0 ? 10 + 1 + d - 1 : 0);
      redirect_to(at_line(PARK_OFFSET), 14'h1111, 4'd2);
      cycles(80);
    end
    drain();
    trace_clear();
    trace_on = 1'b1;
    for (int d = -3; d <= 3; d++) begin
      redirect_to(at_line(STALE_OFFSET + 4 * (d + 3)));
      cycles(20);
      expect_first_source(SRC_L1, $sformatf("line filled %0d cycles from a redirect", d));
    end
    trace_on = 1'b0;

    // the same line missed in two epochs: the older epoch's fill restarts nothing
    begin
      logic [LINE_W-1:0] line;
      int jobs;
      int limit;
      line = window_line(STALE_OFFSET + 4 * 8);
      fill_port_enable = 1'b0;
      redirect_to(address(line, 0));
      wait_miss_of(line);
      redirect_to(address(line, 0), 14'h0555, 4'd9);
      wait_miss_of(line);
      jobs = fill_job_count;
      fill_port_enable = 1'b1;
      limit = cycle + 500;
      while (fill_job.size() > 0 && fill_job[0] != jobs && cycle < limit) begin
        @(core_tick);
      end
      fill_port_enable = 1'b0;
      cycles(100);
      if (stream_count == redirect_count && stream_last.refill) begin
        fail("the older epoch's fill restarted prediction for the newer miss entry");
      end
      fill_port_enable = 1'b1;
      cycles(100);
      if (!(stream_count == redirect_count && refill_entries > 0)) begin
        fail("no refill after the fill of the newer miss entry");
      end
    end
    summary("r8_stale_fill", "fills around a redirect written without a restart and found by later lookups");

    // A line misses, a redirect sends the predictor back to it, and the older
    // epoch's fill is let through from 6 cycles before the redirect to 15
    // after it. Its last beat then lands before the redirect, before the new
    // lookup, between it and the new miss entry, or while the predictor waits
    // for the new fill.
    begin
      int waited;
      int found;
      waited = 0;
      found = 0;
      fill_latency_min = 1;
      fill_latency_max = 1;
      for (int k = 0; k < STALE_SWEEP_LINES; k++) begin
        logic [LINE_W-1:0] line;
        int d;
        int old_job;
        int limit;
        bit restarted;
        d = k - 6;
        line = window_line(STALE_OFFSET + 4 * (12 + k));
        fill_port_enable = 1'b0;
        redirect_to(address(line, 0));
        wait_miss_of(line);
        old_job = fill_job_count;
        cycles(2);
        trace_clear();
        trace_on = 1'b1;
        fork
          begin
            cycles(d > 0 ? d : 0);
            fill_port_enable = 1'b1;
            limit = cycle + 200;
            while (fill_job.size() > 0 && fill_job[0] == old_job && cycle < limit) begin
              @(core_tick);
            end
            fill_port_enable = 1'b0;
          end
          begin
            cycles(d < 0 ? -d : 0);
            redirect_to(address(line, 0), 14'(k), 4'(k));
          end
        join
        cycles(60);
        trace_on = 1'b0;
        restarted = 1'b0;
        foreach (trace_entry[i]) begin
          restarted |= trace_count[i] == redirect_count && trace_entry[i].refill;
        end
        if (restarted) begin
          fail($sformatf("fill of the older epoch, let through %0d cycles from the redirect, restarted the newer epoch", d));
        end
        if (awaiting_fill && awaited_miss.line == line) begin
          waited++;
          fill_port_enable = 1'b1;
          limit = cycle + 200;
          while (!(stream_count == redirect_count && stream_last.refill) && cycle < limit) begin
            @(core_tick);
          end
          if (cycle >= limit) begin
            fail($sformatf("no refill after the newer fill (older one let through %0d cycles from the redirect)", d));
          end
        end else begin
          found++;
        end
      end
      fill_port_enable = 1'b1;
      summary("stale_fill_order", $sformatf("older fill let through from 6 cycles before the redirect to %0d after: %0d new miss entries waited for their own fill, %0d lookups found the older fill",
                                            STALE_SWEEP_LINES - 7, waited, found));
    end
    default_modes();
    resume_program();
    q_ready_mode = 1;
    cycles(3000);
    summary("redirects", totals());
  endtask

  //------------------------------------------------------------------------
  // fills: miss, fill and refill (case b), fills every cycle (case c), L2 row
  // read-modify-write (R4), initialization (R3)

  task automatic test_fills();
    int limit;
    int first;
    wait_initialized();
    q_ready_mode = 1;
    cycles(6000);
    summary("case_b_miss_fill_refill", $sformatf("%0d miss entries, %0d refills, %0d fill beats", miss_entries,
                                                 refill_entries, fills_total));
    if (refill_entries < 20) begin
      fail($sformatf("only %0d refill entries", refill_entries));
    end

    // miss entries whose fills are held back, then offered every cycle
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    fill_stale_policy = 0;
    fill_port_enable = 1'b0;
    for (int i = 0; i < FLOOD_LINES; i++) begin
      redirect_to(at_line(FLOOD_OFFSET + 5 * i));
      wait_miss_of(window_line(FLOOD_OFFSET + 5 * i));
    end
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(30);
    fill_ready_fell = 1'b0;
    fill_port_enable = 1'b1;
    limit = cycle + 3000;
    while (fill_queue.size() > 0 && cycle < limit) begin
      @(core_tick);
    end
    if (fill_queue.size() > 0) begin
      fail($sformatf("%0d fill beats never taken", fill_queue.size()));
    end
    if (!fill_ready_fell) begin
      fail("fetch_fill_ready never fell with a beat offered every cycle while lookups ran");
    end
    drain();
    trace_clear();
    trace_on = 1'b1;
    for (int i = 0; i < FLOOD_LINES; i++) begin
      redirect_to(at_line(FLOOD_OFFSET + 5 * i));
      cycles(12);
      expect_first_source(SRC_L1, "line filled during the flood");
    end
    trace_on = 1'b0;
    summary("case_c_fill_flood", $sformatf("%0d beats offered every cycle, ready fell, every line predicted",
                                           FLOOD_LINES * 3));
    fill_stale_policy = 2;

    // fills of two sets that share an L2 row, in both orders
    for (int p = 0; p < 3; p++) begin
      int base;
      base = R4_OFFSET + 16 * p;
      warm(at_line((p == 1) ? base + 1 : base), 500);
      warm(at_line(base + 256), 400);
      drain();
      trace_clear();
      trace_on = 1'b1;
      redirect_to(at_line(base));
      cycles(40);
      trace_on = 1'b0;
      first = trace_first(redirect_count);
      if (first < 0 || first + 1 >= trace_entry.size() || trace_entry[first].source != SRC_L2 ||
          trace_entry[first + 1].source != SRC_L2) begin
        fail($sformatf("lines %h and %h sharing an L2 row not both found in the L2", window_line(base),
                       window_line(base + 1)));
      end
    end
    summary("r4_l2_row", "both sets of one L2 row hit after fills in either order");

    // L2 hits entered at every slot of lines with taken branches in every way
    warm(at_line(L2P_OFFSET), 300);
    warm(at_line(L2P_OFFSET + 8), 300);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 2; i++) begin
        warm(at_line(L2P_OFFSET + 256 + 8 * i), 150);
        drain();
        trace_clear();
        trace_on = 1'b1;
        redirect_to(at_line(L2P_OFFSET + 8 * i, s));
        cycles(30);
        trace_on = 1'b0;
        expect_first_source(SRC_L2, $sformatf("line %0d entered at slot %0d after its L1 ways were taken", i, s));
      end
    end
    summary("l2_prediction", "L2 hits entered at each of the 16 slots, predicted as the model predicts");

    // an L2 hit that ends in a return goes on at the top of the return stack
    warm(at_line(L2P_OFFSET + 8, 5), 300);
    warm(at_line(L2P_OFFSET + 64 + 256), 150);
    drain();
    trace_clear();
    trace_on = 1'b1;
    redirect_to(at_line(L2P_OFFSET + 8, 5));
    cycles(30);
    trace_on = 1'b0;
    first = trace_first(redirect_count);
    if (first < 0 || first + 2 >= trace_entry.size()) begin
      fail("no blocks after the redirect into the call of the L2 return test");
    end else if (trace_entry[first + 1].line != window_line(L2P_OFFSET + 64) ||
                 trace_entry[first + 1].source != SRC_L2 || trace_entry[first + 1].taken_type != BR_RETURN) begin
      fail($sformatf("return block %h not an L2 hit ending in its return: %s", window_line(L2P_OFFSET + 64),
                     entry_text(trace_entry[first + 1])));
    end else if (trace_entry[first + 2].line != window_line(L2P_OFFSET + 8) ||
                 trace_entry[first + 2].start_slot != 4'd10) begin
      fail($sformatf("L2 hit return went to %s, not after its call", entry_text(trace_entry[first + 2])));
    end
    summary("l2_return", "an L2 hit ending in a return went on after its call");

    train_enable = 1'b1;
    resume_program();
    q_ready_mode = 1;
    cycles(2000);
    summary("fills", totals());
  endtask

  //------------------------------------------------------------------------
  // prefetch: filter, probe order, RUNAHEAD, R5, R7, R9

  task automatic test_prefetch();
    int count;
    int earlier;
    int relisted;
    logic [LINE_W-1:0] lines [$];
    wait_initialized();
    // fetch at half rate, so that blocks wait in the queue to be probed
    q_ready_mode = 1;
    q_ready_percent = 50;
    cycles(2000);

    // recent-request filter: a loop of 20 lines is requested once, one of 40 again
    icache_fill = 1'b0;
    icache_hit_percent = 0;
    icache.delete();
    prefetch_liveness = 1'b1;
    train_enable = 1'b0;
    earlier = requests_total;
    warm(at_line(SHORT_OFFSET), 3000);
    count = requests_total - earlier;
    if (count > 21) begin
      fail($sformatf("%0d requests for a loop of 20 lines", count));
    end
    earlier = requests_total;
    warm(at_line(STRAIGHT_OFFSET), 3000);
    summary("filter", $sformatf("%0d requests for 20 lines, %0d for 40 lines", count, requests_total - earlier));
    if (requests_total - earlier <= 40) begin
      fail("lines of a 40-line loop were not requested again");
    end

    // probe order and distance for several RUNAHEAD values, then prefetch off
    icache_fill = 1'b1;
    icache_hit_percent = 50;
    prefetch_liveness = 1'b0;
    train_enable = 1'b1;
    resume_program();
    for (int i = 0; i < 5; i++) begin
      logic [7:0] value;
      value = (i == 0) ? 8'd0 : (i == 1) ? 8'd1 : (i == 2) ? 8'd3 : (i == 3) ? 8'd31 : 8'd8;
      ring_write(6'h01, value);
      q_ready_percent = 40 + 15 * i;
      cycles(1500);
    end
    ring_write(6'h00, 8'h01);
    config_settle();
    earlier = probes_total;
    cycles(1000);
    if (probes_total != earlier) begin
      fail("probes while CONTROL.prefetch is 0");
    end
    ring_write(6'h00, 8'h03);
    q_ready_percent = 50;
    summary("probe_order", "probes in queue order within RUNAHEAD 0, 1, 3, 31 and 8, none with prefetch off");

    // a probe taken in the cycle fetch takes its block, with the queue full
    begin
      logic [LINE_W-1:0] head;
      icache_hit_percent = 100;
      warm(at_line(CHAIN_OFFSET), 2000);
      drain(1'b1);
      probe_ready_mode = 2;
      reply_latency_min = 30;
      reply_latency_max = 30;
      redirect_to(at_line(CHAIN_OFFSET));
      // fetch takes the entry that waited from before the redirect
      q_ready_once = 1'b1;
      cycles(60);
      head = q_seen.line;
      if (!probe_was_valid || probe_seen != head) begin
        fail($sformatf("with the queue full the first probe is %h, not the waiting block %h", probe_seen, head));
      end
      icache[head] = 1'b0;
      requested.delete();
      q_ready_once = 1'b1;
      probe_ready_once = 1'b1;
      cycles(1);
      q_ready_mode = 0;
      cycles(100);
      if (!requested.exists(head)) begin
        fail($sformatf("the missed probe of %h, taken with its block, asked nothing of the L2", head));
      end
      summary("r5_probe_with_fetch", $sformatf("probe of %h taken with its block, its miss requested that line", head));
      release_hold();
      default_modes();
      q_ready_mode = 1;
      q_ready_percent = 50;
    end

    // a redirect with probes outstanding
    reply_latency_min = 20;
    reply_latency_max = 25;
    probe_ready_mode = 0;
    icache_hit_percent = 0;
    resume_program();
    cycles(150);
    count = outstanding_line.size();
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(400);
    summary("r5_redirect_with_probes", $sformatf("%0d probes outstanding at the redirect, replies dropped", count));
    if (count == 0) begin
      fail("no probe outstanding at the redirect");
    end
    default_modes();
    q_ready_mode = 1;
    q_ready_percent = 50;

    // credit count changes in mid-traffic
    icache.delete();
    icache_fill = 1'b0;
    icache_hit_percent = 10;
    l2_latency_min = 40;
    l2_latency_max = 80;
    resume_program();
    for (int i = 0; i < 4; i++) begin
      logic [7:0] value;
      value = (i == 0) ? 8'd1 : (i == 1) ? 8'd6 : (i == 2) ? 8'd2 : 8'd4;
      max_outstanding = 0;
      ring_write(6'h02, value);
      cycles(2000);
      note($sformatf("L2_CREDITS %0d: at most %0d requests outstanding", value, max_outstanding));
    end

    // core reset with requests outstanding: the block starts with L2_CREDITS
    l2_latency_min = 300;
    l2_latency_max = 400;
    cycles(300);
    count = link.outstanding;
    core_reset(CORE_RESET_MIN);
    l2_hold_credits = 1'b1;
    icache_hit_percent = 0;
    icache.delete();
    wait_initialized();
    cycles(3000);
    if (requests_since_reset != int'(registers.l2_credits)) begin
      fail($sformatf("%0d requests without credit returns after a core reset, L2_CREDITS is %0d",
                     requests_since_reset, registers.l2_credits));
    end
    summary("r7_core_reset", $sformatf("%0d outstanding at the reset, then exactly %0d requests", count,
                                       requests_since_reset));

    // ring reset with requests outstanding: the count rises by the difference
    l2_hold_credits = 1'b0;
    l2_latency_min = 4;
    l2_latency_max = 20;
    ring_write(6'h02, 8'd2);
    config_settle();
    cycles(200);
    l2_hold_credits = 1'b1;
    cycles(600);
    count = link.outstanding;
    ring_reset(RING_RESET_MIN);
    config_settle();
    cycles(1500);
    if (link.outstanding != 4) begin
      fail($sformatf("%0d requests outstanding after a ring reset raised L2_CREDITS from 2 to 4", link.outstanding));
    end
    summary("r7_ring_reset", $sformatf("%0d outstanding before the ring reset, %0d after", count, link.outstanding));
    l2_hold_credits = 1'b0;
    default_modes();
    q_ready_mode = 1;
    q_ready_percent = 50;

    // The filter is filled with 32 lines in the order of a chain, and after a
    // core reset the same chain misses again: each line is then probed just
    // as its filter entry is the next to be replaced, so a filter entry that
    // kept its line through the reset holds back that line's request.
    ring_write(6'h02, 8'd15);
    config_settle();
    l2_latency_min = 4;
    l2_latency_max = 8;
    icache_fill = 1'b0;
    icache_hit_percent = 0;
    train_enable = 1'b0;
    prefetch_liveness = 1'b1;
    be_start = at_line(FILTER_OFFSET + 62);
    for (int round = 0; round < 2; round++) begin
      core_reset(CORE_RESET_MIN);
      icache.delete();
      requested.delete();
      wait_initialized();
      cycles(3000);
      if (round == 0) begin
        lines.delete();
        foreach (requested[line]) begin
          lines.push_back(line);
        end
      end
    end
    relisted = 0;
    foreach (lines[i]) begin
      if (requested.exists(lines[i])) begin
        relisted++;
      end
    end
    if (lines.size() < 32 || relisted < lines.size()) begin
      fail($sformatf("after a core reset %0d of %0d lines were requested again", relisted, lines.size()));
    end
    summary("r9_filter_after_reset", $sformatf("%0d of %0d lines requested again after the core reset", relisted,
                                               lines.size()));
    be_start = image.main_entry;
    ring_write(6'h02, 8'd4);
    default_modes();
    summary("prefetch", totals());
  endtask

  //------------------------------------------------------------------------
  // ring: registers, frames, hop counts, status counters

  task automatic wait_stalled(output bit stalled);
    int limit;
    int last;
    limit = cycle + 4000;
    stalled = 1'b0;
    while (cycle < limit) begin
      last = transfers_total;
      cycles(60);
      if (awaiting_fill && !q_was_valid && transfers_total == last) begin
        stalled = 1'b1;
        break;
      end
    end
  endtask

  // CONTROL.predict written 0 behind back-to-back RUNAHEAD writes must be in
  // force for a redirect made at the bound after the data byte
  task automatic predict_off_in_time(int before_count, string what);
    int start;
    int index;
    int done;
    done = ring_writes_done;
    for (int w = 0; w < before_count; w++) begin
      ring_send.push_back({2'b11, 6'h01});
      ring_send.push_back(8'h00);
      ring_send.push_back(8'h08);
    end
    ring_write(6'h00, 8'h02);
    start = cycle;
    if (ring_writes_done != done + before_count + 1) begin
      fail($sformatf("latency measured from owned write %0d of %0d", ring_writes_done - done, before_count + 1));
    end
    cycles(config_bound - 1);
    trace_clear();
    trace_on = 1'b1;
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(12);
    trace_on = 1'b0;
    index = trace_first(redirect_count);
    if (index < 0 || trace_entry[index].source != SRC_NONE) begin
      fail($sformatf("CONTROL.predict written 0 %s: blocks still looked up %0d cycles after the data byte", what,
                     trace_cycle[index < 0 ? 0 : index] - start));
    end
    ring_write(6'h00, 8'h03);
    config_settle();
  endtask

  // A status read returns what the counter held within STATUS_AGE ring_clk
  // cycles before the edge that takes the data byte
  task automatic status_fresh(inout int oldest);
    logic [7:0] value;
    int taken;
    int age;
    ring_read(6'h16, value);
    taken = ring_cycle - 1;
    age = -1;
    for (int a = STATUS_AGE; a >= 0; a--) begin
      if (redirect_seen[(taken - a) % 16] == value) begin
        age = a;
      end
    end
    if (age < 0) begin
      fail($sformatf("REDIRECT_COUNT low byte %0d, older than %0d ring_clk cycles (bench %0d)", value, STATUS_AGE,
                     count_redirect));
    end else if (age > oldest) begin
      oldest = age;
    end
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [5:0] unknown [6];
    int count;
    bit stalled;
    wait_initialized();
    q_ready_mode = 1;
    cycles(500);

    // defaults, writable bits, unknown addresses
    for (int a = 0; a < 3; a++) begin
      ring_read(6'(a), value);
    end
    for (int a = 0; a < 3; a++) begin
      ring_write(6'(a), 8'hff);
      ring_read(6'(a), value);
      ring_write(6'(a), 8'h00);
      ring_read(6'(a), value);
    end
    ring_write(6'h00, 8'h03);
    ring_write(6'h01, 8'h08);
    ring_write(6'h02, 8'h04);
    unknown = '{6'h03, 6'h08, 6'h0f, 6'h18, 6'h20, 6'h3f};
    foreach (unknown[i]) begin
      ring_write(unknown[i], 8'ha5);
      ring_read(unknown[i], value);
    end
    summary("registers", "reset values, writable bits and unknown addresses as specified");

    // frames owned by later blocks pass with the hop count less one
    for (int h = 1; h < 4; h++) begin
      logic [7:0] hops;
      hops = (h == 1) ? 8'd1 : (h == 2) ? 8'd2 : 8'hff;
      ring_write(6'h00, 8'h00, hops);
      ring_read(6'h01, value, hops);
    end
    ring_read(6'h00, value);

    // back-to-back frames and a frame cut by a ring reset
    count = ring_reads_done;
    for (int a = 0; a < 3; a++) begin
      ring_send.push_back({2'b10, 6'(a)});
      ring_send.push_back(8'h00);
      ring_send.push_back(8'h00);
    end
    while (ring_send.size() > 0) begin
      @(ring_tick);
    end
    ring_cycles(3);
    if (ring_reads_done != count + 3) begin
      fail("back-to-back reads did not all complete");
    end
    ring_send.push_back(8'hc1);
    ring_send.push_back(8'h00);
    ring_cycles(2);
    ring_reset(RING_RESET_MIN);
    ring_send.delete();
    ring_read(6'h01, value);
    summary("frames", "hop counts, back-to-back frames and a frame cut by a ring reset");

    // a write during a core reset reaches the core when the reset ends
    fork
      core_reset(30);
      begin
        cycles(3);
        ring_write(6'h00, 8'h02);
      end
    join
    trace_clear();
    trace_on = 1'b1;
    wait_initialized();
    cycles(300);
    trace_on = 1'b0;
    count = 0;
    foreach (trace_entry[i]) begin
      if (trace_entry[i].source == SRC_NONE) begin
        count++;
      end
    end
    if (count == 0) begin
      fail("CONTROL.predict written 0 during a core reset, yet the core predicts after it");
    end
    ring_write(6'h00, 8'h03);
    config_settle();
    summary("write_in_core_reset", $sformatf("%0d blocks queued without lookup after the reset", count));

    // a write reaches the core within the bound, alone and after back-to-back writes
    train_enable = 1'b0;
    q_ready_mode = 0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    for (int before_count = 0; before_count < 3; before_count++) begin
      predict_off_in_time(before_count, $sformatf("after %0d back-to-back writes", before_count));
    end
    summary("config_latency", $sformatf("a write reaches the core within %0d cycles, alone and after back-to-back writes",
                                        config_bound));

    // a write in the first cycle after a ring reset, with the handshake left
    // in either phase by one or two writes before the reset
    for (int phase = 0; phase < 4; phase++) begin
      for (int w = 0; w <= phase % 2; w++) begin
        ring_write(6'h01, 8'(9 + w));
      end
      config_settle();
      fork
        ring_reset(RING_RESET_MIN + phase / 2);
        begin
          ring_cycles(2);
          predict_off_in_time(0, $sformatf("in the first cycle after a ring reset, %0d writes before", phase % 2 + 1));
        end
      join
      drain(1'b1);
      status_compare(1'b0);
      release_hold();
    end
    summary("write_after_ring_reset", "writes in the first cycle after a ring reset reached the core in time");

    // status reads while the redirect count moves, across a ring reset
    count = 0;
    fork
      for (int i = 0; i < 50; i++) begin
        redirect_to(at_line(STRAIGHT_OFFSET));
        cycles(35);
      end
      for (int r = 0; r < 36; r++) begin
        if (r == 12) begin
          ring_reset(RING_RESET_MIN);
        end
        status_fresh(count);
      end
    join
    summary("status_age", $sformatf("36 reads of REDIRECT_COUNT while it moved, oldest snapshot %0d ring_clk cycles",
                                    count));
    default_modes();

    // status counters at points where the predictor waits for a fill
    be_redirects = 1'b0;
    train_enable = 1'b0;
    fill_port_enable = 1'b0;
    core_reset(CORE_RESET_MIN);
    wait_initialized();
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        fill_port_enable = 1'b1;
        cycles(200 + 150 * i);
        fill_port_enable = 1'b0;
      end
      wait_stalled(stalled);
      if (stalled) begin
        ring_write(6'(6'h10 + 2 * i), 8'h5a);
        status_check($sformatf("status_%0d", i), 1'b1);
      end else begin
        note("predictor did not stop at a miss; status read skipped");
      end
    end
    default_modes();
    resume_program();
    cycles(1000);
    summary("ring", totals());
  endtask

  //------------------------------------------------------------------------
  // training: counter rules, BTB writes, a full update queue, the return stack

  function automatic train_t record(logic [PC_W-1:0] pc, logic [2:0] kind, bit taken, logic [HIST_W-1:0] history,
                                    logic [1:0] counter, bit hit, bit mispredict);
    train_t value;
    branch_t branch;
    branch = image.branch_at(pc);
    value = '0;
    value.pc = pc;
    value.target = branch.target;
    value.kind = kind;
    value.taken = taken;
    value.history = history;
    value.counter = counter;
    value.hit = hit;
    value.mispredict = mispredict;
    return value;
  endfunction

  // One counter row for each round of the full-queue test
  function automatic logic [HIST_W-1:0] round_history(logic [HIST_W-1:0] base, int round);
    return base ^ HIST_W'(32 * round);
  endfunction

  task automatic test_training();
    logic [PC_W-1:0] pcs [$];
    logic [HIST_W-1:0] histories [$];
    int checked;
    int limit;
    int earlier;
    int fewest;
    bit fell;
    wait_initialized();
    train_enable = 1'b0;
    train_decoys = 1'b1;
    q_ready_mode = 0;
    warm(at_line(STRAIGHT_OFFSET), 1500);
    drain();

    // counter steps, saturation and records that change nothing
    for (int l = 1; l < 38; l += 3) begin
      pcs.push_back(at_line(STRAIGHT_OFFSET + l, 5 + l % 7));
      histories.push_back(14'($urandom));
    end
    for (int round = 0; round < 3; round++) begin
      foreach (pcs[i]) begin
        int steps;
        steps = $urandom_range(4, 1);
        for (int s = 0; s < steps; s++) begin
          train_queue.push_back(record(pcs[i], BR_COND, chance(60), histories[i], 2'($urandom), chance(85),
                                       chance(30)));
        end
      end
      drain();
      trace_clear();
      trace_on = 1'b1;
      foreach (pcs[i]) begin
        redirect_to({pcs[i][PC_W-1:SLOT_W], 4'd0}, histories[i]);
        cycles(8);
      end
      trace_on = 1'b0;
    end
    summary("counters", $sformatf("%0d conditional branches trained in 3 rounds, %0d lookups checked exactly",
                                  pcs.size(), exact_checked));

    // BTB writes by mispredicted taken branches, and records that change nothing
    for (int i = 0; i < 12; i++) begin
      logic [LINE_W-1:0] line;
      line = window_line(FLOOD_OFFSET + 5 * i);
      if (i < 6) begin
        train_queue.push_back(record(address(line, 15), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
        train_queue.push_back(record(address(line, i % 3), BR_COND, 1'b1, 14'h0, 2'd1, 1'b0, 1'b1));
      end else if (i < 9) begin
        train_queue.push_back(record(address(line, 15), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0, 1'b0));
      end else begin
        train_queue.push_back(record(address(line, i % 3), BR_COND, 1'b0, 14'h0, 2'd1, 1'b0, 1'b1));
      end
    end
    drain();
    fill_port_enable = 1'b0;
    trace_clear();
    trace_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      redirect_to(at_line(FLOOD_OFFSET + 5 * i));
      cycles(10);
      expect_first_source((i < 6) ? SRC_L1 : SRC_MISS, $sformatf("line %0d after training records", i));
    end
    trace_on = 1'b0;
    fill_port_enable = 1'b1;
    summary("btb_writes", "mispredicted taken branches written, other records change nothing");

    // a few pending updates, and one fill, take no lookup cycle from a hit stream
    fewest = 1000;
    for (int round = 0; round < 3; round++) begin
      int worst;
      int pairs;
      string what;
      // The fills above took L1 ways of the stream's sets, so the stream is
      // run until every line hits again. Misses would leave idle cycles.
      warm(at_line(STRAIGHT_OFFSET), 600);
      if (round == 0) begin
        for (int i = 0; i < 3; i++) begin
          train_queue.push_back(record(pcs[i], BR_COND, 1'b1, histories[i], 2'd1, 1'b1, 1'b0));
        end
      end else if (round == 2) begin
        for (int i = 0; i < 3; i++) begin
          train_queue.push_back(record(at_line(FLOOD_OFFSET + 5 * (13 + i), 15), BR_JUMP, 1'b1, 14'h0, 2'd1, 1'b0,
                                       1'b1));
        end
      end else begin
        fill_beat_t beats [$];
        image.fill_beats(window_line(FLOOD_OFFSET + 5 * 20), 3'(redirect_count - 1), beats);
        foreach (beats[i]) begin
          fill_queue.push_back(beats[i]);
          fill_earliest.push_back(cycle);
          fill_job.push_back(-2);
        end
      end
      trace_clear();
      trace_on = 1'b1;
      cycles(60);
      trace_on = 1'b0;
      worst = 1;
      pairs = 0;
      for (int i = 1; i < trace_entry.size(); i++) begin
        if (trace_count[i] == trace_count[i - 1] && trace_entry[i - 1].source == SRC_L1 &&
            !trace_entry[i - 1].taken && trace_entry[i].source == SRC_L1) begin
          pairs++;
          if (trace_cycle[i] - trace_cycle[i - 1] > worst) begin
            worst = trace_cycle[i] - trace_cycle[i - 1];
          end
        end
      end
      what = (round == 0) ? "three pending counter updates" : (round == 2) ? "three pending BTB writes" :
             "one fill with the buffer nearly empty";
      if (worst > 1 || pairs < 50) begin
        fail($sformatf("%s: gap of %0d cycles in an L1-hit stream, %0d pairs of blocks", what, worst, pairs));
      end
      if (pairs < fewest) begin
        fewest = pairs;
      end
    end
    drain();
    summary("no_stolen_cycles", $sformatf("three counter updates, three BTB writes and one fill took no cycle from an L1-hit stream (at least %0d pairs of blocks)",
                                          fewest));

    // training offered every cycle while lookups run. Each record moves its
    // own counter, so that a record lost or taken twice shows in its lookup.
    redirect_to(at_line(STRAIGHT_OFFSET));
    cycles(50);
    for (int i = 0; i < 160; i++) begin
      int pick;
      pick = i % pcs.size();
      train_queue.push_back(record(pcs[pick], BR_COND, (i / pcs.size()) % 2 == 0,
                                   round_history(histories[pick], i / pcs.size()), 2'd1, 1'b1, 1'b0));
    end
    fell = 1'b0;
    earlier = transfers_total;
    limit = cycle;
    while (train_queue.size() > 0 && cycle < limit + 3000) begin
      @(core_tick);
      if (!be_train_ready) begin
        fell = 1'b1;
      end
    end
    if (train_queue.size() > 0) begin
      fail($sformatf("%0d training records never taken", train_queue.size()));
    end
    if (!fell) begin
      fail("be_train_ready never fell with a record offered every cycle");
    end
    summary("update_queue_full", $sformatf("160 records in %0d cycles while %0d blocks were queued (%0d%%)",
                                           cycle - limit, transfers_total - earlier,
                                           (transfers_total - earlier) * 100 / (cycle - limit + 1)));
    drain();
    checked = exact_checked;
    for (int i = 0; i < 160; i++) begin
      int pick;
      pick = i % pcs.size();
      redirect_to({pcs[pick][PC_W-1:SLOT_W], 4'd0}, round_history(histories[pick], i / pcs.size()));
      cycles(8);
    end
    if (exact_checked - checked < 160) begin
      fail($sformatf("only %0d of 160 counters trained with the update queue full checked exactly",
                     exact_checked - checked));
    end

    // calls deeper than the return stack
    train_enable = 1'b0;
    redirect_to(at_line(DEEP_OFFSET));
    cycles(4000);
    drain();
    earlier = exact_returns;
    redirect_to(at_line(DEEP_OFFSET));
    cycles(1500);
    summary("return_stack", $sformatf("%0d return targets checked against the model's stack", exact_returns - earlier));
    if (exact_returns - earlier < 20) begin
      fail($sformatf("only %0d return targets checked exactly", exact_returns - earlier));
    end
    default_modes();
    resume_program();
    cycles(1500);
    summary("training", totals());
  endtask

  //------------------------------------------------------------------------
  // stress: random settings in phases, with occasional resets

  task automatic test_stress();
    wait_initialized();
    for (int phase = 0; phase < 16; phase++) begin
      int choice;
      q_ready_mode = chance(20) ? 0 : 1;
      q_ready_percent = $urandom_range(100, 30);
      probe_ready_mode = chance(20) ? 0 : 1;
      probe_ready_percent = $urandom_range(100, 20);
      reply_latency_max = $urandom_range(12, 1);
      icache_hit_percent = $urandom_range(90, 0);
      fill_stale_policy = $urandom_range(2, 0);
      fill_latency_max = $urandom_range(12, 2);
      l2_latency_max = $urandom_range(60, 4);
      be_delay_max = $urandom_range(30, 2);
      be_late_mode = chance(20);
      train_extra_percent = $urandom_range(30, 0);
      ring_write(6'h01, 8'($urandom_range(31, 0)));
      ring_write(6'h02, 8'($urandom_range(8, 1)));
      ring_write(6'h00, chance(20) ? 8'h02 : chance(20) ? 8'h01 : 8'h03);
      choice = $urandom_range(9, 0);
      if (choice == 0) begin
        core_reset($urandom_range(20, CORE_RESET_MIN));
        wait_initialized();
      end else if (choice == 1) begin
        ring_reset($urandom_range(8, RING_RESET_MIN));
      end
      cycles(2500);
    end
    ring_write(6'h00, 8'h03);
    default_modes();
    drain();
    resume_program();
    cycles(1000);
    summary("stress", totals());
  endtask

  task automatic run_test();
    start_resets();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "random_start": test_random_start();
      "reset_sweep": test_reset_sweep();
      "handshake_resets": test_handshake_resets();
      "redirects": test_redirects();
      "fills": test_fills();
      "prefetch": test_prefetch();
      "ring": test_ring();
      "training": test_training();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (exact_checked == 0) begin
      fail("no lookup was checked exactly against the model");
    end
    $display("%s: %0d cycles, %s", test_name, cycle, totals());
  endtask

  // Watchdog on simulated time
  initial begin
    #(1.0);
    #(RUN_LIMIT_CYCLES * period_ns);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    failures = 0;
    failures_reported = 0;
    cycle = 0;
    ring_cycle = 0;
    max_failures = 1;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    verbose = 0;
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    // 16 clk cycles plus three ring_clk cycles, rounded up to whole clk cycles
    config_bound = 16 + int'($ceil(3.0 * 10.0 / period_ns));

    tables = new();
    link = new();
    registers = new();
    image = new();
    place_window(window_bits(test_name, seed));
    build_program();

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ring_in = 8'h00;
    fetch_q_ready = 1'b0;
    fetch_fill_valid = 1'b0;
    fetch_fill_data = '0;
    fetch_probe_ready = 1'b0;
    fetch_probe_resp_valid = 1'b0;
    fetch_probe_hit = 1'b0;
    be_redirect_valid = 1'b0;
    be_redirect_data = '0;
    be_train_valid = 1'b0;
    be_train_data = '0;
    l2_pf_credit = 1'b0;
    core_reset_edge = 1'b1;
    core_running = 1'b0;
    rise_edges = 0;
    reset_end_cycle = 0;
    pin_release_cycle = 0;
    fill_ready_rise = -1;
    train_ready_rise = -1;
    core_reset_count = 0;
    first_reset_seen = 1'b0;
    power_up_edges = 0;
    ring_reset_edge = 1'b1;
    ring_running = 1'b0;
    ring_rise_edges = 0;
    ring_expected_valid = 1'b0;
    ring_capture = 1'b0;
    ring_reads_done = 0;
    ring_writes_done = 0;
    cfg_now = default_config();
    predict_off_seen = -1000;
    predict_on_seen = 0;
    cfg_past.delete();
    cfg_past_until.delete();
    redirects_total = 0;
    transfers_total = 0;
    stream_last_cycle = 0;
    exact_checked = 0;
    exact_skipped = 0;
    miss_entries = 0;
    refill_entries = 0;
    hit_entries = 0;
    l2_entries = 0;
    none_entries = 0;
    alternative_l2 = 0;
    old_entries = 0;
    fill_job_count = 0;
    fill_beat_number = 0;
    fill_last_cycle = -1000;
    fills_total = 0;
    fill_ready_fell = 1'b0;
    probes_total = 0;
    requests_total = 0;
    late_redirects = 0;
    mispredicts = 0;
    trains_total = 0;
    train_last_cycle = -1000;
    max_hit_gap = 0;
    hit_gap_samples = 0;
    max_taken_gap = 0;
    taken_gap_samples = 0;
    max_l2_resume = 0;
    l2_resume_samples = 0;
    rate_window = 1'b0;
    rate_blocks = 0;
    rate_cycles = 0;
    rate_trains = 0;
    forced_pending = 1'b0;
    max_outstanding = 0;
    exact_returns = 0;
    be_start = image.main_entry;
    default_modes();
    reset_core_models();
    registers.ring_reset();

    run_test();

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
