// Dunegrass-DGR slice top
module dgr #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  // Only bits [116:0] carry a field, so the reserved bits are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [79:0]            res_data,
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [255:0]           ld_data,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  // The chains are stitched in layout, so the scan inputs stay unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset synchronisers
  logic core_reset_n;
  logic core_reset;
  logic core_reset_cfg_n;
  logic core_reset_cfg;
  logic cfg_reset_n;
  logic cfg_reset;
  logic cfg_reset_core_n;
  logic cfg_reset_core;

  dgr_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n)
  );

  dgr_sync u_core_reset_cfg_sync (
    .clk (cfg_clk),
    .d   (rst_n),
    .q   (core_reset_cfg_n)
  );

  dgr_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  dgr_sync u_cfg_reset_core_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_core_n)
  );

  assign core_reset = ~core_reset_n;
  assign core_reset_cfg = ~core_reset_cfg_n;
  assign cfg_reset = ~cfg_reset_n;
  assign cfg_reset_core = ~cfg_reset_core_n;

  // core port registers
  logic         req_valid_q;
  logic [116:0] req_data_q;
  logic         ld_valid_q;
  logic [255:0] ld_data_q;

  always_ff @(posedge clk) begin
    req_valid_q <= req_valid;
    req_data_q <= req_data[116:0];
    ld_valid_q <= ld_valid;
    ld_data_q <= ld_data;
  end

  // register port registers
  logic        reg_req_q;
  logic        reg_we_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge cfg_clk) begin
    reg_req_q <= reg_req;
    reg_we_q <= reg_we;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // request queue and point generator
  logic         request_block;
  logic         queue_pop;
  logic         queue_head_valid;
  logic [116:0] queue_head_data;
  logic         queue_idle;
  logic         point_accept;
  logic         point_valid;
  logic [3:0]   point_channel;
  logic [6:0]   point_phase_u;
  logic [6:0]   point_phase_v;
  logic [5:0]   point_origin_x;
  logic [5:0]   point_origin_y;
  logic [11:0]  point_tag;
  logic         point_last;
  logic         generator_busy;
  logic         range_error;

  dgr_request_queue u_request_queue (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .request_valid (req_valid_q),
    .request_data  (req_data_q),
    .request_ready (req_ready),
    .block         (request_block),
    .pop           (queue_pop),
    .head_valid    (queue_head_valid),
    .head_data     (queue_head_data),
    .idle          (queue_idle)
  );

  dgr_point_generator u_point_generator (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .head_valid     (queue_head_valid),
    .head_data      (queue_head_data),
    .pop            (queue_pop),
    .point_accept   (point_accept),
    .point_valid    (point_valid),
    .point_channel  (point_channel),
    .point_phase_u  (point_phase_u),
    .point_phase_v  (point_phase_v),
    .point_origin_x (point_origin_x),
    .point_origin_y (point_origin_y),
    .point_tag      (point_tag),
    .point_last     (point_last),
    .busy           (generator_busy),
    .range_error    (range_error)
  );

  // scheduler
  logic                   group_valid;
  logic [6:0]             group_phase_u;
  logic [6:0]             group_phase_v;
  logic                   kernel_ready;
  logic                   pass_room;
  logic                   tap_free;
  logic                   tap_last;
  logic                   engine_busy;
  logic                   pass_start;
  logic [LANES-1:0]       pass_lane_valid;
  logic [LANES-1:0][3:0]  pass_channel;
  logic [LANES-1:0][11:0] pass_tag;
  logic [LANES-1:0][5:0]  pass_origin_x;
  logic [LANES-1:0][5:0]  pass_origin_y;
  logic                   scheduler_idle;
  logic                   load_active;

  dgr_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .point_valid     (point_valid),
    .point_channel   (point_channel),
    .point_phase_u   (point_phase_u),
    .point_phase_v   (point_phase_v),
    .point_origin_x  (point_origin_x),
    .point_origin_y  (point_origin_y),
    .point_tag       (point_tag),
    .point_last      (point_last),
    .point_accept    (point_accept),
    .group_valid     (group_valid),
    .group_phase_u   (group_phase_u),
    .group_phase_v   (group_phase_v),
    .kernel_ready    (kernel_ready),
    .pass_room       (pass_room),
    .tap_free        (tap_free),
    .tap_last        (tap_last),
    .load_active     (load_active),
    .pass_start      (pass_start),
    .pass_lane_valid (pass_lane_valid),
    .pass_channel    (pass_channel),
    .pass_tag        (pass_tag),
    .pass_origin_x   (pass_origin_x),
    .pass_origin_y   (pass_origin_y),
    .idle            (scheduler_idle)
  );

  // load port
  logic       results_pending;
  logic       load_write;
  logic [8:0] load_beat;
  logic       status_idle;
  logic       status_loading;
  logic       status_tile_loaded;

  dgr_load_control u_load_control (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .load_valid         (ld_valid_q),
    .load_ready         (ld_ready),
    .work_idle          (queue_idle & ~generator_busy & scheduler_idle),
    .engine_busy        (engine_busy),
    .results_pending    (results_pending),
    .request_block      (request_block),
    .load_active        (load_active),
    .load_write         (load_write),
    .load_beat          (load_beat),
    .status_idle        (status_idle),
    .status_loading     (status_loading),
    .status_tile_loaded (status_tile_loaded)
  );

  // kernel access crossing
  logic        kernel_request;
  logic        kernel_request_sync;
  logic        kernel_write;
  logic [7:0]  kernel_address;
  logic [63:0] kernel_write_data;
  logic        kernel_acknowledge;
  logic        kernel_acknowledge_sync;
  logic [63:0] kernel_read_data;

  dgr_sync u_kernel_request_sync (
    .clk (clk),
    .d   (kernel_request),
    .q   (kernel_request_sync)
  );

  dgr_sync u_kernel_acknowledge_sync (
    .clk (cfg_clk),
    .d   (kernel_acknowledge),
    .q   (kernel_acknowledge_sync)
  );

  // status crossing
  logic       weight_clipped;
  logic [4:0] status_sync;

  dgr_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk (cfg_clk),
    .d   ({weight_clipped, range_error, status_tile_loaded, status_loading, status_idle}),
    .q   (status_sync)
  );

  dgr_register_unit #(
    .LANES (LANES)
  ) u_register_unit (
    .cfg_clk                 (cfg_clk),
    .cfg_reset               (cfg_reset),
    .core_reset_cfg          (core_reset_cfg),
    .scan_en                 (scan_en),
    .request                 (reg_req_q),
    .write                   (reg_we_q),
    .address                 (reg_addr_q),
    .write_data              (reg_wdata_q),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .status_idle             (status_sync[0]),
    .status_loading          (status_sync[1]),
    .status_tile_loaded      (status_sync[2]),
    .status_error            (status_sync[3]),
    .status_clipped          (status_sync[4]),
    .kernel_request          (kernel_request),
    .kernel_write            (kernel_write),
    .kernel_address          (kernel_address),
    .kernel_write_data       (kernel_write_data),
    .kernel_acknowledge_sync (kernel_acknowledge_sync),
    .kernel_read_data        (kernel_read_data)
  );

  // compute half
  dgr_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                 (clk),
    .core_reset          (core_reset),
    .cfg_reset_core      (cfg_reset_core),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_phase_u       (group_phase_u),
    .group_phase_v       (group_phase_v),
    .kernel_ready        (kernel_ready),
    .pass_room           (pass_room),
    .tap_free            (tap_free),
    .tap_last            (tap_last),
    .engine_busy         (engine_busy),
    .pass_start          (pass_start),
    .pass_lane_valid     (pass_lane_valid),
    .pass_channel        (pass_channel),
    .pass_tag            (pass_tag),
    .pass_origin_x       (pass_origin_x),
    .pass_origin_y       (pass_origin_y),
    .load_write          (load_write),
    .load_beat           (load_beat),
    .load_data           (ld_data_q),
    .kernel_request_sync (kernel_request_sync),
    .kernel_write        (kernel_write),
    .kernel_address      (kernel_address),
    .kernel_write_data   (kernel_write_data),
    .kernel_acknowledge  (kernel_acknowledge),
    .kernel_read_data    (kernel_read_data),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .results_pending     (results_pending),
    .weight_clipped      (weight_clipped)
  );

  assign scan_out = '0;

endmodule
