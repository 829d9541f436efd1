// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF = 0.9375 / 2.0;
  localparam real CFG_CLK_HALF = 2.0;
  localparam real RESET_NS = 20.0;
  localparam int BEATS = 512;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [79:0]  res_data;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dgr dut (.*);

  // Clocks
  // cfg_clk starts a third of a period late, so that no edge of the two clocks meets.
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #1.3;
    forever #(CFG_CLK_HALF) cfg_clk = ~cfg_clk;
  end

  // Unknown checks
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic report_unknown(string name, logic [255:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("xcheck: %0t ps: %s is unknown (%h)", $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(req_ready)) report_unknown("req_ready", req_ready);
      if ($isunknown(ld_ready)) report_unknown("ld_ready", ld_ready);
      if ($isunknown(res_valid)) report_unknown("res_valid", res_valid);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      if (res_valid === 1'b1 && $isunknown(res_data)) report_unknown("res_data", res_data);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", reg_rdata);
    end
  end

  // Register access
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] read_value);
    int cycles = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    do begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 100) begin
        $error("xcheck: no reg_ack for address %h", address);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge cfg_clk);
  endtask

  // Request and load transfers
  task automatic send_request(input logic [127:0] word);
    logic ready;
    int cycles = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_data = word;
    do begin
      ready = req_ready;
      @(negedge clk);
      cycles++;
      if (cycles > 2000) begin
        $error("xcheck: request not taken");
        $finish;
      end
    end while (ready !== 1'b1);
    req_valid = 1'b0;
  endtask

  task automatic load_tile();
    logic ready;
    int beat = 0;
    int cycles = 0;
    @(negedge clk);
    ld_valid = 1'b1;
    while (beat < BEATS) begin
      // Each bank word carries its beat number in every half
      for (int bank = 0; bank < 4; bank++) begin
        ld_data[64 * bank +: 64] = {2{16'(beat), 16'(bank + 1)}};
      end
      ready = ld_ready;
      @(negedge clk);
      cycles++;
      if (ready === 1'b1) beat++;
      if (cycles > 4 * BEATS) begin
        $error("xcheck: load stalled at beat %0d", beat);
        $finish;
      end
    end
    ld_valid = 1'b0;
  endtask

  // Result counter
  int results = 0;
  always @(negedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      $display("xcheck: result %0d, data %h", results, res_data);
    end
  end

  // Sequence
  logic [31:0] read_value;
  initial begin
    $display("xcheck: both resets low from an unknown start, for %0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    $display("xcheck: resets released at %0t ps, outputs checked from here", $time);

    // Hold res_ready low for a few cycles, so that it cannot clear an unknown res_valid
    repeat (4) @(negedge clk);
    res_ready = 1'b1;

    register_access(1'b0, 8'h00, '0, read_value);
    $display("xcheck: ID reads %h", read_value);
    register_access(1'b0, 8'h01, '0, read_value);
    $display("xcheck: STATUS reads %h", read_value);

    // Write phase 0 of the kernel (words 0 and 1)
    register_access(1'b1, 8'h03, 32'h0, read_value);
    for (int word = 0; word < 2; word++) begin
      register_access(1'b1, 8'h04, 32'h2000_4000, read_value);
      register_access(1'b1, 8'h05, 32'h1000_3000, read_value);
    end
    $display("xcheck: kernel phase 0 written");

    load_tile();
    $display("xcheck: tile of %0d beats loaded at %0t ps", BEATS, $time);

    // One channel at cell (8, 8), phase 0 in both directions, tag 5
    send_request({11'b0, 12'd5, 5'd1, 4'd0, 24'd0, 24'd0, 24'(8 << 12), 24'(8 << 12)});
    $display("xcheck: request sent at %0t ps", $time);
    for (int cycle = 0; cycle < 2000 && results == 0; cycle++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknowns %0d", unknowns);
    $display("FIGURE xcheck_results %0d", results);
    if (results != 1) begin
      $error("xcheck: %0d results, expected 1", results);
    end
    if (unknowns != 0) begin
      $error("xcheck: %0d unknown samples after reset", unknowns);
    end
    if (results == 1 && unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $error("xcheck: watchdog at %0t ps", $time);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
