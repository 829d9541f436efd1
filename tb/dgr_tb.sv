// Degridder testbench
`timescale 1ns/1ps

module dgr_tb;
  import dgr_model_pkg::*;

  // Bench limits
  localparam int BURST_SPLIT = 24;
  // First taps of back-to-back passes are 64 apart, and the gap rule counts from tap 63
  localparam int GAP_LIMIT = 63 + 10;
  localparam int RESET_GRACE = 5;
  localparam int REGISTER_TIMEOUT = 4000;
  localparam int ENTRY_LATENCY = 8;
  localparam real CFG_PERIOD = 4.0;
  // Cycles from a request's transfer, or from a tap's issue, within which its error flag is set
  localparam int FLAG_DEPTH = 8;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_ERROR = 8'h02;
  localparam logic [7:0] ADDRESS_KADDR = 8'h03;
  localparam logic [7:0] ADDRESS_KDATA_LO = 8'h04;
  localparam logic [7:0] ADDRESS_KDATA_HI = 8'h05;
  localparam logic [31:0] IDENTITY = 32'h4447_5202;

  // Result ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         res_valid;
  logic         res_ready;
  logic [79:0]  res_data;
  logic         ld_valid;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dgr dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Request and result bookkeeping
  typedef struct {
    logic [63:0] value;
    logic [63:0] other;
    bit          either;
    bit          saturates;
    bit          other_saturates;
  } slot_t;

  class request_record;
    logic [127:0] word;
    logic [11:0] tag;
    longint      accept_cycle;
    longint      first_arrival;
    int          expected_count;
    int          received;
    bit          one_pair;
    bit          shared;
    bit          idle_at_accept;
    int          pairs[$];
    int          order[$];
    longint      arrival[$];
  endclass

  dgr_reference model;
  slot_t        expected[int];
  bit           delivered[int];
  request_record requests[int];
  int           pair_users[int];
  bit           tag_in_use[4096];
  int           next_tag;
  logic [127:0] request_pending[$];
  logic [255:0] beat_pending[$];

  // Run state
  string  test_name;
  int     seed;
  real    clk_period;
  real    cfg_offset;
  int     errors;
  int     lanes;
  longint cycle;
  longint cfg_cycle;
  int     latency_total;
  int     ready_mode;
  int     ready_percent;
  int     request_gap_percent;
  int     load_gap_percent;
  int     request_gap;
  int     load_gap;
  int     beat_index;
  bit     load_active;
  longint load_start_cycle;
  int     tiles_loaded;
  int     results_received;
  longint last_result_cycle;
  longint first_accept_cycle;
  bit     measure_armed;
  longint accepted_requests;

  // Tap weight saturation since the last core reset, as ERROR[1] should show it
  bit     saturation_expected;
  bit     saturation_unknown;
  int     saturating_results;

  // Times of the last register access and of the requests and results of a lag trial
  real    register_raise_time;
  real    register_sample_time;
  real    accept_time_of[int];
  real    first_arrival_time_of[int];

  // ERROR reads of a lag trial
  bit     poll_stop;
  bit     poll_running;
  real    poll_raise[$];
  real    poll_sample[$];
  logic [31:0] poll_value[$];

  // Kernel word that may be old or new for requests in flight
  bit          kernel_either;
  int          kernel_either_index;
  logic [63:0] kernel_either_value;
  bit          kernel_access_busy;

  // Monitor state
  longint last_ready_low;
  longint last_load_activity;
  longint last_core_reset;
  longint last_kernel_access;
  longint last_malformed;
  longint burst_start;
  bit     burst_judged;
  int     gap_checks;
  int     two_pass_checks;
  int     order_checks;
  int     core_low_edges;
  int     core_high_edges;
  bit     core_reset_acted;
  bit     core_reset_long;
  int     cfg_low_edges;
  int     cfg_high_edges;
  bit     cfg_reset_acted;
  bit     cfg_reset_long;
  bit     held_valid;
  logic [79:0] held_data;
  bit     previous_ack;
  bit     background_traffic;
  bit     request_taken;
  bit     beat_taken;
  bit          register_busy;
  bit          register_raised;
  bit          register_done;
  bit          register_completed;
  bit          register_write_command;
  logic [7:0]  register_address;
  logic [31:0] register_data;
  logic [31:0] register_result;
  int          register_waited;
  longint last_latency;
  longint first_arrival_of[int];
  longint accept_cycle_of[int];
  longint arrival_of[int];
  int     position_of[int];
  bit     register_junk;
  int     gap_beat;
  int     gap_length;
  bit     last_load_ready;
  int     last_beat_count;

  // Seeded random streams
  logic [63:0] random_state[7];

  function automatic logic [31:0] random_word(int stream);
    logic [63:0] x;
    logic [63:0] scrambled;
    x = random_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state[stream] = x;
    scrambled = x * 64'h2545_f491_4f6c_dd1d;
    return scrambled[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // Report helpers
  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%12.3f ns  CHECK FAIL %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    longint edge_count;
    real half;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9375;
    half = clk_period / 2.0;
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * half - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    longint edge_count;
    cfg_clk = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_offset = 0.25 + 0.125 * real'((seed * 7) % 13);
    edge_count = 0;
    #(cfg_offset);
    forever begin
      edge_count++;
      #(cfg_offset + edge_count * CFG_PERIOD / 2.0 - $realtime);
      cfg_clk = ~cfg_clk;
    end
  end

  // Move off both clocks' edges, so that reset edges never race a clock
  task automatic settle_off_edges();
    real now;
    real clk_phase;
    real cfg_phase;
    for (int i = 0; i < 100; i++) begin
      now = $realtime;
      clk_phase = now - clk_period / 2.0 * $floor(now / (clk_period / 2.0));
      cfg_phase = now - cfg_offset - CFG_PERIOD / 2.0 * $floor((now - cfg_offset) / (CFG_PERIOD / 2.0));
      if (clk_phase > 0.06 && clk_phase < clk_period / 2.0 - 0.06 && cfg_phase > 0.06 && cfg_phase < CFG_PERIOD / 2.0 - 0.06)
        break;
      #(0.05);
    end
  endtask

  // Drive and sample at the falling edges, so that nothing races the design's rising edges
  always @(negedge clk) begin
    if (model != null) begin
      cycle++;
      core_edge_reset();
      core_edge_checks();
      core_edge_ready();
      core_edge_results();
      core_edge_requests();
      core_edge_loads();
      if (kernel_access_busy)
        last_kernel_access = cycle;
    end
  end

  always @(negedge cfg_clk) begin
    if (model != null) begin
      cfg_cycle++;
      register_edge_reset();
      register_edge_checks();
      register_edge_driver();
    end
  end

  `include "dgr_tb_core.svh"
  `include "dgr_tb_register.svh"
  `include "dgr_tb_tasks.svh"
  `include "dgr_tb_tests.svh"

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random":   test_random();
      "loads":    test_loads();
      "malformed": test_malformed();
      "extremes": test_extremes();
      "kernel":   test_kernel();
      "resets":   test_resets();
      "holding":  test_holding();
      "gap":      test_gap();
      "window":   test_window();
      "handover": test_handover();
      "saturation": test_saturation();
      default:    fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    string next_test;
    initialize();
    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));
    model_self_test();
    run_test(test_name);
    // Follow with the test named by +then=
    if ($value$plusargs("then=%s", next_test)) begin
      wait_results(200000, {"end of ", test_name});
      note($sformatf("run %s follows", next_test));
      run_test(next_test);
    end
    finish_run();
  end

endmodule
