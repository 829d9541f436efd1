// Phase-group scheduler
module dgr_scheduler #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   point_valid,
  input  logic [3:0]             point_channel,
  input  logic [6:0]             point_phase_u,
  input  logic [6:0]             point_phase_v,
  input  logic [5:0]             point_origin_x,
  input  logic [5:0]             point_origin_y,
  input  logic [11:0]            point_tag,
  input  logic                   point_last,
  output logic                   point_accept,
  output logic                   group_valid,
  output logic [6:0]             group_phase_u,
  output logic [6:0]             group_phase_v,
  input  logic                   kernel_ready,
  input  logic                   pass_room,
  input  logic                   tap_free,
  input  logic                   tap_last,
  input  logic                   load_active,
  output logic                   pass_start,
  output logic [LANES-1:0]       pass_lane_valid,
  output logic [LANES-1:0][3:0]  pass_channel,
  output logic [LANES-1:0][11:0] pass_tag,
  output logic [LANES-1:0][5:0]  pass_origin_x,
  output logic [LANES-1:0][5:0]  pass_origin_y,
  output logic                   idle
);

  localparam int SLOTS = 16;
  localparam int SETTLE = 4;
  localparam int DEADLINE = 9;
  localparam int RANK_WIDTH = 4;

  // window slots
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] expanding_q;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] insert;
  logic [SLOTS-1:0] remove;
  logic             window_nonempty;
  logic [3:0]       slot_channel [SLOTS];
  logic [6:0]       slot_phase_u [SLOTS];
  logic [6:0]       slot_phase_v [SLOTS];
  logic [5:0]       slot_origin_x [SLOTS];
  logic [5:0]       slot_origin_y [SLOTS];
  logic [11:0]      slot_tag [SLOTS];

  // age order, older[a][b] is 1 when slot a was filled before slot b
  logic             older [SLOTS][SLOTS];

  // group and selection pipeline
  logic             group_valid_q;
  logic [6:0]       group_phase_u_q;
  logic [6:0]       group_phase_v_q;
  logic [SLOTS-1:0] group_oldest_q;
  logic [SLOTS-1:0] oldest;
  logic [6:0]       oldest_phase_u;
  logic [6:0]       oldest_phase_v;
  logic             form_from_window;
  logic             form_from_point;
  logic             form;
  logic             stage_clk;
  logic [SLOTS-1:0] match_q;
  logic [SLOTS-1:0] first_in_bank;
  logic [SLOTS-1:0] first_q;
  logic [RANK_WIDTH-1:0] rank [SLOTS];
  logic [RANK_WIDTH-1:0] rank_q [SLOTS];
  logic [SLOTS-1:0] chosen_q;
  logic [SLOTS-1:0] remove_mask_q;
  logic [LANES-1:0] lane_valid_next;
  logic [LANES-1:0][3:0]  lane_channel_next;
  logic [LANES-1:0][11:0] lane_tag_next;
  logic [LANES-1:0][5:0]  lane_origin_x_next;
  logic [LANES-1:0][5:0]  lane_origin_y_next;
  logic [LANES-1:0]       lane_valid_q;
  logic [LANES-1:0][3:0]  lane_channel_q;
  logic [LANES-1:0][11:0] lane_tag_q;
  logic [LANES-1:0][5:0]  lane_origin_x_q;
  logic [LANES-1:0][5:0]  lane_origin_y_q;

  // start control
  logic [2:0]       group_age_q;
  logic [2:0]       settle_q;
  logic             deadline_active_q;
  logic [3:0]       deadline_count_q;
  logic             arm_deadline;
  logic             usable;
  logic             fresh;
  logic             full;
  logic             expired;
  logic             oldest_expanding;
  logic             ready_to_start;
  logic [1:0]       started_q;

  // pick the lowest free slot
  assign free_slots = ~valid_q;
  assign point_accept = point_valid & ~(&valid_q);
  assign insert = {SLOTS{point_accept}} & free_slots & (~free_slots + 1'b1);
  assign remove = {SLOTS{pass_start}} & remove_mask_q;
  assign window_nonempty = |valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q <= '0;
      expanding_q <= '0;
    end else begin
      valid_q <= insert | (valid_q & ~remove);
      expanding_q <= (insert & {SLOTS{~point_last}}) | (expanding_q & ~{SLOTS{point_accept & point_last}});
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [3:0]  channel_q;
    logic [6:0]  phase_u_q;
    logic [6:0]  phase_v_q;
    logic [5:0]  origin_x_q;
    logic [5:0]  origin_y_q;
    logic [11:0] tag_q;

    dgr_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert[i] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      channel_q <= point_channel;
      phase_u_q <= point_phase_u;
      phase_v_q <= point_phase_v;
      origin_x_q <= point_origin_x;
      origin_y_q <= point_origin_y;
      tag_q <= point_tag;
    end

    assign slot_channel[i] = channel_q;
    assign slot_phase_u[i] = phase_u_q;
    assign slot_phase_v[i] = phase_v_q;
    assign slot_origin_x[i] = origin_x_q;
    assign slot_origin_y[i] = origin_y_q;
    assign slot_tag[i] = tag_q;

    // age bits for each pair of slots
    for (genvar j = 0; j < SLOTS; j++) begin : g_age
      if (i < j) begin : g_pair
        logic earlier_q;

        always_ff @(posedge clk) begin
          if (insert[j]) begin
            earlier_q <= 1'b1;
          end else if (insert[i]) begin
            earlier_q <= 1'b0;
          end
        end

        assign older[i][j] = earlier_q;
        assign older[j][i] = ~earlier_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // find the oldest channel
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = valid_q[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (valid_q[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_phase_u = '0;
    oldest_phase_v = '0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_phase_u = oldest_phase_u | ({7{oldest[i]}} & slot_phase_u[i]);
      oldest_phase_v = oldest_phase_v | ({7{oldest[i]}} & slot_phase_v[i]);
    end
  end

  // fix the next group's phase pair
  assign form_from_window = ~group_valid_q & window_nonempty;
  assign form_from_point = ~group_valid_q & ~window_nonempty & point_accept;
  assign form = form_from_window | form_from_point;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= ~pass_start & (group_valid_q | form);
    end
  end

  logic group_clk;

  dgr_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (form | core_reset),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_phase_u_q <= form_from_window ? oldest_phase_u : point_phase_u;
    group_phase_v_q <= form_from_window ? oldest_phase_v : point_phase_v;
    group_oldest_q <= form_from_window ? oldest : insert;
  end

  assign group_valid = group_valid_q;
  assign group_phase_u = group_phase_u_q;
  assign group_phase_v = group_phase_v_q;

  // select members over four stages
  dgr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (group_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      first_in_bank[i] = match_q[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (match_q[j] && older[j][i] && slot_channel[j][2:0] == slot_channel[i][2:0]) begin
          first_in_bank[i] = 1'b0;
        end
      end
    end
  end

  // A slot's rank counts the older first members of the group: one term for each other slot,
  // fifteen in slot order. A tree of full adders sums them, the tree that synthesis builds, so
  // that the netlist's adders each have an equal point in the RTL. Five adders take the terms
  // three at a time. One adds the sums of the upper three and one that sum and the lower two
  // sums, which gives bit 0. One adds the carries of the upper three, one the first sum's carry
  // and the lower two carries, one more their sums and the carry of bit 0, which gives bit 1, and
  // the last its carry and the two others, which gives bits 2 and 3.
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [RANK_WIDTH-1:0] count_terms(input logic [SLOTS-2:0] term);
    logic [1:0] leaf [5];
    logic [1:0] sum_upper;
    logic [1:0] sum_all;
    logic [1:0] carry_upper;
    logic [1:0] carry_lower;
    logic [1:0] twos;
    logic [1:0] fours;
    for (int k = 0; k < 5; k++) begin
      leaf[k] = full_add(term[3 * k], term[3 * k + 1], term[3 * k + 2]);
    end
    sum_upper = full_add(leaf[2][0], leaf[3][0], leaf[4][0]);
    sum_all = full_add(sum_upper[0], leaf[0][0], leaf[1][0]);
    carry_upper = full_add(leaf[2][1], leaf[3][1], leaf[4][1]);
    carry_lower = full_add(sum_upper[1], leaf[0][1], leaf[1][1]);
    twos = full_add(carry_lower[0], carry_upper[0], sum_all[1]);
    fours = full_add(carry_lower[1], carry_upper[1], twos[1]);
    return {fours, twos[0], sum_all[0]};
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS-2:0] term;
      for (int k = 0; k < SLOTS - 1; k++) begin
        term[k] = k < i ? first_q[k] & older[k][i] : first_q[k + 1] & older[k + 1][i];
      end
      rank[i] = count_terms(term);
    end
  end

  always_comb begin
    lane_valid_next = '0;
    lane_channel_next = '0;
    lane_tag_next = '0;
    lane_origin_x_next = '0;
    lane_origin_y_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (chosen_q[i] && rank_q[i] == RANK_WIDTH'(lane)) begin
          lane_valid_next[lane] = 1'b1;
          lane_channel_next[lane] = lane_channel_next[lane] | slot_channel[i];
          lane_tag_next[lane] = lane_tag_next[lane] | slot_tag[i];
          lane_origin_x_next[lane] = lane_origin_x_next[lane] | slot_origin_x[i];
          lane_origin_y_next[lane] = lane_origin_y_next[lane] | slot_origin_y[i];
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      match_q[i] <= valid_q[i] & (slot_phase_u[i] == group_phase_u_q) & (slot_phase_v[i] == group_phase_v_q);
      first_q[i] <= first_in_bank[i];
      rank_q[i] <= rank[i];
      chosen_q[i] <= first_q[i] & (rank[i] < RANK_WIDTH'(LANES));
    end
    lane_channel_q <= lane_channel_next;
    lane_tag_q <= lane_tag_next;
    lane_origin_x_q <= lane_origin_x_next;
    lane_origin_y_q <= lane_origin_y_next;
  end

  always_ff @(posedge stage_clk) begin
    if (core_reset) begin
      lane_valid_q <= '0;
      remove_mask_q <= '0;
    end else begin
      lane_valid_q <= lane_valid_next;
      remove_mask_q <= chosen_q;
    end
  end

  assign pass_lane_valid = lane_valid_q;
  assign pass_channel = lane_channel_q;
  assign pass_tag = lane_tag_q;
  assign pass_origin_x = lane_origin_x_q;
  assign pass_origin_y = lane_origin_y_q;

  // count settling and the partial-group deadline
  assign arm_deadline = tap_last & window_nonempty & ~pass_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_age_q <= '0;
      settle_q <= '0;
      deadline_active_q <= 1'b0;
      deadline_count_q <= '0;
      started_q <= '0;
    end else begin
      if (~group_valid_q | pass_start) begin
        group_age_q <= '0;
      end else if (group_age_q != 3'(SETTLE)) begin
        group_age_q <= group_age_q + 1'b1;
      end
      if (~group_valid_q | pass_start | point_accept) begin
        settle_q <= '0;
      end else if (settle_q != 3'(SETTLE)) begin
        settle_q <= settle_q + 1'b1;
      end
      deadline_active_q <= ~pass_start & (deadline_active_q | arm_deadline);
      if (arm_deadline) begin
        deadline_count_q <= 4'd1;
      end else if (deadline_active_q && deadline_count_q != 4'(DEADLINE)) begin
        deadline_count_q <= deadline_count_q + 1'b1;
      end
      started_q <= {started_q[0], pass_start};
    end
  end

  // decide the pass start
  assign usable = group_age_q == 3'(SETTLE);
  assign fresh = settle_q == 3'(SETTLE);
  assign full = lane_valid_q[LANES-1];
  assign expired = deadline_active_q & (deadline_count_q == 4'(DEADLINE));
  assign oldest_expanding = |(group_oldest_q & expanding_q);
  assign ready_to_start = usable & (full | expired | (fresh & ~oldest_expanding));
  assign pass_start = group_valid_q & ready_to_start & kernel_ready & pass_room & tap_free & ~load_active;

  assign idle = ~window_nonempty & ~(|started_q);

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

  // check the gap rule
  gap_rule : assert property (@(posedge clk) disable iff (core_reset || !reset_acted)
    (expired && $past(pass_room, DEADLINE) && !$past(load_active, DEADLINE)) |-> pass_start);
`endif

endmodule
