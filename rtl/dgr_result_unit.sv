// Holding drain, result queue and output register
module dgr_result_unit #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   pass_start,
  input  logic [LANES-1:0]       pass_lane_valid,
  input  logic                   tag_load,
  input  logic [LANES-1:0][15:0] lane_tag,
  input  logic [LANES-1:0]       hold_load,
  input  logic [LANES-1:0][31:0] hold_real,
  input  logic [LANES-1:0][31:0] hold_imag,
  output logic                   pass_room,
  output logic                   results_pending,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [79:0]            res_data
);

  localparam int DEPTH = 16;

  // Queue pointers and state
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       queue_nonempty;
  logic       queue_full;
  logic       pop;

  assign queue_nonempty = write_pointer != read_pointer;
  assign queue_full = (write_pointer[4] != read_pointer[4]) & (write_pointer[3:0] == read_pointer[3:0]);

  // Result tags of the pass that issued its last tap
  // The tags load at the last tap, well after the holding registers of the pass before have drained.
  logic [LANES-1:0][15:0] hold_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    logic        tag_clk;
    logic [15:0] tag;

    dgr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load | core_reset),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= lane_tag[lane];
    end

    assign hold_tag[lane] = tag;
  end

  // Pick the lowest full holding register
  logic [LANES-1:0] hold_full;
  logic [LANES-1:0] drain_select;
  logic             drain;
  logic [79:0]      drain_data;

  assign drain_select = hold_full & ~(hold_full - LANES'(1));
  assign drain = (|hold_full) & ~queue_full;

  always_comb begin
    drain_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drain_data = drain_data | ({80{drain_select[lane]}} & {hold_tag[lane], hold_imag[lane], hold_real[lane]});
    end
  end

  // Holding register flags
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_full <= '0;
    end else begin
      hold_full <= hold_load | (hold_full & ~({LANES{drain}} & drain_select));
    end
  end

  // Queue entries
  logic [DEPTH-1:0][79:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [79:0] result;

    dgr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((drain & (write_pointer[3:0] == index)) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      result <= drain_data;
    end

    assign entry[index] = result;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 5'd0;
    end else if (drain) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Output register
  // res_ready only selects between two words that are ready early: the queue head, and the word to keep
  // when the output is not taken. The pin leaves little of the cycle for more.
  logic [79:0] queue_head;
  logic [79:0] head_word;
  logic [79:0] kept_word;
  logic [4:0]  read_next;
  logic [4:0]  kept_pointer;
  logic        kept_valid;

  assign queue_head = entry[read_pointer[3:0]];
  assign head_word = core_reset ? 80'd0 : queue_head;
  assign kept_word = core_reset ? 80'd0 : (res_valid ? res_data : queue_head);
  assign read_next = queue_nonempty ? read_pointer + 5'd1 : read_pointer;
  assign kept_pointer = res_valid ? read_pointer : read_next;
  assign kept_valid = res_valid | queue_nonempty;
  assign pop = queue_nonempty & (res_ready | ~res_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= 5'd0;
      res_valid <= 1'b0;
    end else begin
      read_pointer <= res_ready ? read_next : kept_pointer;
      res_valid <= res_ready ? queue_nonempty : kept_valid;
    end
  end

  logic output_clk;

  dgr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (queue_nonempty | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= res_ready ? head_word : kept_word;
  end

  // Undelivered results, counted from pass start until they leave the queue
  // The count takes a result off one cycle after it leaves the queue, which keeps res_ready off the
  // adder. Both room figures are kept, and the one for the cycle after a pop corrects the late count.
  logic       popped;
  logic       room_kept;
  logic       room_popped;
  logic [3:0] pass_lanes;
  logic [4:0] undelivered;
  logic [4:0] undelivered_next;

  always_comb begin
    pass_lanes = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_lanes = pass_lanes + {3'd0, pass_lane_valid[lane]};
    end
  end

  assign undelivered_next = undelivered + (pass_start ? {1'b0, pass_lanes} : 5'd0) - {4'd0, popped};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      popped <= 1'b0;
      undelivered <= 5'd0;
      room_kept <= 1'b1;
      room_popped <= 1'b1;
      results_pending <= 1'b0;
    end else begin
      popped <= pop;
      undelivered <= undelivered_next;
      room_kept <= undelivered_next <= 5'(DEPTH);
      room_popped <= undelivered_next <= 5'(DEPTH + 1);
      results_pending <= (undelivered_next != 5'd0) | res_valid;
    end
  end

  assign pass_room = popped ? room_popped : room_kept;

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

  // Check that no result is overwritten before it drains
  // The checks pass on unknown values, because the state is unknown until the first core reset.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_acted) (hold_load[lane] & hold_full[lane]) !== 1'b1);
  end

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0 || !reset_acted) (tag_load & (|hold_full)) !== 1'b1);
`endif

endmodule
