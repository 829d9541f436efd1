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
  logic [31:0] real_sum;
  logic [31:0] real_carry;
  logic [31:0] imag_sum;
  logic [31:0] imag_carry;
  logic [63:0] real_rows;
  logic [63:0] imag_rows;

  dgr_product_rows u_real_multiply (
    .multiplicand (cell_data[15:0]),
    .multiplier   (weight),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  dgr_product_rows u_imag_multiply (
    .multiplicand (cell_data[31:16]),
    .multiplier   (weight),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  dgr_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (cell_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    real_rows <= {real_carry, real_sum};
    imag_rows <= {imag_carry, imag_sum};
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
