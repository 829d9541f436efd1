// Tile load control
module dgr_load_control (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic         work_idle,
  input  logic         engine_busy,
  input  logic         results_pending,
  output logic         request_block,
  output logic         load_active,
  output logic         load_write,
  output logic [8:0]   load_beat,
  output logic         status_idle,
  output logic         status_loading,
  output logic         status_tile_loaded
);

  localparam int BEATS = 512;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    LOAD
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        ready_q;
  logic        ready_shown_q;
  logic        accepted;
  logic        drained;
  logic        final_beat;
  logic [9:0]  beat_q;
  logic [9:0]  beat_next;
  logic        beat_clk;
  logic        idle_q;
  logic        loading_q;
  logic        tile_loaded_q;

  // count the beats that met ready at the pins
  assign accepted = load_valid & ready_shown_q;
  assign final_beat = accepted & (beat_q == 10'(BEATS - 1));
  assign beat_next = beat_q + {9'd0, accepted};
  assign drained = work_idle & ~engine_busy;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (load_valid) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (final_beat) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // leave room for the beat in flight
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      ready_shown_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= (state_next == LOAD) & (beat_next + {9'd0, ready_q} < 10'(BEATS));
      ready_shown_q <= ready_q;
    end
  end

  dgr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accepted | core_reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (core_reset || final_beat) begin
      beat_q <= '0;
    end else begin
      beat_q <= beat_next;
    end
  end

  assign load_ready = ready_q;
  assign load_write = accepted;
  assign load_beat = beat_q[8:0];
  assign request_block = (state_q != IDLE) | load_valid;
  assign load_active = state_q == LOAD;

  // status for the register port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_q <= 1'b0;
      loading_q <= 1'b0;
      tile_loaded_q <= 1'b0;
    end else begin
      idle_q <= (state_q == IDLE) & ~load_valid & drained & ~results_pending;
      loading_q <= state_q != IDLE;
      tile_loaded_q <= tile_loaded_q | final_beat;
    end
  end

  assign status_idle = idle_q;
  assign status_loading = loading_q;
  assign status_tile_loaded = tile_loaded_q;

endmodule
