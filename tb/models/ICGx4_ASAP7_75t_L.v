// Behavioural integrated clock gate for simulation, the x4 drive of the SRAM clock gates
module ICGx4_ASAP7_75t_L (
  CLK,
  ENA,
  SE,
  GCLK
);

  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latch;

  // Latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
