// Reset synchronizer: asserts at once, releases after two clock edges
module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic functional_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Test mux as kept kit cells, so that synthesis can't fold it into a form
  // with a consensus term. With scan_mode low the pin then has no structural
  // path past stage2; in test mode the pin drives the reset directly.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_test_mux (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
