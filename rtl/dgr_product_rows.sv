// Signed 16 x 16 product rows
module dgr_product_rows (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  // Add three rows into sum and carry rows
  function automatic logic [63:0] carry_save(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    logic [31:0] row_sum;
    logic [31:0] row_carry;
    row_sum = a ^ b ^ c;
    row_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {row_carry, row_sum};
  endfunction

  // Partial product rows
  // Radix-4 digits of the multiplier select the rows. Each row keeps its inverted sign bit, and the
  // constant 0xAAAB0000 stands for the sign extensions of all eight rows.
  logic [31:0] rows [9];
  logic [16:0] extended;
  logic [16:0] padded;
  logic [2:0]  digit;
  logic        one;
  logic        two;
  logic        negative;
  logic [16:0] magnitude;
  logic [16:0] selected;

  always_comb begin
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
  end

  // Carry-save tree
  logic [63:0] level_a0;
  logic [63:0] level_a1;
  logic [63:0] level_a2;
  logic [63:0] level_b0;
  logic [63:0] level_b1;
  logic [63:0] level_c0;
  logic [63:0] level_d0;

  assign level_a0 = carry_save(rows[0], rows[1], rows[2]);
  assign level_a1 = carry_save(rows[3], rows[4], rows[5]);
  assign level_a2 = carry_save(rows[6], rows[7], rows[8]);
  assign level_b0 = carry_save(level_a0[31:0], level_a0[63:32], level_a1[31:0]);
  assign level_b1 = carry_save(level_a1[63:32], level_a2[31:0], level_a2[63:32]);
  assign level_c0 = carry_save(level_b0[31:0], level_b0[63:32], level_b1[31:0]);
  assign level_d0 = carry_save(level_c0[31:0], level_c0[63:32], level_b1[63:32]);

  assign sum = level_d0[31:0];
  assign carry = level_d0[63:32];

endmodule
