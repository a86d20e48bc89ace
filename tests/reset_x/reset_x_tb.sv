// Four-state reset check: from an unknown start, both resets at their
// minimum length, then every control output must be known
module reset_x_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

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

  int errors;
  int blocks;
  int core_cycle;
  int ring_cycle;
  bit core_checking;
  bit ring_checking;

  trumpeter_bpu dut (.*);

  initial clk = 1'b0;
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial ring_clk = 1'b0;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Control outputs of the core domain
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_checking) begin
      if ($isunknown({fetch_q_valid, fetch_fill_ready, fetch_probe_valid, be_train_ready, l2_pf_valid, scan_out})) begin
        $display("unknown core control output at core cycle %0d: q_valid %b fill_ready %b probe_valid %b train_ready %b l2_valid %b scan_out %b",
                 core_cycle, fetch_q_valid, fetch_fill_ready, fetch_probe_valid, be_train_ready, l2_pf_valid, scan_out);
        errors = errors + 1;
      end
    end
  end

  // Ring output
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_checking) begin
      if ($isunknown(ring_out)) begin
        $display("unknown ring_out at ring cycle %0d: %b", ring_cycle, ring_out);
        errors = errors + 1;
      end
    end
  end

  initial begin
    errors = 0;
    blocks = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fetch_q_ready = 1'b0;
    fetch_fill_valid = 1'b0;
    fetch_fill_data = '0;
    fetch_probe_ready = 1'b1;
    fetch_probe_resp_valid = 1'b0;
    fetch_probe_hit = 1'b0;
    be_redirect_valid = 1'b0;
    be_redirect_data = '0;
    be_train_valid = 1'b0;
    be_train_data = '0;
    l2_pf_credit = 1'b0;
    ring_in = 8'h00;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Both resets at their minimum length
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_checking = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        core_checking = 1'b1;
      end
    join

    // A start redirect, so the predictor, queue and scanner run
    @(negedge clk);
    be_redirect_valid = 1'b1;
    be_redirect_data = 64'h0000_0000_1000_0000;
    @(negedge clk);
    be_redirect_valid = 1'b0;

    // Fetch holds ready low at first, so no unknown state is flushed out by a transfer
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      fetch_q_ready = core_cycle > 300;
      if (fetch_q_valid === 1'b1) begin
        blocks = blocks + 1;
      end
      fetch_probe_resp_valid = fetch_probe_valid & fetch_probe_ready;
      l2_pf_credit = l2_pf_valid;
    end

    if (errors == 0 && blocks > 0) begin
      $display("RESET-X PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else if (errors == 0) begin
      $display("RESET-X FAIL: the queue presented no block after the start redirect");
      $error("no block after reset");
    end else begin
      $display("RESET-X FAIL: %0d unknown control outputs after reset", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
