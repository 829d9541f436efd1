// Compute engine
module dgr_engine #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    cfg_reset_core,
  input  logic                    scan_en,
  input  logic                    group_valid,
  input  logic [6:0]              group_phase_u,
  input  logic [6:0]              group_phase_v,
  output logic                    kernel_ready,
  output logic                    pass_room,
  output logic                    tap_free,
  output logic                    tap_last,
  output logic                    engine_busy,
  input  logic                    pass_start,
  input  logic [LANES-1:0]        pass_lane_valid,
  input  logic [LANES-1:0][3:0]   pass_channel,
  input  logic [LANES-1:0][11:0]  pass_tag,
  input  logic [LANES-1:0][5:0]   pass_origin_x,
  input  logic [LANES-1:0][5:0]   pass_origin_y,
  input  logic                    load_write,
  input  logic [8:0]              load_beat,
  input  logic [255:0]            load_data,
  input  logic                    kernel_request_sync,
  input  logic                    kernel_write,
  input  logic [7:0]              kernel_address,
  input  logic [63:0]             kernel_write_data,
  output logic                    kernel_acknowledge,
  output logic [63:0]             kernel_read_data,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [79:0]             res_data,
  output logic                    results_pending,
  output logic                    weight_clipped
);

  localparam int BANKS = 8;

  // Tap counter
  logic       tap_active;
  logic [5:0] tap_count;
  logic       active_next;
  logic       last_next;
  logic       count_clk;

  assign active_next = pass_start | (tap_active & (tap_count != 6'd63));
  assign last_next = ~pass_start & tap_active & (tap_count == 6'd62);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tap_active <= 1'b0;
      tap_last <= 1'b0;
      tap_free <= 1'b1;
    end else begin
      tap_active <= active_next;
      tap_last <= last_next;
      tap_free <= ~active_next | last_next;
    end
  end

  dgr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (pass_start | tap_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_reset | pass_start) begin
      tap_count <= 6'd0;
    end else begin
      tap_count <= tap_count + 6'd1;
    end
  end

  // Stage flags after issue
  logic [3:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic       issue_first;

  assign issue_first = tap_active & (tap_count == 6'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], tap_active};
      stage_first <= {stage_first[3:1], issue_first};
      stage_last <= {stage_last[3:1], tap_last};
    end
  end

  // Banks are busy until the crossbar has taken the last cell
  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= active_next | tap_active | (|stage_valid[2:1]);
    end
  end

  // Lane registers of the issuing pass
  logic                   pass_clk;
  logic [LANES-1:0]       lane_used;
  logic [LANES-1:0][3:0]  lane_channel;
  logic [LANES-1:0][11:0] lane_request;

  dgr_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (core_reset) begin
      lane_used <= '0;
      lane_channel <= '0;
      lane_request <= '0;
    end else begin
      lane_used <= pass_lane_valid;
      lane_channel <= pass_channel;
      lane_request <= pass_tag;
    end
  end

  // Kernel
  logic [3:0][63:0] kernel;

  dgr_kernel_unit u_kernel (
    .clk                 (clk),
    .core_reset          (core_reset),
    .cfg_reset_core      (cfg_reset_core),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_phase_u       (group_phase_u),
    .group_phase_v       (group_phase_v),
    .kernel_ready        (kernel_ready),
    .pass_start          (pass_start),
    .kernel              (kernel),
    .kernel_request_sync (kernel_request_sync),
    .kernel_write        (kernel_write),
    .kernel_address      (kernel_address),
    .kernel_write_data   (kernel_write_data),
    .kernel_acknowledge  (kernel_acknowledge),
    .kernel_read_data    (kernel_read_data)
  );

  // Weights
  logic [LANES-1:0][15:0] weight;

  dgr_weight_unit #(
    .LANES (LANES)
  ) u_weight (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .kernel     (kernel),
    .tap_valid  (tap_active),
    .tap_column (tap_count[2:0]),
    .tap_row    (tap_count[5:3]),
    .weight     (weight),
    .clipped    (weight_clipped)
  );

  // Cube banks
  logic [BANKS-1:0][31:0] bank_cell;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    // Find the lane that reads this bank in the starting pass
    logic       bank_active;
    logic       bank_upper;
    logic [5:0] bank_origin_x;
    logic [5:0] bank_origin_y;

    always_comb begin
      bank_active = 1'b0;
      bank_upper = 1'b0;
      bank_origin_x = 6'd0;
      bank_origin_y = 6'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pass_lane_valid[lane] && (pass_channel[lane][2:0] == bank)) begin
          bank_active = 1'b1;
          bank_upper = bank_upper | pass_channel[lane][3];
          bank_origin_x = bank_origin_x | pass_origin_x[lane];
          bank_origin_y = bank_origin_y | pass_origin_y[lane];
        end
      end
    end

    dgr_bank_unit u_bank (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .pass_start    (pass_start),
      .pass_active   (bank_active),
      .pass_upper    (bank_upper),
      .pass_origin_x (bank_origin_x),
      .pass_origin_y (bank_origin_y),
      .tap_valid     (tap_active),
      .tap_column    (tap_count[2:0]),
      .tap_row       (tap_count[5:3]),
      .write_enable  (load_write & (load_beat[0] == bank[2])),
      .write_address (load_beat[8:1]),
      .write_data    (load_data[64*(bank%4) +: 64]),
      .cell_data     (bank_cell[bank])
    );
  end

  // Crossbar, loaded with the pass of the tap that reaches it
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_cell;
  logic [LANES-1:0][2:0]  lane_bank;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bank
    assign lane_bank[lane] = lane_channel[lane][2:0];
  end

  dgr_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .select_load  (stage_first[2]),
    .select_valid (lane_used),
    .select_bank  (lane_bank),
    .tap_valid    (stage_valid[3]),
    .bank_cell    (bank_cell),
    .lane_valid   (lane_valid),
    .lane_cell    (lane_cell)
  );

  // Lanes
  logic [LANES-1:0]       hold_load;
  logic [LANES-1:0][31:0] hold_real;
  logic [LANES-1:0][31:0] hold_imag;
  logic [LANES-1:0][15:0] lane_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_tag[lane] = {lane_request[lane], lane_channel[lane]};

    dgr_mac_lane u_lane (
      .clk        (clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .cell_valid (lane_valid[lane]),
      .cell_data  (lane_cell[lane]),
      .weight     (weight[lane]),
      .first_tap  (stage_first[4]),
      .last_tap   (stage_last[4]),
      .hold_load  (hold_load[lane]),
      .hold_real  (hold_real[lane]),
      .hold_imag  (hold_imag[lane])
    );
  end

  // Results
  dgr_result_unit #(
    .LANES (LANES)
  ) u_result (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_lane_valid (pass_lane_valid),
    .tag_load        (tap_last),
    .lane_tag        (lane_tag),
    .hold_load       (hold_load),
    .hold_real       (hold_real),
    .hold_imag       (hold_imag),
    .pass_room       (pass_room),
    .results_pending (results_pending),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
  );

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

  // Check the pass protocol
  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_acted) (pass_start & ~tap_free) !== 1'b1);
`endif

endmodule
