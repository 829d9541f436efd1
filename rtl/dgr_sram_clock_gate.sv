// SRAM clock gate wrapper
// The SRAM's 25 fF clock pin needs a stronger gate than the register gates' ICGx1, whose output
// slew would lie beyond the macro view's characterised range; the x4 gate takes about the delay of
// the clock buffer that it replaces.
module dgr_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
