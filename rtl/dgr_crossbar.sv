// Bank to lane crossbar
module dgr_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   select_load,
  input  logic [LANES-1:0]       select_valid,
  input  logic [LANES-1:0][2:0]  select_bank,
  input  logic                   tap_valid,
  input  logic [7:0][31:0]       bank_cell,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][31:0] lane_cell
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // Bank select for the pass at this stage
    logic       select_clk;
    logic       used;
    logic [2:0] bank;

    dgr_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (select_load | core_reset),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (core_reset) begin
        used <= 1'b0;
        bank <= 3'd0;
      end else begin
        used <= select_valid[lane];
        bank <= select_bank[lane];
      end
    end

    // Cell register at the lane
    logic        cell_clk;
    logic [31:0] selected;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= tap_valid & used;
      end
    end

    dgr_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      ((tap_valid & used) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      selected <= bank_cell[bank];
    end

    assign lane_cell[lane] = selected;
  end

endmodule
