// Latencies of the configuration crossing, measured beside the bench
module config_crossing_probe;
  timeunit 1ns;
  timeprecision 1ps;

  import bpu_pkg::*;

  localparam config_t RESET_VALUES = '{filter_disable: 1'b0, l2_disable: 1'b0, l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};

  typedef struct {
    realtime taken;
    config_t value;
    bit      reset_since;
  } write_t;

  // Design signals
  logic    core_clk;
  logic    ring_clk;
  logic    core_reset_n;
  logic    ring_reset_n;
  logic    write_now;
  logic [5:0] write_address;
  logic [7:0] write_data;
  config_t registers;
  config_t config_hold;
  logic    round_starts;
  config_t cfg;

  assign core_clk = trumpeter_bpu_tb.dut.clk;
  assign ring_clk = trumpeter_bpu_tb.dut.ring_clk;
  assign core_reset_n = trumpeter_bpu_tb.dut.core_rst_n;
  assign ring_reset_n = trumpeter_bpu_tb.dut.ring_core_rst_n;
  assign write_now = trumpeter_bpu_tb.dut.u_ring_node.write_now;
  assign write_address = trumpeter_bpu_tb.dut.u_ring_node.header_address;
  assign write_data = trumpeter_bpu_tb.dut.u_ring_node.ring_in;
  assign registers = trumpeter_bpu_tb.dut.u_ring_node.registers;
  assign config_hold = trumpeter_bpu_tb.dut.u_config_sync.config_hold;
  assign round_starts = trumpeter_bpu_tb.dut.u_config_sync.handshake_rst_n & trumpeter_bpu_tb.dut.u_config_sync.ring_turn;
  assign cfg = trumpeter_bpu_tb.dut.u_config_sync.cfg;

  // Writes
  write_t  open_writes[$];
  int      writes;
  int      writes_replaced;
  int      writes_cut;
  int      writes_open;
  realtime write_worst;

  // Ring resets
  bit      ring_reset_open;
  realtime ring_reset_start;
  bit      reset_values_held;
  realtime reset_values_since;
  int      ring_resets;
  realtime ring_reset_worst;

  // Core resets
  bit      core_reset_seen;
  bit      reload_open;
  realtime reload_start;
  int      reloads;
  realtime reload_worst;

  // Rounds
  int      rounds;
  int      leaks;

  initial begin
    writes = 0;
    writes_replaced = 0;
    writes_cut = 0;
    writes_open = 0;
    write_worst = -1.0;
    ring_reset_open = 1'b0;
    ring_resets = 0;
    ring_reset_worst = -1.0;
    core_reset_seen = 1'b0;
    reload_open = 1'b0;
    reloads = 0;
    reload_worst = -1.0;
    rounds = 0;
    leaks = 0;
  end

  function automatic config_t written(config_t current, logic [5:0] address, logic [7:0] data);
    config_t after;
    after = current;
    case (address)
      6'h00: begin
        after.predict = data[0];
        after.prefetch = data[1];
        after.l2_disable = data[2];
        after.filter_disable = data[3];
      end
      6'h01: after.runahead = data[4:0];
      6'h02: after.l2_credits = data[3:0];
      default: ;
    endcase
    return after;
  endfunction

  function automatic void close_write(write_t write, realtime at, string outcome);
    writes++;
    if (at - write.taken > write_worst) begin
      write_worst = at - write.taken;
      $display("PROBE write taken at %0.3f ns: %s %0.3f ns later", write.taken, outcome, write_worst);
    end
  endfunction

  function automatic void close_ring_reset(realtime at);
    realtime latency;
    ring_resets++;
    if (reset_values_held) begin
      latency = reset_values_since - ring_reset_start;
    end else begin
      latency = at - ring_reset_start;
      $display("PROBE ring reset taken at %0.3f ns: cfg off the reset values at %0.3f ns, its end", ring_reset_start, at);
    end
    if (latency > ring_reset_worst) begin
      ring_reset_worst = latency;
      $display("PROBE ring reset taken at %0.3f ns: reset values in cfg %0.3f ns later", ring_reset_start, latency);
    end
  endfunction

  function automatic void close_reload(realtime at);
    reloads++;
    if (at - reload_start > reload_worst) begin
      reload_worst = at - reload_start;
      $display("PROBE core reset, edge R at %0.3f ns: ring registers in cfg %0.3f ns later", reload_start, reload_worst);
    end
  endfunction

  // Ring side. A write is taken only outside the ring reset, since a data byte
  // at the reset's first edge is lost.
  always @(posedge ring_clk) begin
    realtime edge_time;
    config_t registers_before;
    logic    loads;
    edge_time = $realtime;
    registers_before = registers;
    loads = round_starts;

    if (ring_reset_n === 1'b0 && !ring_reset_open) begin
      ring_reset_open = 1'b1;
      ring_reset_start = edge_time;
      reset_values_held = cfg === RESET_VALUES;
      reset_values_since = edge_time;
      foreach (open_writes[i]) begin
        open_writes[i].reset_since = 1'b1;
      end
    end else if (ring_reset_n === 1'b1 && ring_reset_open) begin
      ring_reset_open = 1'b0;
      close_ring_reset(edge_time);
    end

    if (ring_reset_n === 1'b1 && write_now === 1'b1 && write_address <= 6'h02) begin
      open_writes.push_back('{taken: edge_time, value: written(registers_before, write_address, write_data), reset_since: 1'b0});
    end

    // A round must carry the registers of either side of its edge. Anything
    // else is a write that the registers dropped.
    #1ps;
    if (loads === 1'b1) begin
      rounds++;
      if (config_hold !== registers_before && config_hold !== registers) begin
        leaks++;
        $display("PROBE leak: the round at %0.3f ns carries %h, the registers held %h and then %h", edge_time,
                 config_hold, registers_before, registers);
      end
    end
  end

  // Core side, sampled just after each edge. Edge R is the first edge that
  // finds the synchronized core reset high.
  always @(posedge core_clk) begin
    realtime edge_time;
    logic    running;
    edge_time = $realtime;
    running = core_reset_n;
    #1ps;

    if (running !== 1'b1) begin
      writes_cut += open_writes.size();
      open_writes.delete();
      reload_open = 1'b0;
      core_reset_seen = 1'b1;
    end else if (core_reset_seen) begin
      core_reset_seen = 1'b0;
      reload_open = 1'b1;
      reload_start = edge_time;
    end

    if (reload_open && cfg === registers) begin
      reload_open = 1'b0;
      close_reload(edge_time);
    end

    // Writes land in order. A newer write can restore the value that cfg
    // holds before an older one lands, so only the oldest is compared.
    while (open_writes.size() > 0) begin
      if (cfg === open_writes[0].value) begin
        close_write(open_writes[0], edge_time, "written value in cfg");
      end else if (open_writes[0].reset_since && cfg === RESET_VALUES) begin
        writes_replaced++;
        close_write(open_writes[0], edge_time, "reset values in cfg");
      end else begin
        break;
      end
      void'(open_writes.pop_front());
    end

    if (ring_reset_open) begin
      if (cfg !== RESET_VALUES) begin
        reset_values_held = 1'b0;
      end else if (!reset_values_held) begin
        reset_values_held = 1'b1;
        reset_values_since = edge_time;
      end
    end
  end

  // An event still open at the end counts with its age so far
  final begin
    writes_open = open_writes.size();
    foreach (open_writes[i]) begin
      close_write(open_writes[i], $realtime, "still open at the end of the run,");
    end
    if (ring_reset_open) begin
      close_ring_reset($realtime);
    end
    if (reload_open) begin
      $display("PROBE core reset, edge R at %0.3f ns: not reloaded at the end", reload_start);
      close_reload($realtime);
    end

    $display("COUNT config_writes %0d", writes);
    $display("COUNT config_writes_replaced_by_reset %0d", writes_replaced);
    $display("COUNT config_writes_open_at_end %0d", writes_open);
    $display("COUNT config_writes_cut_by_core_reset %0d", writes_cut);
    $display("COUNT config_ring_resets %0d", ring_resets);
    $display("COUNT config_reloads %0d", reloads);
    $display("COUNT config_rounds %0d", rounds);
    if (writes > 0) begin
      $display("FIGURE config_write_ns %0.3f", write_worst);
    end
    if (ring_resets > 0) begin
      $display("FIGURE config_ring_reset_ns %0.3f", ring_reset_worst);
    end
    if (reloads > 0) begin
      $display("FIGURE config_reload_ns %0.3f", reload_worst);
    end
    if (rounds > 0) begin
      $display("FIGURE config_leaks %0d", leaks);
    end
  end

endmodule
