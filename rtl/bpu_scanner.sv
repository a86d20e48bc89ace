// Prefetch scanner. It walks the queue in order a few entries ahead of fetch
// and offers one tag probe per entry, keeping the slot of every probe whose
// reply is still to come, so that the queue keeps those entries. A reply that
// missed reads its line back through the miss port, and the line passes the
// recent-request filter into four places that wait for an L2 credit.
module bpu_scanner
  import bpu_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  config_t      cfg,
  input  logic         ftq_flush,

  // queue
  input  logic         queue_take,
  input  logic [5:0]   queue_live,
  input  logic         queue_out_valid,
  input  logic [4:0]   queue_restart,
  output logic [4:0]   probe_index,
  input  logic [41:0]  probe_line,
  output logic [4:0]   miss_index,
  input  logic [41:0]  miss_line,
  output logic         hold_valid,
  output logic [4:0]   hold_index,

  // tag probe
  output logic         fetch_probe_valid,
  input  logic         fetch_probe_ready,
  output logic [41:0]  fetch_probe_addr,
  input  logic         fetch_probe_resp_valid,
  input  logic         fetch_probe_hit,

  // recent-request filter
  output logic [41:0]  filter_line,
  input  logic         filter_hit,
  output logic         filter_insert,
  output logic [41:0]  filter_insert_line,

  // L2 prefetch
  output logic         l2_pf_valid,
  output logic [47:0]  l2_pf_req,
  input  logic         l2_pf_credit
);

  localparam int OUTSTANDING = 8;
  localparam int WAITING = 4;

  function automatic logic [4:0] next_slot(logic [4:0] slot);
    logic [4:0] result;
    result = slot + 5'd1;
    if (slot == 5'(DEPTH - 1)) begin
      result = '0;
    end
    return result;
  endfunction

  // Probe window
  logic [4:0]  probe_pointer;
  logic [5:0]  ahead;
  logic [5:0]  runahead_limit;
  logic        probe_valid;
  logic        probe_current;
  logic [41:0] probe_addr;
  logic [4:0]  probe_slot;
  logic [3:0]  outstanding_count;
  logic [3:0]  pending_count;
  logic        probe_open;
  logic        probe_transfer;
  logic        start_probe;

  assign runahead_limit = (cfg.runahead == 5'd0) ? 6'd1 : {1'b0, cfg.runahead};
  assign pending_count = outstanding_count + 4'(probe_valid);
  assign probe_open = !probe_valid | fetch_probe_ready;
  assign probe_transfer = probe_valid & fetch_probe_ready;

  // The entry that fetch takes in this cycle is skipped, not probed
  assign start_probe = cfg.prefetch
                     & !ftq_flush
                     & probe_open
                     & (ahead < queue_live)
                     & (ahead <= runahead_limit)
                     & !((ahead == 6'd0) & queue_take)
                     & (pending_count < 4'(OUTSTANDING));

  // Probe pointer, with ahead counting entries from fetch's next one to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_pointer <= '0;
      ahead <= '0;
    end else if (ftq_flush) begin
      probe_pointer <= queue_restart;
      ahead <= {5'd0, queue_out_valid & !queue_take};
    end else if (start_probe) begin
      probe_pointer <= next_slot(probe_pointer);
      if (!queue_take) begin
        ahead <= ahead + 6'd1;
      end
    end else if (queue_take) begin
      if (ahead == 6'd0) begin
        probe_pointer <= next_slot(probe_pointer);
      end else begin
        ahead <= ahead - 6'd1;
      end
    end
  end

  assign probe_index = probe_pointer;

  // Offered probe; it stays up until fetch takes it, even across a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_current <= 1'b0;
    end else if (start_probe) begin
      probe_valid <= 1'b1;
      probe_current <= 1'b1;
    end else begin
      if (probe_transfer) begin
        probe_valid <= 1'b0;
      end
      if (ftq_flush) begin
        probe_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_probe) begin
      probe_addr <= probe_line;
      probe_slot <= probe_pointer;
    end
  end

  assign fetch_probe_valid = probe_valid;
  assign fetch_probe_addr = probe_addr;

  // Replies
  logic reply_valid;
  logic reply_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= fetch_probe_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    reply_hit <= fetch_probe_hit;
  end

  // Outstanding probes in order. Stale ones, made before the last flush, sit
  // at the head, so one count marks them.
  logic [4:0] outstanding_slot [OUTSTANDING];
  logic [2:0] outstanding_head;
  logic [2:0] outstanding_tail;
  logic [3:0] stale_count;
  logic [3:0] outstanding_next;
  logic       reply_pop;
  logic       push_stale;

  assign outstanding_tail = outstanding_head + outstanding_count[2:0];
  assign reply_pop = reply_valid & (outstanding_count != 4'd0);
  assign push_stale = !probe_current | ftq_flush;
  assign outstanding_next = outstanding_count + 4'(probe_transfer) - 4'(reply_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_head <= '0;
      outstanding_count <= '0;
      stale_count <= '0;
    end else begin
      if (reply_pop) begin
        outstanding_head <= outstanding_head + 3'd1;
      end
      outstanding_count <= outstanding_next;
      if (ftq_flush) begin
        stale_count <= outstanding_next;
      end else begin
        stale_count <= stale_count
                     - 4'(reply_pop & (stale_count != 4'd0))
                     + 4'(probe_transfer & push_stale);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_transfer) begin
      outstanding_slot[outstanding_tail] <= probe_slot;
    end
  end

  // The queue keeps the oldest slot that a current probe still waits on.
  // The hold is registered for timing. One cycle late is still safe, because
  // fetch takes a probed entry at the earliest one cycle after its probe is
  // offered, and a late release only frees the slot later.
  logic [2:0] hold_position;
  logic       outstanding_holds;

  assign hold_position = outstanding_head + stale_count[2:0];
  assign outstanding_holds = outstanding_count > stale_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= outstanding_holds | (probe_valid & probe_current);
    end
  end

  always_ff @(posedge clk) begin
    hold_index <= outstanding_holds ? outstanding_slot[hold_position] : probe_slot;
  end

  // Miss port read
  logic        reply_current;
  logic        missed_valid;
  logic [41:0] missed_line;

  assign reply_current = reply_pop & (stale_count == 4'd0) & !ftq_flush;
  assign miss_index = outstanding_slot[outstanding_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed_valid <= 1'b0;
    end else begin
      missed_valid <= reply_current & !reply_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_current & !reply_hit) begin
      missed_line <= miss_line;
    end
  end

  // Lines waiting for a credit
  logic [41:0]        waiting_line [WAITING];
  logic [1:0]         waiting_head;
  logic [1:0]         waiting_tail;
  logic [2:0]         waiting_count;
  logic [WAITING-1:0] waiting_match;
  logic               accept;
  logic               issue;
  logic signed [5:0]  credits;

  assign waiting_tail = waiting_head + waiting_count[1:0];

  for (genvar place = 0; place < WAITING; place++) begin : g_waiting
    logic [1:0] offset;

    assign offset = 2'(place) - waiting_head;
    assign waiting_match[place] = ({1'b0, offset} < waiting_count) & (waiting_line[place] == missed_line);
  end

  // A line already requested or already waiting is dropped, and so is a miss that finds all four places taken
  assign filter_line = missed_line;
  assign accept = missed_valid & !filter_hit & !(|waiting_match) & (waiting_count != 3'(WAITING));
  assign issue = (waiting_count != 3'd0) & cfg.prefetch & (credits > 6'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_head <= '0;
      waiting_count <= '0;
    end else begin
      if (issue) begin
        waiting_head <= waiting_head + 2'd1;
      end
      waiting_count <= waiting_count + 3'(accept) - 3'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      waiting_line[waiting_tail] <= missed_line;
    end
  end

  // Credits follow changes of the configured count as a difference
  logic [3:0]        credit_config;
  logic              credit_return;
  logic signed [5:0] credit_change;

  assign credit_change = $signed({2'b00, cfg.l2_credits}) - $signed({2'b00, credit_config});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= $signed({2'b00, cfg.l2_credits});
      credit_config <= cfg.l2_credits;
      credit_return <= 1'b0;
    end else begin
      credits <= credits + credit_change + $signed({5'd0, credit_return}) - $signed({5'd0, issue});
      credit_config <= cfg.l2_credits;
      credit_return <= l2_pf_credit;
    end
  end

  // Request register
  logic [5:0]  sequence_number;
  logic        request_valid;
  l2_request_t request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        sequence_number <= sequence_number + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request.sequence_number <= sequence_number;
      request.line <= waiting_line[waiting_head];
    end
  end

  assign filter_insert = issue;
  assign filter_insert_line = waiting_line[waiting_head];
  assign l2_pf_valid = request_valid;
  assign l2_pf_req = request;

endmodule
