// Cube bank with its read path
module dgr_bank_unit (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_active,
  input  logic        pass_upper,
  input  logic [5:0]  pass_origin_x,
  input  logic [5:0]  pass_origin_y,
  input  logic        tap_valid,
  input  logic [2:0]  tap_column,
  input  logic [2:0]  tap_row,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [31:0] cell_data
);

  // Pass configuration
  logic       config_clk;
  logic       active;
  logic       upper;
  logic [5:0] origin_x;
  logic [5:0] origin_y;

  dgr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (pass_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      active <= 1'b0;
      upper <= 1'b0;
      origin_x <= 6'd0;
      origin_y <= 6'd0;
    end else begin
      active <= pass_active;
      upper <= pass_upper;
      origin_x <= pass_origin_x;
      origin_y <= pass_origin_y;
    end
  end

  // Tap position and out-of-tile mask
  logic       tap_used;
  logic [6:0] position_x;
  logic [6:0] position_y;
  logic       in_tile;
  logic       read_request;

  assign tap_used = tap_valid & active;
  assign position_x = {origin_x[5], origin_x} + {4'd0, tap_column};
  assign position_y = {origin_y[5], origin_y} + {4'd0, tap_row};
  assign in_tile = (position_x[6:4] == 3'd0) & (position_y[6:4] == 3'd0);
  assign read_request = tap_used & in_tile;

  // Read stage
  logic       address_clk;
  logic [7:0] read_address;
  logic       read_enable;
  logic       read_upper;
  logic       read_used;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_enable <= 1'b0;
      read_upper <= 1'b0;
      read_used <= 1'b0;
    end else begin
      read_enable <= read_request;
      read_upper <= upper;
      read_used <= tap_used;
    end
  end

  dgr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= {position_y[3:0], position_x[3:0]};
  end

  // Bank memory, written only by the tile load
  logic [63:0] memory_read_data;

  dgr_sram_256x64 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read_enable | write_enable),
    .we      (write_enable),
    .addr    (write_enable ? write_address : read_address),
    .wdata   (write_data),
    .rdata   (memory_read_data)
  );

  // Data stage selects
  logic select_lower;
  logic select_upper;
  logic data_used;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_lower <= 1'b0;
      select_upper <= 1'b0;
      data_used <= 1'b0;
    end else begin
      select_lower <= read_enable & ~read_upper;
      select_upper <= read_enable & read_upper;
      data_used <= read_used;
    end
  end

  // Cell register, zero for a masked tap
  logic cell_clk;

  dgr_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (data_used | core_reset),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_data <= (memory_read_data[31:0] & {32{select_lower}}) | (memory_read_data[63:32] & {32{select_upper}});
  end

`ifndef SYNTHESIS
  // Arm the checks one edge after the first core reset is sampled
  // A random start state need not be legal, and disable iff reads the values after the edge, so the
  // edge that samples the reset must still be left out.
  bit reset_sampled = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    if (core_reset === 1'b1)
      reset_sampled <= 1'b1;
    reset_acted <= reset_sampled;
  end

  // Check that loads never meet pass reads
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_acted) (write_enable & read_enable) !== 1'b1);
`endif

endmodule
