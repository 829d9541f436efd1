// Bench tasks

  // Start state of the bench
  function automatic void initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_n = (test_name == "gap");
    cfg_rst_n = (test_name == "holding");
    req_valid = 0;
    req_data = '0;
    res_ready = 0;
    ld_valid = 0;
    ld_data = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    foreach (random_state[s])
      random_state[s] = 64'h9e37_79b9_7f4a_7c15 * (64'(seed) + 1) + 64'h6a09_e667_f3bc_c909 * (64'(s) + 1);
    for (int s = 0; s < 7; s++)
      for (int i = 0; i < 8; i++)
        void'(random_word(s));
    model = new();
    errors = 0;
    lanes = 0;
    cycle = 0;
    cfg_cycle = 0;
    latency_total = 0;
    last_latency = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    request_gap_percent = 0;
    load_gap_percent = 0;
    request_gap = 0;
    load_gap = 0;
    beat_index = 0;
    load_active = 0;
    load_start_cycle = 0;
    tiles_loaded = 0;
    results_received = 0;
    last_result_cycle = -1000;
    first_accept_cycle = 0;
    measure_armed = 0;
    accepted_requests = 0;
    saturation_expected = 0;
    saturation_unknown = 0;
    saturating_results = 0;
    register_raise_time = 0.0;
    register_sample_time = 0.0;
    poll_stop = 0;
    poll_running = 0;
    kernel_either = 0;
    kernel_either_index = 0;
    kernel_either_value = '0;
    kernel_access_busy = 0;
    last_ready_low = -1_000_000;
    last_load_activity = -1_000_000;
    last_core_reset = -1_000_000;
    last_kernel_access = -1_000_000;
    last_malformed = -1_000_000;
    burst_start = -1;
    burst_judged = 0;
    gap_checks = 0;
    two_pass_checks = 0;
    order_checks = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 0;
    core_reset_long = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_reset_acted = 0;
    cfg_reset_long = 0;
    held_valid = 0;
    held_data = '0;
    previous_ack = 0;
    background_traffic = 0;
    request_taken = 0;
    beat_taken = 0;
    register_busy = 0;
    register_raised = 0;
    register_done = 0;
    register_completed = 0;
    register_write_command = 0;
    register_address = '0;
    register_data = '0;
    register_result = '0;
    register_waited = 0;
    next_tag = 0;
    register_junk = 1;
    gap_beat = -1;
    gap_length = 0;
    last_load_ready = 0;
    last_beat_count = 0;
    foreach (tag_in_use[t])
      tag_in_use[t] = 0;
  endfunction

  // Resets
  task automatic reset_pins(bit core, bit register, real length);
    settle_off_edges();
    if (core)
      rst_n = 0;
    if (register)
      cfg_rst_n = 0;
    #(length);
    if (core)
      rst_n = 1;
    if (register)
      cfg_rst_n = 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Register port access through the host above
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done);
    bit kernel;
    kernel = (write && address == ADDRESS_KDATA_HI) || (!write && address == ADDRESS_KDATA_LO);
    wait (!register_busy);
    register_write_command = write;
    register_address = address;
    register_data = data;
    register_raised = 0;
    register_done = 0;
    register_completed = 0;
    register_result = '0;
    if (kernel)
      kernel_access_busy = 1;
    register_busy = 1;
    wait (register_done);
    kernel_access_busy = 0;
    read_data = register_result;
    done = register_completed;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    register_access(1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write to %h aborted", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    register_access(0, address, 32'h0, data, done);
    if (!done)
      fail($sformatf("register read of %h aborted", address));
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Kernel through the register port
  task automatic kernel_write_word(int address, logic [63:0] word);
    register_write(ADDRESS_KADDR, 32'(address));
    register_write(ADDRESS_KDATA_LO, word[31:0]);
    register_write(ADDRESS_KDATA_HI, word[63:32]);
    model.kernel_word[address] = word;
  endtask

  task automatic kernel_load(logic [63:0] words[256]);
    register_write(ADDRESS_KADDR, 32'h0);
    for (int a = 0; a < 256; a++) begin
      register_write(ADDRESS_KDATA_LO, words[a][31:0]);
      register_write(ADDRESS_KDATA_HI, words[a][63:32]);
      model.kernel_word[a] = words[a];
    end
  endtask

  task automatic kernel_read_word(input int address, output logic [63:0] word);
    register_write(ADDRESS_KADDR, 32'(address));
    register_read(ADDRESS_KDATA_LO, word[31:0]);
    register_read(ADDRESS_KDATA_HI, word[63:32]);
  endtask

  task automatic kernel_check_all(string what);
    logic [31:0] low;
    logic [31:0] high;
    int wrong;
    wrong = 0;
    register_write(ADDRESS_KADDR, 32'h0);
    for (int a = 0; a < 256; a++) begin
      register_read(ADDRESS_KDATA_LO, low);
      register_read(ADDRESS_KDATA_HI, high);
      if ({high, low} !== model.kernel_word[a]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: kernel word %0d reads %h, expected %h", what, a, {high, low}, model.kernel_word[a]));
      end
    end
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, {what, ": KADDR after 256 words"});
    note($sformatf("%s: kernel read back, %0d of 256 words wrong", what, wrong));
  endtask

  function automatic void random_kernel(output logic [63:0] words[256]);
    foreach (words[a])
      words[a] = {random_word(4), random_word(4)};
  endfunction

  // Tile load through the load port
  function automatic void push_tile(dgr_reference image);
    for (int n = 0; n < 512; n++)
      beat_pending.push_back(image.beat_data(n));
  endfunction

  function automatic dgr_reference random_tile();
    dgr_reference image;
    image = new();
    foreach (image.bank_word[b, a])
      image.bank_word[b][a] = {random_word(4), random_word(4)};
    return image;
  endfunction

  task automatic wait_load_done(int timeout);
    int waited;
    waited = 0;
    while (beat_pending.size() > 0 || load_active || ld_valid) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("tile load stuck: %0d beats left, beat index %0d", beat_pending.size(), beat_index));
        return;
      end
    end
  endtask

  // Requests
  function automatic int allocate_tag();
    int tag;
    for (int i = 0; i < 4096; i++) begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 4096;
      if (!tag_in_use[tag]) begin
        tag_in_use[tag] = 1;
        return tag;
      end
    end
    fail("bench ran out of request tags");
    return 0;
  endfunction

  function automatic void send(int u0, int v0, int du, int dv, int first, int count);
    request_pending.push_back(request_word(24'(u0), 24'(v0), 24'(du), 24'(dv), first, count, allocate_tag()));
  endfunction

  function automatic int cells(int whole, int fraction);
    return whole * 4096 + fraction;
  endfunction

  task automatic wait_results(int timeout, string what);
    int waited;
    waited = 0;
    while (request_pending.size() > 0 || req_valid || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        foreach (expected[key]) begin
          fail($sformatf("%s: %0d results missing after %0d cycles, first tag %h channel %0d; %0d requests not taken",
                         what, expected.size(), waited, key[15:4], key[3:0], request_pending.size()));
          break;
        end
        if (expected.size() == 0)
          fail($sformatf("%s: %0d requests not taken after %0d cycles", what, request_pending.size(), waited));
        return;
      end
    end
  endtask

  // Latency of one channel through an idle block
  task automatic calibrate();
    int mode;
    mode = ready_mode;
    ready_mode = READY_HIGH;
    wait_results(20000, "before calibration");
    wait_cycles(100);
    send(cells(8, 0), cells(8, 0), 0, 0, 0, 1);
    wait_results(2000, "calibration");
    latency_total = int'(last_latency);
    note($sformatf("one channel takes %0d cycles from request to result", latency_total));
    ready_mode = mode;
  endtask

  // Reset, identity, kernel and tile
  task automatic standard_start(bit core_first, bit register_first, real length);
    logic [63:0] words[256];
    logic [31:0] status;
    if (core_first) begin
      reset_pins(1, 0, length);
      wait_cycles(4);
      reset_pins(0, 1, length);
    end else if (register_first) begin
      reset_pins(0, 1, length);
      wait_cycles(4);
      reset_pins(1, 0, length);
    end else begin
      reset_pins(1, 1, length);
    end
    note($sformatf("resets released after %0.1f ns", length));
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID");
    register_read(ADDRESS_STATUS, status);
    lanes = int'(status[11:8]);
    note($sformatf("STATUS %h, LANES %0d", status, lanes));
    if (lanes < 4 || lanes > 8)
      fail($sformatf("STATUS gives LANES %0d", lanes));
    random_kernel(words);
    kernel_load(words);
    note("kernel loaded");
    push_tile(random_tile());
    wait_load_done(20000);
    note("tile loaded");
    calibrate();
  endtask

  // End of a run
  task automatic finish_run();
    wait_results(200000, "end of run");
    wait_cycles(300);
    if (expected.size() > 0)
      fail($sformatf("%0d results never arrived", expected.size()));
    // Judge ERROR[1] against the passes that ran since the last core reset
    if (saturation_unknown) begin
      note("ERROR[1] not judged at the end of the run: a pass may have used either kernel word");
    end else begin
      register_expect(ADDRESS_ERROR, 32'h2, saturation_expected ? 32'h2 : 32'h0, "ERROR[1] at the end of the run");
      note($sformatf("ERROR[1] judged at the end of the run, %0d results of saturating passes since the last core reset",
                     saturating_results));
    end
    note($sformatf("%0d requests, %0d results, %0d gap checks, %0d pass-count checks, %0d order checks",
                   accepted_requests, results_received, gap_checks, two_pass_checks, order_checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d checks failed", errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Hand-computed values of the model
  task automatic model_self_test();
    dgr_reference image;
    logic [63:0] value;
    int errors_before;
    errors_before = errors;
    if (rne(384, 8) != 2 || rne(640, 8) != 2 || rne(-128, 8) != 0 || rne(-384, 8) != -2 ||
        rne(-385, 8) != -2 || rne(-383, 8) != -1 || rne(16384, 15) != 0 || rne(49152, 15) != 2 ||
        rne(-16384, 15) != 0 || rne(-49152, 15) != -2)
      fail("model self-test: rounding");
    if (weight(-32768, -32768) != 32767 || weight(32767, 32767) != 32766 || weight(-32768, 32767) != -32767 ||
        weight(16384, 3) != 2 || weight(16384, 1) != 0 || weight(16384, -1) != 0)
      fail("model self-test: weight");
    if (sat32(64'sd2147483648) != 64'sd2147483647 || sat32(-64'sd2147483649) != -64'sd2147483648)
      fail("model self-test: saturation");
    if (point(24'h008000, 24'h400000, 15) != 28'(15368 * 4096) || origin(point(24'h008000, 24'h400000, 15)) != 15365)
      fail("model self-test: far point");
    if (point(24'h800000, 24'h800000, 15) != 28'h800_0000 || origin(28'h800_0000) != -32771)
      fail("model self-test: lowest point");
    if (phase(28'h0008fe0) != 127 || origin(28'hffff000) != -4 || clamp_origin(-20) != -8 || clamp_origin(40) != 16)
      fail("model self-test: phase and origin");
    image = new();
    for (int a = 0; a < 256; a++)
      image.set_cell(3, a % 16, a / 16, {16'hc000, 16'h4000});
    image.kernel_word[0] = {4{16'h7fff}};
    image.kernel_word[1] = {4{16'h7fff}};
    value = image.visibility(3, 28'(8 * 4096), 28'(8 * 4096));
    if (value !== {32'hf800_2000, 32'h07ff_e000})
      fail($sformatf("model self-test: full support gives %h", value));
    value = image.visibility(3, 28'(1 * 4096), 28'(8 * 4096));
    if (value[31:0] !== 32'd100657152)
      fail($sformatf("model self-test: six columns give %h", value));
    value = image.visibility(3, 28'(18 * 4096), 28'(8 * 4096));
    if (value[31:0] !== 32'd16776192)
      fail($sformatf("model self-test: one column gives %h", value));
    value = image.visibility(3, 28'hfffb000, 28'(8 * 4096));
    if (value !== 64'h0)
      fail($sformatf("model self-test: no column gives %h", value));
    value = image.visibility(11, 28'(8 * 4096), 28'(8 * 4096));
    if (value !== 64'h0)
      fail($sformatf("model self-test: empty channel gives %h", value));
    image.kernel_word[2] = 64'h0000_0000_0000_4000;
    image.kernel_word[3] = 64'h0;
    image.kernel_word[4] = 64'h0000_0000_0000_0003;
    image.kernel_word[5] = 64'h0;
    image.set_cell(5, 5, 5, {16'hff40, 16'h00c0});
    value = image.visibility(5, 28'(8 * 4096 + 32), 28'(8 * 4096 + 64));
    if (value !== {32'hffff_fffe, 32'h0000_0002})
      fail($sformatf("model self-test: rounding ties give %h", value));
    weight_ties = 0;
    product_ties = 0;
    weight_saturations = 0;
    if (errors == errors_before)
      note("model self-test passed");
  endtask
