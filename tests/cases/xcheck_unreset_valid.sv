// Top whose result valid has no reset
module dgr #(parameter int LANES = 8, parameter int SCAN_CHAINS = 8) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [127:0]           req_data,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [79:0]            res_data,
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [255:0]           ld_data,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_reset_first;
  logic core_reset;
  logic cfg_reset_first;
  logic cfg_reset;

  always_ff @(posedge clk) begin
    core_reset_first <= !rst_n;
    core_reset <= core_reset_first;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_reset_first <= !cfg_rst_n;
    cfg_reset <= cfg_reset_first;
  end

  // Ports that follow the reset
  always_ff @(posedge clk) begin
    req_ready <= !core_reset;
    ld_ready <= !core_reset;
    res_data <= '0;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req & !reg_ack;
    end
    reg_rdata <= '0;
  end

  // The fault: res_valid is never reset, so it stays unknown
  always_ff @(posedge clk) begin
    res_valid <= res_valid | (req_valid & req_ready);
  end

  assign scan_out = '0;

endmodule
