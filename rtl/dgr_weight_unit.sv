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
  output logic [LANES-1:0][15:0] weight
);

  // Add three rows into sum and carry rows
  function automatic logic [63:0] carry_save(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Reduce a signed 16 x 16 product to sum and carry rows
  // Radix-4 digits of the multiplier select the rows. Each row keeps its inverted sign bit, and the
  // constant 0xAAAB0000 stands for the sign extensions of all eight rows.
  function automatic logic [63:0] product_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier
  );
    logic [31:0] rows [9];
    logic [16:0] extended;
    logic [16:0] padded;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] selected;
    logic [63:0] level_a0;
    logic [63:0] level_a1;
    logic [63:0] level_a2;
    logic [63:0] level_b0;
    logic [63:0] level_b1;
    logic [63:0] level_c0;
    logic [63:0] level_d0;
    extended = {multiplicand[15], multiplicand};
    padded = {multiplier, 1'b0};
    for (int i = 0; i < 9; i++) begin
      rows[i] = '0;
    end
    rows[8] = 32'hAAAB_0000;
    for (int i = 0; i < 8; i++) begin
      digit = padded[2*i +: 3];
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      negative = digit[2];
      magnitude = ({17{one}} & extended) | ({17{two}} & {extended[15:0], 1'b0});
      selected = magnitude ^ {17{negative}};
      rows[i][2*i +: 17] = {~selected[16], selected[15:0]};
      rows[i + 1][2*i] = negative;
    end
    level_a0 = carry_save(rows[0], rows[1], rows[2]);
    level_a1 = carry_save(rows[3], rows[4], rows[5]);
    level_a2 = carry_save(rows[6], rows[7], rows[8]);
    level_b0 = carry_save(level_a0[31:0], level_a0[63:32], level_a1[31:0]);
    level_b1 = carry_save(level_a1[63:32], level_a2[31:0], level_a2[63:32]);
    level_c0 = carry_save(level_b0[31:0], level_b0[63:32], level_b1[31:0]);
    level_d0 = carry_save(level_c0[31:0], level_c0[63:32], level_b1[63:32]);
    return level_d0;
  endfunction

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
  logic [63:0] product_sum_carry;

  dgr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    product_sum_carry <= product_rows(u_tap, v_tap);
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
