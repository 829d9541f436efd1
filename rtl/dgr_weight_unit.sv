// Tap weight pipeline
module dgr_weight_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [3:0][63:0]       kernel,
  input  logic                   tap_valid,
  input  logic [2:0]             tap_column,
  input  logic [2:0]             tap_row,
  output logic [LANES-1:0][15:0] weight,
  output logic                   clipped
);

  // Stage flags
  logic rows_valid;
  logic product_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      rows_valid <= tap_valid;
      product_valid <= rows_valid;
      round_valid <= product_valid;
    end
  end

  // Select the taps of this tap number
  logic        select_clk;
  logic [63:0] u_word;
  logic [63:0] v_word;
  logic [15:0] u_tap;
  logic [15:0] v_tap;

  assign u_word = kernel[{1'b0, tap_column[2]}];
  assign v_word = kernel[{1'b1, tap_row[2]}];

  dgr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (tap_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    u_tap <= u_word[16*tap_column[1:0] +: 16];
    v_tap <= v_word[16*tap_row[1:0] +: 16];
  end

  // Partial products
  logic        rows_clk;
  logic [31:0] tap_sum;
  logic [31:0] tap_carry;
  logic [63:0] product_sum_carry;

  dgr_product_rows u_multiply (
    .multiplicand (u_tap),
    .multiplier   (v_tap),
    .sum          (tap_sum),
    .carry        (tap_carry)
  );

  dgr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    product_sum_carry <= {tap_carry, tap_sum};
  end

  // Final addition
  logic        product_clk;
  logic [31:0] product;

  dgr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_sum_carry[31:0] + product_sum_carry[63:32];
  end

  // Round half to even at bit 15, then saturate
  logic [16:0] shifted;
  logic        round_up;
  logic [16:0] rounded;
  logic [15:0] saturated;

  assign shifted = product[31:15];
  assign round_up = product[14] & (product[15] | (|product[13:0]));
  assign rounded = shifted + {16'd0, round_up};

  always_comb begin
    if (rounded[16] != rounded[15]) begin
      saturated = {rounded[16], {15{~rounded[16]}}};
    end else begin
      saturated = rounded[15:0];
    end
  end

  // Flag a saturated weight until core reset
  // Both flops take the ungated clock: behind a gate that follows round_valid, a saturation on the
  // last tap of a pass would never be sampled, or would wait for the next pass.
  logic clip_q;
  logic clipped_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clip_q <= 1'b0;
      clipped_q <= 1'b0;
    end else begin
      clip_q <= round_valid & ~rounded[16] & rounded[15];
      clipped_q <= clipped_q | clip_q;
    end
  end

  assign clipped = clipped_q;

  // Weight copies, one for each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic        copy_clk;
    logic [15:0] copy;

    dgr_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (round_valid | core_reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= saturated;
    end

    assign weight[lane] = copy;
  end

endmodule
