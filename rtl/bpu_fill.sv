// Fill buffer of eight predecode beats.
// Every beat is written to one L1 way and, as a read-modify-write, to one L2
// way, and the arbiter does both on one grant. The last beat of the block that
// the predictor waits for restarts it one cycle after its grant, when the L2
// write of that beat takes place. A redirect marks every beat already taken as
// stale, and a stale beat is still written but never restarts.
module bpu_fill
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_busy,
  input  logic                ftq_flush,

  // Fill port
  input  logic                fetch_fill_valid,
  output logic                fetch_fill_ready,
  input  logic [95:0]         fetch_fill_data,

  // Awaited miss entry
  input  logic                waiting,
  input  logic [LINE_W-1:0]   wait_line,
  input  logic [EPOCH_W-1:0]  wait_epoch,

  // BTB write through the arbiter
  output logic                fill_req,
  output logic [LINE_W-1:0]   fill_line,
  output logic [SLOT_W-1:0]   fill_slot,
  output logic [2:0]          fill_kind,
  output logic [TARGET_W-1:0] fill_target,
  input  logic                fill_done,
  output logic                fill_full,

  output logic                fill_restart,
  output logic                stat_fill
);

  localparam int DEPTH = 8;

  fill_beat_t beat [DEPTH];
  logic [DEPTH-1:0] beat_clk;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic accept;
  logic [DEPTH-1:0] stale;
  fill_beat_t head;

  assign accept = fetch_fill_valid & fetch_fill_ready;
  assign stat_fill = accept & fetch_fill_data[92];

  // Beats land in the buffer straight from the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    bpu_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && (write_pointer == 3'(i))),
      .in_reset  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[i])
    );

    fill_beat_t stored;

    always_ff @(posedge beat_clk[i]) begin
      stored <= fill_beat_t'(fetch_fill_data);
    end

    assign beat[i] = stored;
  end

  assign count_next = count + {3'd0, accept} - {3'd0, fill_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      fetch_fill_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, accept};
      read_pointer <= read_pointer + {2'd0, fill_done};
      count <= count_next;
      fetch_fill_ready <= !init_busy & (count_next != 4'(DEPTH));
    end
  end

  // Stale beats. A flush marks every beat taken up to its own cycle, so that
  // none of them can restart prediction. Such a beat can wait for hundreds of
  // cycles while lookups hold the macros, long enough for the epoch to wrap
  // and match a later miss of the same line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (ftq_flush) begin
      stale <= '1;
    end else if (accept) begin
      stale[write_pointer] <= 1'b0;
    end
  end

  // Head beat
  assign head = beat[read_pointer];
  assign fill_req = count != 4'd0;
  assign fill_full = count == 4'(DEPTH);
  assign fill_line = head.line;
  assign fill_slot = head.slot;
  assign fill_kind = head.kind;
  assign fill_target = head.target;

  // Restart after the last beat of the awaited block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_restart <= 1'b0;
    end else begin
      fill_restart <= fill_done & head.last & !stale[read_pointer] & waiting & (head.line == wait_line) & (head.epoch == wait_epoch);
    end
  end

endmodule
