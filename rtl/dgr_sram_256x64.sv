// Single-port SRAM wrapper with its clock gate
// The macro's clock runs only in the cycles in which it is accessed, since its clock pin draws the
// same energy on every edge whatever ce_in holds. The gate's enable is the access itself, so the
// macro keeps ce_in as well; in shift the test enable runs every macro clock.
module dgr_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic memory_clk;

  dgr_sram_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  fakeram_256x64 u_memory (
    .clk     (memory_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
