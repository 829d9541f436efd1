// Channel point generator
module dgr_point_generator (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [116:0] head_data,
  output logic         pop,
  input  logic         point_accept,
  output logic         point_valid,
  output logic [3:0]   point_channel,
  output logic [6:0]   point_phase_u,
  output logic [6:0]   point_phase_v,
  output logic [5:0]   point_origin_x,
  output logic [5:0]   point_origin_y,
  output logic [11:0]  point_tag,
  output logic         point_last,
  output logic         busy,
  output logic         range_error
);

  // request fields
  logic [23:0] head_u0;
  logic [23:0] head_v0;
  logic [23:0] head_du;
  logic [23:0] head_dv;
  logic [3:0]  head_first;
  logic [4:0]  head_count;
  logic [11:0] head_tag;
  logic [5:0]  head_end;

  assign head_u0 = head_data[23:0];
  assign head_v0 = head_data[47:24];
  assign head_du = head_data[71:48];
  assign head_dv = head_data[95:72];
  assign head_first = head_data[99:96];
  assign head_count = head_data[104:100];
  assign head_tag = head_data[116:105];
  assign head_end = {2'b00, head_first} + {1'b0, head_count};

  // expansion state
  logic        active_q;
  logic [27:0] u_q;
  logic [27:0] v_q;
  logic [23:0] du_q;
  logic [23:0] dv_q;
  logic [3:0]  channel_q;
  logic [4:0]  remaining_q;
  logic [11:0] tag_q;
  logic        error_q;
  logic        last_channel;
  logic        advance;
  logic        emit;
  logic        state_clk;

  assign last_channel = (remaining_q == 5'd1) | (channel_q == 4'd15);
  assign advance = ~point_valid | point_accept;
  assign emit = active_q & advance;
  assign pop = head_valid & (~active_q | (emit & last_channel));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      if (pop) begin
        active_q <= head_count != 5'd0;
      end else if (emit && last_channel) begin
        active_q <= 1'b0;
      end
      error_q <= error_q | (pop & (head_end > 6'd16));
    end
  end

  dgr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (pop | emit | core_reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // step u and v by one channel
  always_ff @(posedge state_clk) begin
    if (pop) begin
      u_q <= {{4{head_u0[23]}}, head_u0};
      v_q <= {{4{head_v0[23]}}, head_v0};
      du_q <= head_du;
      dv_q <= head_dv;
      channel_q <= head_first;
      remaining_q <= head_count;
      tag_q <= head_tag;
    end else begin
      u_q <= u_q + {{4{du_q[23]}}, du_q};
      v_q <= v_q + {{4{dv_q[23]}}, dv_q};
      channel_q <= channel_q + 1'b1;
      remaining_q <= remaining_q - 1'b1;
    end
  end

  // clamp the support origin to [-8, 16]
  function automatic logic [5:0] origin(input logic signed [15:0] whole);
    if (whole < -16'sd5) begin
      origin = 6'b111000;
    end else if (whole > 16'sd19) begin
      origin = 6'd16;
    end else begin
      origin = whole[5:0] - 6'd3;
    end
  endfunction

  // point register
  logic point_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= emit | (point_valid & ~point_accept);
    end
  end

  dgr_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (emit | core_reset),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_channel <= channel_q;
    point_phase_u <= u_q[11:5];
    point_phase_v <= v_q[11:5];
    point_origin_x <= origin(u_q[27:12]);
    point_origin_y <= origin(v_q[27:12]);
    point_tag <= tag_q;
    point_last <= last_channel;
  end

  assign busy = active_q | point_valid;
  assign range_error = error_q;

endmodule
