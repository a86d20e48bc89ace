// Integrated clock gate; open during reset so gated flops take their reset
module bpu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | in_reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
