// Configuration into the core clock and status out of it, over one toggle
// handshake that runs all the time. The ring side toggles its request with the
// configuration held still; the core copies it, holds a snapshot of its four
// counters and toggles the acknowledge; the ring side copies the snapshot and
// starts the next round. Only the ring side is reset, so a core reset, however
// short, never cuts a round in two, and a ring reset stops the rounds only after
// one of them has carried the reset values to the core.
module bpu_config_sync
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring domain
  input  config_t     ring_config,
  output logic [63:0] ring_status,

  // core domain
  output config_t     cfg,
  input  logic        stat_hit,
  input  logic        stat_miss,
  input  logic        stat_fill,
  input  logic        stat_redirect
);

  localparam config_t CONFIG_RESET = '{l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};

  logic        ring_request;
  logic        ring_ack;
  logic        ring_turn;
  config_t     config_hold;
  logic [63:0] status_copy;
  logic        core_request;
  logic        core_ack;
  logic        core_take;
  logic        ring_running;
  logic [63:0] status_hold;
  logic [3:0]  reset_age;
  logic        handshake_rst_n;

  // Ring side
  bpu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_ack),
    .sync_out (ring_ack)
  );

  assign ring_turn = ring_ack == ring_request;

  // A ring reset holds the request only from its fifth edge on. Rounds start
  // at most four edges apart, so one starts in the first four with the reset
  // values, and a write just before the reset does not wait for its end.
  always_ff @(posedge ring_clk) begin
    reset_age <= {reset_age[2:0], ring_rst_n};
  end

  assign handshake_rst_n = ring_rst_n | reset_age[3];

  always_ff @(posedge ring_clk) begin
    if (!handshake_rst_n) begin
      ring_request <= 1'b0;
    end else if (ring_turn) begin
      ring_request <= ~ring_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_rst_n & ring_turn) begin
      config_hold <= ring_config;
    end
  end

  // The core refreshes its snapshot while the ring is in reset, so nothing is
  // copied then. The first edge after the reset copies it without waiting for
  // a round, because the acknowledge of the request that the reset cleared can
  // still be on its way back.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n & (ring_turn | !reset_age[0])) begin
      status_copy <= status_hold;
    end
  end

  assign ring_status = status_copy;

  // Core side. The acknowledge and its synchronizer have no reset: they only
  // follow the ring side's request.
  bpu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_request),
    .sync_out (core_request)
  );

  bpu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_rst_n),
    .sync_out (ring_running)
  );

  assign core_take = core_request != core_ack;

  always_ff @(posedge clk) begin
    core_ack <= core_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= CONFIG_RESET;
    end else if (core_take) begin
      cfg <= config_hold;
    end
  end

  // Status counters
  logic [15:0] hit_count;
  logic [15:0] miss_count;
  logic [15:0] fill_count;
  logic [15:0] redirect_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count <= '0;
      miss_count <= '0;
      fill_count <= '0;
      redirect_count <= '0;
    end else begin
      hit_count <= hit_count + 16'(stat_hit);
      miss_count <= miss_count + 16'(stat_miss);
      fill_count <= fill_count + 16'(stat_fill);
      redirect_count <= redirect_count + 16'(stat_redirect);
    end
  end

  // The snapshot also follows the counters while the ring is in reset, when
  // the ring side copies nothing, so its first copy after the reset is fresh.
  // The ring side leaves reset a full ring_clk cycle before that copy, the
  // synchronizer stops the refresh within three clk cycles, and the request
  // has not changed since the fifth edge of the reset.
  always_ff @(posedge clk) begin
    if (core_take | !ring_running) begin
      status_hold <= {redirect_count, fill_count, miss_count, hit_count};
    end
  end

endmodule
