// Complex multiply-accumulate lane
module dgr_mac_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  input  logic [15:0] weight,
  input  logic        first_tap,
  input  logic        last_tap,
  output logic        hold_load,
  output logic [31:0] hold_real,
  output logic [31:0] hold_imag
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

  // Saturating accumulate, or load on the first tap
  function automatic logic [31:0] accumulate(
    input logic [31:0] total,
    input logic [23:0] product,
    input logic        round_up,
    input logic        load
  );
    logic [31:0] base;
    logic [31:0] addend;
    logic [31:0] sum;
    logic        overflow;
    base = load ? 32'd0 : total;
    addend = {{8{product[23]}}, product};
    sum = base + addend + {31'd0, round_up};
    overflow = (base[31] == addend[31]) & (sum[31] != base[31]);
    if (overflow) begin
      return {base[31], {31{~base[31]}}};
    end
    return sum;
  endfunction

  // Stage flags
  // The first and last tap flags are copied here so that each lane drives its own accumulator selects.
  logic rows_valid;
  logic product_valid;
  logic total_valid;
  logic rows_first;
  logic product_first;
  logic rows_last;
  logic product_last;
  logic total_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      rows_first <= 1'b0;
      product_first <= 1'b0;
      rows_last <= 1'b0;
      product_last <= 1'b0;
      total_last <= 1'b0;
    end else begin
      rows_valid <= cell_valid;
      product_valid <= rows_valid;
      total_valid <= product_valid;
      rows_first <= first_tap;
      product_first <= rows_first;
      rows_last <= last_tap;
      product_last <= rows_last;
      total_last <= product_last;
    end
  end

  // Partial products
  logic        rows_clk;
  logic [63:0] real_rows;
  logic [63:0] imag_rows;

  dgr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (cell_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    real_rows <= product_rows(cell_data[15:0], weight);
    imag_rows <= product_rows(cell_data[31:16], weight);
  end

  // Final addition and rounding bit
  logic        product_clk;
  logic [31:0] real_full;
  logic [31:0] imag_full;
  logic [23:0] real_product;
  logic [23:0] imag_product;
  logic        real_round_up;
  logic        imag_round_up;

  assign real_full = real_rows[31:0] + real_rows[63:32];
  assign imag_full = imag_rows[31:0] + imag_rows[63:32];

  dgr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rows_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Round half to even
  // The increment enters the accumulate as its carry, which keeps a second adder off this stage.
  always_ff @(posedge product_clk) begin
    real_product <= real_full[31:8];
    imag_product <= imag_full[31:8];
    real_round_up <= real_full[7] & (real_full[8] | (|real_full[6:0]));
    imag_round_up <= imag_full[7] & (imag_full[8] | (|imag_full[6:0]));
  end

  // Accumulators
  logic        total_clk;
  logic [31:0] real_total;
  logic [31:0] imag_total;

  dgr_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (product_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (core_reset) begin
      real_total <= '0;
      imag_total <= '0;
    end else begin
      real_total <= accumulate(real_total, real_product, real_round_up, product_first);
      imag_total <= accumulate(imag_total, imag_product, imag_round_up, product_first);
    end
  end

  // Holding register
  logic hold_clk;

  assign hold_load = total_last & total_valid;

  dgr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (core_reset) begin
      hold_real <= '0;
      hold_imag <= '0;
    end else begin
      hold_real <= real_total;
      hold_imag <= imag_total;
    end
  end

endmodule
