// Scan shift through every chain of the final netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int CORE_CHAINS = 19;
  localparam int CHAIN_LIMIT = 600;
  localparam int CYCLES = 1400;
  localparam int LONGEST_SEEN = CYCLES - 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit in_bits [CHAINS][CYCLES];
  logic out_bits [CHAINS][CYCLES];
  int listed [CHAINS];
  int scan_flops;
  int failures = 0;

  // Functional inputs are held low; shift selects the scan inputs of every
  // flop and opens every clock gate, and test mode hands the resets to their
  // pins, which stay released.
  trumpeter_bpu dut (
    .clk                    (clk),
    .rst_n                  (1'b1),
    .ring_clk               (ring_clk),
    .ring_rst_n             (1'b1),
    .fetch_q_ready          (1'b0),
    .fetch_fill_valid       (1'b0),
    .fetch_fill_data        ('0),
    .fetch_probe_ready      (1'b0),
    .fetch_probe_resp_valid (1'b0),
    .fetch_probe_hit        (1'b0),
    .be_redirect_valid      (1'b0),
    .be_redirect_data       ('0),
    .be_train_valid         (1'b0),
    .be_train_data          ('0),
    .l2_pf_credit           (1'b0),
    .ring_in                ('0),
    .scan_en                (1'b1),
    .scan_mode              (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // One clock shifts its own chains; the other clock stays low, so a flop of
  // the wrong domain on a chain breaks it.
  task automatic shift(input int first, input int last, input bit ring);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        in_bits[chain][cycle] = 1'($urandom);
        scan_in[chain] = in_bits[chain][cycle];
      end
      #5;
      if (ring) ring_clk = 1'b1; else clk = 1'b1;
      #5;
      if (ring) ring_clk = 1'b0; else clk = 1'b0;
      for (int chain = first; chain <= last; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
      end
    end
  endtask

  // The chain's delay in cycles and whether it inverts: the output after the
  // edge of cycle t is the input of cycle t - (flops - 1). Every SDFH has an
  // inverting output, so a chain of an odd count inverts.
  function automatic int delay_of(input int chain, output bit inverted);
    for (int delay = 0; delay < LONGEST_SEEN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit same = 1'b1;
        for (int cycle = delay; cycle < CYCLES && same; cycle++) begin
          if (out_bits[chain][cycle] !== (in_bits[chain][cycle - delay] ^ 1'(polarity))) begin
            same = 1'b0;
          end
        end
        if (same) begin
          inverted = 1'(polarity);
          return delay;
        end
      end
    end
    return -1;
  endfunction

  task automatic fail(input string text);
    $display("MISS: %s", text);
    failures++;
  endtask

  initial begin
    automatic int total = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string format = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(format, listed[chain])) begin
        fail($sformatf("no length listed for chain %0d", chain));
      end
      total += listed[chain];
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      fail("no count of scan flops given");
    end
    if (total != scan_flops) begin
      fail($sformatf("the chains list %0d flops, the netlist has %0d", total, scan_flops));
    end

    shift(0, CORE_CHAINS - 1, 1'b0);
    shift(CORE_CHAINS, CHAINS - 1, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit inverted;
      automatic int delay = delay_of(chain, inverted);
      automatic int flops = delay + 1;
      if (delay < 0) begin
        fail($sformatf("chain %0d passes no pattern of up to %0d cycles", chain, LONGEST_SEEN));
        continue;
      end
      $display("chain %0d: %0d flops, %s", chain, flops, inverted ? "inverting" : "not inverting");
      if (flops != listed[chain]) begin
        fail($sformatf("chain %0d shifts through %0d flops, the layout lists %0d", chain, flops, listed[chain]));
      end
      if (flops > CHAIN_LIMIT) begin
        fail($sformatf("chain %0d has %0d flops, over %0d", chain, flops, CHAIN_LIMIT));
      end
      if (inverted != flops[0]) begin
        fail($sformatf("chain %0d of %0d flops %s", chain, flops, inverted ? "inverts" : "does not invert"));
      end
    end

    if (failures == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d misses", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
