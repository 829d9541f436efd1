// Bench runs

  // Random point helpers
  function automatic int fraction_of_phase(int phase_index);
    return phase_index * 32 + random_range(0, 0, 31);
  endfunction

  function automatic int random_step();
    int choice;
    choice = random_range(0, 0, 9);
    if (choice < 4)
      return random_range(0, -1, 1) * 4096;
    if (choice < 8)
      return random_range(0, -8192, 8191);
    return 0;
  endfunction

  // Sustained workload
  task automatic test_workload();
    int recent[$];
    int fraction_u;
    int fraction_v;
    int pair;
    int du;
    int dv;
    int whole_u;
    int whole_v;
    int results_before;
    int checks_before;
    bit fresh;
    longint cycles;
    int percent;
    standard_start(0, 0, 40.0);
    note("workload: second tile");
    push_tile(random_tile());
    wait_load_done(20000);
    ready_mode = READY_HIGH;
    request_gap_percent = 0;
    measure_armed = 1;
    results_before = results_received;
    checks_before = two_pass_checks;
    for (int r = 0; r < 64; r++) begin
      do begin
        fraction_u = random_range(0, 0, 4095);
        fraction_v = random_range(0, 0, 4095);
        pair = 128 * (fraction_u >> 5) + (fraction_v >> 5);
        fresh = 1;
        foreach (recent[i])
          if (recent[i] == pair)
            fresh = 0;
      end while (!fresh);
      recent.push_back(pair);
      if (recent.size() > 12)
        void'(recent.pop_front());
      du = random_range(0, -1, 1) * 4096;
      dv = random_range(0, -1, 1) * 4096;
      whole_u = (du > 0) ? random_range(0, -2, 3) : (du < 0) ? random_range(0, 12, 17) : random_range(0, -1, 16);
      whole_v = (dv > 0) ? random_range(0, -2, 3) : (dv < 0) ? random_range(0, 12, 17) : random_range(0, -1, 16);
      send(cells(whole_u, fraction_u), cells(whole_v, fraction_v), du, dv, 0, 16);
    end
    note("workload: 64 requests of 16 channels queued");
    for (int quarter = 1; quarter <= 4; quarter++) begin
      for (int waited = 0; waited < 20000 && results_received - results_before < 256 * quarter; waited++)
        @(posedge clk);
      note($sformatf("workload: %0d results", results_received - results_before));
    end
    wait_results(20000, "workload");
    cycles = last_result_cycle - first_accept_cycle;
    if (results_received - results_before != 1024)
      fail($sformatf("workload gave %0d results, expected 1024", results_received - results_before));
    if (two_pass_checks - checks_before != 64)
      fail($sformatf("workload: pass count judged on %0d of 64 requests", two_pass_checks - checks_before));
    if (cycles > 0 && lanes > 0) begin
      percent = int'((longint'(results_received - results_before) * 6400) / (longint'(lanes) * cycles));
      $display("FIGURE sustained_pct %0d", percent);
      $display("FIGURE cycles %0d", cycles);
      note($sformatf("workload: %0d results in %0d cycles at %0d lanes", results_received - results_before, cycles, lanes));
    end
  endtask

  // Random traffic with random backpressure
  task automatic test_random();
    int pool_u[3];
    int pool_v[3];
    int first;
    int count;
    int choice;
    int fraction_u;
    int fraction_v;
    standard_start(0, 0, 40.0);
    foreach (pool_u[i]) begin
      pool_u[i] = random_range(0, 0, 4095);
      pool_v[i] = random_range(0, 0, 4095);
    end
    request_gap_percent = 30;
    for (int segment = 0; segment < 4; segment++) begin
      case (segment)
        0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        1: begin ready_mode = READY_RANDOM; ready_percent = 85; end
        2: begin ready_mode = READY_HIGH; end
        default: begin ready_mode = READY_RANDOM; ready_percent = 20; end
      endcase
      note($sformatf("random: segment %0d, res_ready %0d%%", segment, ready_mode == READY_HIGH ? 100 : ready_percent));
      for (int r = 0; r < 24; r++) begin
        choice = random_range(0, 0, 9);
        if (choice < 3) begin
          send(cells(random_range(0, 0, 15), pool_u[choice]), cells(random_range(0, 0, 15), pool_v[choice]),
               random_range(0, -1, 1) * 4096, random_range(0, -1, 1) * 4096, 0, 16);
        end else begin
          first = random_range(0, 0, 15);
          count = random_range(0, 1, 16 - first);
          if (choice < 6) begin
            fraction_u = pool_u[random_range(0, 0, 2)];
            fraction_v = pool_v[random_range(0, 0, 2)];
          end else begin
            fraction_u = random_range(0, 0, 4095);
            fraction_v = random_range(0, 0, 4095);
          end
          send(cells(random_range(0, -12, 27), fraction_u), cells(random_range(0, -12, 27), fraction_v),
               random_step(), random_step(), first, count);
        end
      end
      wait_results(60000, "random");
      note($sformatf("random: %0d results so far", results_received));
    end
  endtask

  // Tile loads
  function automatic void send_random_requests(int number);
    int first;
    for (int r = 0; r < number; r++) begin
      first = random_range(0, 0, 15);
      send(cells(random_range(0, -4, 19), random_range(0, 0, 4095)), cells(random_range(0, -4, 19), random_range(0, 0, 4095)),
           random_range(0, -1, 1) * 4096, random_range(0, -1, 1) * 4096, first, random_range(0, 1, 16 - first));
    end
  endfunction

  task automatic test_loads();
    logic [63:0] words[256];
    logic [31:0] status;
    int loaded;
    reset_pins(1, 1, 40.0);
    register_read(ADDRESS_STATUS, status);
    lanes = int'(status[11:8]);
    random_kernel(words);
    kernel_load(words);
    note("loads: two tiles back to back with ld_valid held high");
    load_gap_percent = 0;
    push_tile(random_tile());
    push_tile(random_tile());
    wait_load_done(20000);
    if (tiles_loaded != 2)
      fail($sformatf("loads: %0d tiles counted, expected 2", tiles_loaded));
    calibrate();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    request_gap_percent = 20;
    send_random_requests(12);
    wait_results(40000, "requests after two tiles");
    note("loads: tile with gaps offered while requests are in flight");
    load_gap_percent = 40;
    send_random_requests(8);
    wait_cycles(30);
    push_tile(random_tile());
    send_random_requests(8);
    wait_load_done(40000);
    wait_results(40000, "requests around a tile load");
    note("loads: core reset in mid-load");
    register_expect(ADDRESS_STATUS, 32'h4, 32'h4, "STATUS tile loaded");
    load_gap_percent = 25;
    push_tile(random_tile());
    loaded = tiles_loaded;
    while (beat_index < 200)
      @(posedge clk);
    note($sformatf("loads: core reset after beat %0d", beat_index));
    reset_pins(1, 0, 40.0);
    wait_cycles(8);
    register_expect(ADDRESS_STATUS, 32'h6, 32'h0, "STATUS after a reset in mid-load");
    load_gap_percent = 10;
    push_tile(random_tile());
    wait_load_done(40000);
    if (tiles_loaded != loaded + 1)
      fail("loads: the tile after the reset was not counted once");
    wait_cfg_cycles(6);
    register_expect(ADDRESS_STATUS, 32'h6, 32'h4, "STATUS after the full load");
    ready_mode = READY_HIGH;
    send_random_requests(16);
    wait_results(40000, "requests after the reload");
    note("loads: requests on the reloaded tile checked");
  endtask

  // Malformed requests
  task automatic test_malformed();
    expected_queue_t items;
    bit range_error;
    standard_start(0, 0, 40.0);
    ready_mode = READY_HIGH;
    request_gap_percent = 10;
    register_expect(ADDRESS_ERROR, 32'h1, 32'h0, "ERROR after reset");
    note("malformed: count 0 and a request ending at channel 15");
    send(cells(8, 0), cells(8, 0), 0, 0, 3, 0);
    send(cells(8, 100), cells(7, 900), 0, 4096, 10, 6);
    wait_results(4000, "count 0");
    wait_cycles(200);
    register_expect(ADDRESS_ERROR, 32'h1, 32'h0, "ERROR after legal requests");
    note("malformed: wrap case and far points");
    items = model.expand(request_word(24'h008000, 24'h008000, 24'h400000, 24'h0, 0, 16, 0), range_error);
    for (int i = 1; i < 16; i++)
      if (items[i].value !== 64'h0)
        fail("model gives a nonzero result far outside the tile");
    send(cells(8, 0), cells(8, 0), cells(1024, 0), 0, 0, 16);
    send(cells(-100, 77), cells(8, 0), 0, 0, 0, 4);
    send(cells(100, 3000), cells(8, 0), 0, 0, 4, 4);
    send(cells(8, 0), cells(-2000, 1), 0, 0, 8, 4);
    send(cells(7, 500), cells(2047, 4095), 0, 0, 12, 4);
    send(24'h7fffff, 24'h7fffff, 24'h7fffff, 24'h7fffff, 0, 16);
    send(24'h800000, 24'h800000, 24'h800000, 24'h800000, 0, 16);
    send(24'h800000, cells(8, 0), 24'h7fffff, 0, 0, 16);
    note("malformed: supports partly outside");
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      send(cells(-5 + edge_index, 1234), cells(8, 2222), 0, 4096, 0, 8);
      send(cells(8, 3333), cells(-5 + edge_index, 4000), 4096, 0, 8, 8);
      send(cells(16 + edge_index, 17), cells(16 - edge_index, 999), 0, 0, 3, 5);
      send(cells(-1, 4095), cells(15 + edge_index, 0), -4096, 4096, 0, 16);
    end
    wait_results(60000, "far and partial points");
    register_expect(ADDRESS_ERROR, 32'h1, 32'h0, "ERROR after legal far points");
    note("malformed: first + count > 16");
    send(cells(6, 40), cells(9, 80), 0, 0, 10, 7);
    wait_results(4000, "first 10 count 7");
    wait_cycles(20);
    register_expect(ADDRESS_ERROR, 32'h1, 32'h1, "ERROR after first + count > 16");
    send(cells(5, 1000), cells(5, 2000), 4096, 0, 0, 17);
    send(cells(9, 10), cells(4, 20), 0, 0, 15, 31);
    send(cells(3, 3000), cells(12, 3000), 0, -4096, 8, 20);
    send(cells(8, 0), cells(8, 0), 0, 0, 0, 0);
    wait_results(8000, "counts over 16");
    register_expect(ADDRESS_ERROR, 32'h1, 32'h1, "ERROR stays set");
    note("malformed: core reset clears ERROR");
    reset_pins(1, 0, 40.0);
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'h1, 32'h0, "ERROR after a core reset");
    send(cells(8, 512), cells(7, 1024), 0, 0, 0, 16);
    wait_results(4000, "after the reset");
  endtask

  // Extreme operands
  task automatic test_extremes();
    logic [63:0] words[256];
    logic [15:0] taps[8];
    logic [15:0] values[14];
    logic [63:0] word;
    expected_queue_t items;
    bit range_error;
    dgr_reference image;
    int phases[3];
    int special[4];
    reset_pins(1, 1, 40.0);
    register_read(ADDRESS_STATUS, word[31:0]);
    lanes = int'(word[11:8]);
    random_kernel(words);
    words[0] = {4{16'h8000}};
    words[1] = {4{16'h8000}};
    words[2] = {4{16'h7fff}};
    words[3] = {4{16'h7fff}};
    taps = '{16'h4000, 16'h0003, 16'h0001, 16'hffff, 16'hfffd, 16'h0005, 16'h4000, 16'hc000};
    words[4] = {taps[3], taps[2], taps[1], taps[0]};
    words[5] = {taps[7], taps[6], taps[5], taps[4]};
    words[6] = {4{16'h4000}};
    words[7] = {4{16'h4000}};
    taps = '{16'h0100, 16'h0180, 16'h0080, 16'hff80, 16'h0280, 16'hfe80, 16'h0001, 16'h7fff};
    words[8] = {taps[3], taps[2], taps[1], taps[0]};
    words[9] = {taps[7], taps[6], taps[5], taps[4]};
    taps = '{16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'h0001, 16'hffff, 16'h4000, 16'hc000};
    words[10] = {taps[3], taps[2], taps[1], taps[0]};
    words[11] = {taps[7], taps[6], taps[5], taps[4]};
    kernel_load(words);
    note("extremes: kernel with -1.0, full-scale and tie taps loaded");
    image = new();
    foreach (image.bank_word[b, a])
      image.bank_word[b][a] = 64'h8000_8000_8000_8000;
    push_tile(image);
    wait_load_done(20000);
    calibrate();
    items = model.expand(request_word(24'(cells(8, 0)), 24'(cells(8, 0)), 0, 0, 0, 1, 0), range_error);
    if (items[0].value !== {-32'sd268427264, -32'sd268427264})
      fail($sformatf("model: full-scale accumulation gives %h", items[0].value));
    note("extremes: cells of -1.0 with saturated weights");
    phases = '{0, 1, 5};
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    foreach (phases[i])
      foreach (phases[k])
        send(cells(8, fraction_of_phase(phases[i])), cells(8, fraction_of_phase(phases[k])), 0, 0, 0, 16);
    send(cells(2, fraction_of_phase(0)), cells(14, fraction_of_phase(0)), 4096, -4096, 0, 16);
    wait_results(40000, "cells of -1.0");
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h2, "ERROR after saturated weights");
    note("extremes: small odd cells for rounding ties");
    values = '{16'h0001, 16'hffff, 16'h0003, 16'hfffd, 16'h0002, 16'hfffe, 16'h00c0, 16'hff40,
               16'h7fff, 16'h8000, 16'h0080, 16'hff80, 16'h0040, 16'h0000};
    image = new();
    foreach (image.bank_word[b, a])
      for (int h = 0; h < 4; h++)
        image.bank_word[b][a][16 * h +: 16] = values[random_range(4, 0, 13)];
    push_tile(image);
    wait_load_done(20000);
    special = '{2, 3, 4, 5};
    foreach (special[i])
      foreach (special[k])
        send(cells(random_range(0, 0, 15), fraction_of_phase(special[i])), cells(random_range(0, 0, 15), fraction_of_phase(special[k])),
             random_range(0, -1, 1) * 4096, random_range(0, -1, 1) * 4096, 0, 16);
    wait_results(40000, "rounding ties");
    note("extremes: full-scale mixed cells");
    image = new();
    foreach (image.bank_word[b, a])
      for (int h = 0; h < 4; h++)
        image.bank_word[b][a][16 * h +: 16] = random_percent(4, 50) ? 16'h7fff : 16'h8000;
    push_tile(image);
    wait_load_done(20000);
    ready_mode = READY_HIGH;
    for (int r = 0; r < 12; r++)
      send(cells(random_range(0, 0, 15), fraction_of_phase(phases[random_range(0, 0, 2)])),
           cells(random_range(0, 0, 15), fraction_of_phase(special[random_range(0, 0, 3)])),
           random_range(0, -1, 1) * 4096, 0, 0, 16);
    wait_results(40000, "full-scale mixed");
    note($sformatf("extremes: %0d weight ties, %0d product ties, %0d weight saturations",
                   weight_ties, product_ties, weight_saturations));
    if (weight_ties == 0 || product_ties == 0 || weight_saturations == 0)
      fail("extremes: a rounding or saturation case was never reached");
  endtask

  // Register port and kernel access
  task automatic test_kernel();
    logic [63:0] words[256];
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] status;
    logic [7:0] others[4];
    expected_queue_t old_items;
    expected_queue_t new_items;
    bit range_error;
    int phase_u;
    int phase_v;
    int base;
    reset_pins(1, 1, 40.0);
    note("kernel: identity and status after reset");
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID");
    wait_cfg_cycles(8);
    register_read(ADDRESS_STATUS, status);
    lanes = int'(status[11:8]);
    if ((status & 32'hffff_f0ff) !== 32'h1)
      fail($sformatf("STATUS after reset reads %h, expected idle only", status));
    if (lanes < 4 || lanes > 8)
      fail($sformatf("STATUS gives LANES %0d", lanes));
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after reset");
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, "KADDR after reset");
    register_write(ADDRESS_KADDR, 32'hffff_ff5a);
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h5a, "KADDR keeps eight bits");
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID after a write");
    register_write(ADDRESS_STATUS, 32'hffff_ffff);
    register_expect(ADDRESS_STATUS, 32'hffff_f0ff, 32'h1, "STATUS after a write");
    others = '{8'h06, 8'h10, 8'h80, 8'hff};
    foreach (others[i]) begin
      register_write(others[i], 32'hdead_beef);
      register_expect(others[i], 32'hffff_ffff, 32'h0, "unused address");
    end
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h5a, "KADDR after unused addresses");
    note("kernel: write and read back all 256 words");
    random_kernel(words);
    kernel_load(words);
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, "KADDR after 256 writes");
    kernel_check_all("kernel");
    kernel_write_word(77, {random_word(4), random_word(4)});
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'd78, "KADDR after a KDATA_HI write");
    kernel_read_word(77, word);
    if (word !== model.kernel_word[77])
      fail($sformatf("kernel word 77 reads %h, expected %h", word, model.kernel_word[77]));
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'd78, "KADDR after a KDATA_HI read");
    register_write(ADDRESS_KADDR, 32'd255);
    register_write(ADDRESS_KDATA_LO, 32'h1357_9bdf);
    register_write(ADDRESS_KDATA_HI, 32'h0246_8ace);
    model.kernel_word[255] = 64'h0246_8ace_1357_9bdf;
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, "KADDR wraps after word 255");
    note("kernel: kernel accesses back to back");
    register_write(ADDRESS_KADDR, 32'd120);
    register_write(ADDRESS_KDATA_LO, 32'h5a5a_0f0f);
    for (int a = 120; a < 124; a++) begin
      word = {random_word(4), 32'h5a5a_0f0f};
      register_write(ADDRESS_KDATA_HI, word[63:32]);
      model.kernel_word[a] = word;
    end
    register_read(ADDRESS_KDATA_LO, word[31:0]);
    if (word[31:0] !== model.kernel_word[124][31:0])
      fail($sformatf("kernel: KDATA_LO read right after a KDATA_HI write gives %h, expected %h", word[31:0], model.kernel_word[124][31:0]));
    for (int a = 120; a < 124; a++) begin
      kernel_read_word(a, word);
      if (word !== model.kernel_word[a])
        fail($sformatf("kernel: word %0d written back to back reads %h, expected %h", a, word, model.kernel_word[a]));
    end
    note("kernel: staging registers across a register reset");
    base = 40;
    while (model.kernel_word[base][63:32] == 32'h0)
      base++;
    register_write(ADDRESS_KADDR, 32'(base));
    register_read(ADDRESS_KDATA_LO, word[31:0]);
    // Hold reg_we low through the reset, so that the last kernel access stays a read
    register_junk = 0;
    drive_idle_junk();
    reset_pins(0, 1, 20.0);
    wait_cfg_cycles(4);
    register_junk = 1;
    register_expect(ADDRESS_KDATA_HI, 32'hffff_ffff, 32'h0, "KDATA_HI after a register reset");
    kernel_write_word(base + 1, {random_word(4), random_word(4)});
    register_expect(ADDRESS_KDATA_HI, 32'hffff_ffff, 32'h0, "KDATA_HI after a kernel write");
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'(base + 3), "KADDR after the staging checks");
    kernel_read_word(base, word);
    if (word !== model.kernel_word[base])
      fail($sformatf("kernel word %0d reads %h after a register reset, expected %h", base, word, model.kernel_word[base]));
    note("kernel: status during a tile load");
    load_gap_percent = 85;
    push_tile(random_tile());
    wait_cycles(60);
    register_expect(ADDRESS_STATUS, 32'h3, 32'h2, "STATUS during a load");
    wait_load_done(40000);
    wait_cfg_cycles(8);
    register_expect(ADDRESS_STATUS, 32'h7, 32'h5, "STATUS after a load");
    calibrate();
    note("kernel: status with work in flight");
    ready_mode = READY_LOW;
    send(cells(8, 0), cells(8, 0), 0, 0, 0, 8);
    wait_cycles(300);
    register_expect(ADDRESS_STATUS, 32'h1, 32'h0, "STATUS with results waiting");
    ready_mode = READY_HIGH;
    wait_results(4000, "status check");
    wait_cfg_cycles(8);
    register_expect(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS idle again");
    note("kernel: kernel write during compute");
    phase_u = random_range(0, 0, 127);
    phase_v = (phase_u + random_range(0, 1, 126)) % 128;
    old_word = model.kernel_word[2 * phase_u];
    new_word = {random_word(4), random_word(4)};
    old_items = model.expand(request_word(24'(cells(8, phase_u * 32)), 24'(cells(8, phase_v * 32)), 0, 0, 0, 1, 0), range_error);
    model.kernel_word[2 * phase_u] = new_word;
    new_items = model.expand(request_word(24'(cells(8, phase_u * 32)), 24'(cells(8, phase_v * 32)), 0, 0, 0, 1, 0), range_error);
    model.kernel_word[2 * phase_u] = old_word;
    if (old_items[0].value === new_items[0].value)
      fail("kernel: the new word does not change the result");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    base = int'(accepted_requests);
    for (int r = 0; r < 24; r++)
      send(cells(random_range(0, 2, 13), phase_u * 32 + random_range(0, 0, 31)),
           cells(random_range(0, 2, 13), phase_v * 32 + random_range(0, 0, 31)),
           random_range(0, -1, 1) * 4096, random_range(0, -1, 1) * 4096, random_range(0, 0, 8), 8);
    while (accepted_requests < base + 4)
      @(posedge clk);
    kernel_either_index = 2 * phase_u;
    kernel_either_value = new_word;
    kernel_either = 1;
    allow_kernel_change(2 * phase_u, new_word);
    kernel_write_word(2 * phase_u, new_word);
    kernel_either_value = old_word;
    note($sformatf("kernel: word %0d written after %0d requests", 2 * phase_u, accepted_requests - base));
    wait_results(60000, "kernel write during compute");
    kernel_either = 0;
    for (int r = 0; r < 6; r++)
      send(cells(random_range(0, 2, 13), phase_u * 32 + random_range(0, 0, 31)),
           cells(random_range(0, 2, 13), phase_v * 32 + random_range(0, 0, 31)), 0, 0, random_range(0, 0, 8), 8);
    wait_results(20000, "requests after the kernel write");
    note("kernel: STATUS during a long core reset");
    fork
      reset_pins(1, 0, 400.0);
      begin
        #(100.0);
        register_expect(ADDRESS_STATUS, 32'h8, 32'h8, "STATUS[3] during a core reset");
      end
    join
    wait_cfg_cycles(8);
    register_expect(ADDRESS_STATUS, 32'hffff_f0ff, 32'h1, "STATUS after a core reset");
    kernel_check_all("kernel after a core reset");
    ready_mode = READY_HIGH;
    send(cells(8, phase_u * 32), cells(8, phase_v * 32), 0, 0, 0, 16);
    wait_results(4000, "compute after a core reset");
  endtask

  // Keep passes running on phases below 64, which use kernel words below 128
  task automatic keep_traffic();
    int first;
    forever begin
      @(posedge clk);
      if (background_traffic && request_pending.size() < 2) begin
        first = random_range(5, 0, 15);
        send(cells(random_range(5, 2, 13), random_range(5, 32, 2047)), cells(random_range(5, 2, 13), random_range(5, 32, 2047)),
             random_range(5, -1, 1) * 4096, 0, first, random_range(5, 1, 16 - first));
      end
    end
  endtask

  // One reset in one cycle of a kernel handshake
  task automatic handshake_trial(input bit core, input bit write, input int step, inout int completed);
    int address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] seen;
    logic [31:0] data;
    bit done;
    address = random_range(4, 128, 255);
    old_word = model.kernel_word[address];
    new_word = {random_word(4), random_word(4)};
    register_write(ADDRESS_KADDR, 32'(address));
    if (write)
      register_write(ADDRESS_KDATA_LO, new_word[31:0]);
    fork
      register_access(write, write ? ADDRESS_KDATA_HI : ADDRESS_KDATA_LO, new_word[63:32], data, done);
      begin
        wait (register_busy && register_raised);
        #(step * clk_period);
        reset_pins(core, !core, 20.0);
      end
    join
    wait_cfg_cycles(3);
    if (done)
      completed++;
    if (core && !done)
      fail($sformatf("handshake: %s of word %0d not completed across a core reset at step %0d", write ? "write" : "read", address, step));
    if (!write && done && data !== old_word[31:0])
      fail($sformatf("handshake: read of word %0d with a %s reset at step %0d gives %h, expected %h",
                     address, core ? "core" : "register", step, data, old_word[31:0]));
    if (!write && done && core) begin
      register_read(ADDRESS_KDATA_HI, data);
      if (data !== old_word[63:32])
        fail($sformatf("handshake: high half of word %0d after a core reset at step %0d gives %h, expected %h",
                       address, step, data, old_word[63:32]));
    end
    kernel_read_word(address, seen);
    if (write && done && seen !== new_word)
      fail($sformatf("handshake: acknowledged write of word %0d with a %s reset at step %0d reads %h, expected %h",
                     address, core ? "core" : "register", step, seen, new_word));
    else if (write && seen !== new_word && seen !== old_word)
      fail($sformatf("handshake: word %0d after a %s reset at step %0d reads %h, expected %h or %h",
                     address, core ? "core" : "register", step, seen, old_word, new_word));
    else if (!write && seen !== old_word)
      fail($sformatf("handshake: word %0d changed by a read and a %s reset at step %0d: %h, expected %h",
                     address, core ? "core" : "register", step, seen, old_word));
    if (write && (seen === new_word || seen === old_word))
      model.kernel_word[address] = seen;
  endtask

  // Resets
  task automatic test_resets();
    logic [63:0] words[256];
    logic [31:0] data;
    logic [31:0] unused;
    bit done;
    int address;
    int steps;
    int completed;
    longint started;
    string domain_name;
    string access_name;
    fork
      keep_traffic();
    join_none
    note("resets: both resets for 20 ns from the start state");
    reset_pins(1, 1, 20.0);
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID in the first cycle after both resets");
    register_read(ADDRESS_STATUS, data);
    lanes = int'(data[11:8]);
    random_kernel(words);
    kernel_load(words);
    push_tile(random_tile());
    wait_load_done(20000);
    calibrate();

    note("resets: core reset alone with results waiting");
    address = random_range(0, 0, 255);
    register_write(ADDRESS_KADDR, 32'(address));
    ready_mode = READY_LOW;
    request_gap_percent = 20;
    send_random_requests(6);
    wait_cycles(700);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_cycles(random_range(0, 5, 40));
    fork
      reset_pins(1, 0, 20.0);
      begin
        #(10.0);
        send_random_requests(3);
      end
    join
    register_read(ADDRESS_KDATA_LO, data);
    if (data !== model.kernel_word[address][31:0])
      fail($sformatf("KDATA_LO read in the first cycle after a core reset gives %h, expected %h", data, model.kernel_word[address][31:0]));
    register_read(ADDRESS_KDATA_HI, data);
    if (data !== model.kernel_word[address][63:32])
      fail($sformatf("KDATA_HI read after a core reset gives %h, expected %h", data, model.kernel_word[address][63:32]));
    ready_mode = READY_HIGH;
    wait_results(20000, "after a core reset");

    note("resets: register reset alone in mid-traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_random_requests(10);
    wait_cycles(120);
    reset_pins(0, 1, 20.0);
    send(cells(8, 1000), cells(8, 2000), 0, 0, 0, 4);
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID in the first cycle after a register reset");
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, "KADDR after a register reset");
    wait_results(40000, "across a register reset");

    note("resets: both resets in mid-traffic");
    register_write(ADDRESS_KADDR, 32'(address));
    send_random_requests(8);
    wait_cycles(150);
    fork
      reset_pins(1, 1, 20.0);
      begin
        #(10.0);
        send_random_requests(2);
      end
    join
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID in the first cycle after both resets");
    register_expect(ADDRESS_KADDR, 32'hffff_ffff, 32'h0, "KADDR after both resets");
    ready_mode = READY_HIGH;
    wait_results(40000, "after both resets");

    note("resets: long core reset with the result FIFO full");
    ready_mode = READY_LOW;
    for (int r = 0; r < 3; r++)
      send(cells(6, random_range(0, 0, 4095)), cells(9, random_range(0, 0, 4095)), 32, 96, 0, 16);
    wait_cycles(1500);
    reset_pins(1, 0, 120.0);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    wait_cfg_cycles(4);
    register_expect(ADDRESS_STATUS, 32'h1, 32'h1, "STATUS idle after a reset with the FIFO full");

    note("resets: register access timing");
    started = cfg_cycle;
    register_write(ADDRESS_KADDR, 32'd3);
    register_write(ADDRESS_KDATA_LO, model.kernel_word[3][31:0]);
    started = cfg_cycle;
    register_write(ADDRESS_KDATA_HI, model.kernel_word[3][63:32]);
    steps = int'(((cfg_cycle - started + 6) * 4.0) / clk_period);
    note($sformatf("resets: a kernel write takes %0d register cycles, %0d reset steps of one clk period",
                   cfg_cycle - started, steps));
    ready_mode = READY_HIGH;
    request_gap_percent = 0;
    for (int busy = 0; busy < 2; busy++) begin
      background_traffic = busy;
      for (int domain = 0; domain < 2; domain++) begin
        for (int write = 1; write >= 0; write--) begin
          completed = 0;
          for (int step = 0; step < steps; step++)
            handshake_trial(domain == 0, write == 1, step, completed);
          domain_name = (domain == 0) ? "core" : "register";
          access_name = (write == 1) ? "write" : "read";
          if (busy == 1)
            access_name = {access_name, " with passes running"};
          note($sformatf("resets: %s reset in each cycle of a kernel %s, %0d of %0d accesses completed",
                         domain_name, access_name, completed, steps));
        end
      end
    end
    background_traffic = 0;
    wait_results(40000, "traffic beside the handshake resets");
    kernel_check_all("after the handshake resets");
    send_random_requests(6);
    wait_results(40000, "after the handshake resets");
  endtask

  // Results held back while passes queue up
  task automatic test_holding();
    standard_start(1, 0, 20.0);
    note("holding: res_ready low, 48 one-channel passes");
    ready_mode = READY_LOW;
    for (int r = 0; r < 3; r++)
      send(cells(random_range(0, 4, 10), random_range(0, 0, 4095)), cells(random_range(0, 4, 10), random_range(0, 0, 4095)),
           32, 96, 0, 16);
    wait_cycles(3000);
    if (request_pending.size() != 0 || req_valid)
      note("holding: not every request taken while results wait");
    register_expect(ADDRESS_STATUS, 32'h1, 32'h0, "STATUS busy while results wait");
    note($sformatf("holding: %0d results waiting, res_ready high now", expected.size()));
    ready_mode = READY_HIGH;
    wait_results(20000, "holding release");
    note("holding: again with res_ready random");
    ready_mode = READY_LOW;
    for (int r = 0; r < 3; r++)
      send(cells(random_range(0, 4, 10), random_range(0, 0, 4095)), cells(random_range(0, 4, 10), random_range(0, 0, 4095)),
           -32, 160, random_range(0, 0, 4), 12);
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    wait_results(40000, "holding with random ready");
  endtask

  // A request of sixteen phase pairs at the end of a pass
  function automatic void send_sixteen_pairs();
    send(cells(random_range(0, 4, 10), random_range(0, 0, 4095)), cells(random_range(0, 4, 10), random_range(0, 0, 4095)),
         32, -160, 0, 16);
  endfunction

  task automatic test_gap();
    longint accepted;
    longint apart;
    longint latest;
    int first_tag;
    int second_tag;
    int offset;
    int judged;
    standard_start(0, 1, 20.0);
    ready_mode = READY_HIGH;
    judged = 0;
    for (int trial = 0; trial < 24; trial++) begin
      offset = latency_total - 40 + 2 * trial;
      wait_results(20000, "gap trial");
      wait_cycles(40);
      first_tag = next_tag;
      send(cells(random_range(0, 3, 12), random_range(0, 0, 4095)), cells(random_range(0, 3, 12), random_range(0, 0, 4095)),
           0, 0, 0, 8);
      accepted = accepted_requests;
      while (accepted_requests == accepted)
        @(posedge clk);
      wait_cycles(offset);
      second_tag = next_tag;
      send_sixteen_pairs();
      wait_results(20000, "gap trial");
      apart = first_arrival_of[second_tag] - first_arrival_of[first_tag];
      note($sformatf("gap: sixteen pairs sent %0d cycles after a one-pass request, first results %0d cycles apart",
                     accept_cycle_of[second_tag] - accept_cycle_of[first_tag], apart));
      // Judge only a request that surely reached the window by the last tap, from the idle latency
      latest = first_arrival_of[first_tag] - (latency_total - 63);
      if (accept_cycle_of[second_tag] <= latest) begin
        judged++;
        if (apart > GAP_LIMIT)
          fail($sformatf("gap: request pending at the last tap, but first results %0d cycles apart (limit %0d)",
                         apart, GAP_LIMIT));
      end
    end
    note($sformatf("gap: %0d of 24 trials judged against the gap rule", judged));
    if (gap_checks == 0 || judged == 0)
      fail("gap: the gap rule was never judged");
    gap_against_kernel_write();
  endtask

  // A kernel write that lands while a partial group waits for the gap deadline
  // The write puts back the word's own value, so every result stays the same and only the timing is judged.
  task automatic gap_against_kernel_write();
    logic [63:0] word;
    longint accepted;
    longint apart;
    longint latest;
    int first_tag;
    int second_tag;
    int judged;
    int over;
    judged = 0;
    over = 0;
    word = model.kernel_word[254];
    for (int trial = 0; trial < 48; trial++) begin
      wait_results(20000, "gap write trial");
      wait_cycles(40);

      // stage the address and the low half
      register_write(ADDRESS_KADDR, 32'd254);
      register_write(ADDRESS_KDATA_LO, word[31:0]);

      // send one channel, then sixteen pairs that are still expanding at its last tap
      first_tag = next_tag;
      send(cells(random_range(0, 3, 12), random_range(0, 0, 4095)), cells(random_range(0, 3, 12), random_range(0, 0, 4095)),
           0, 0, 0, 1);
      accepted = accepted_requests;
      while (accepted_requests == accepted)
        @(posedge clk);
      wait_cycles(56 + 4 * (trial % 2));
      second_tag = next_tag;
      send_sixteen_pairs();
      accepted = accepted_requests;
      while (accepted_requests == accepted)
        @(posedge clk);

      // raise the high half's write at a swept delay
      wait_cycles(trial / 2);
      register_write(ADDRESS_KDATA_HI, word[63:32]);
      wait_results(20000, "gap write trial");

      // judge as the trials above
      apart = first_arrival_of[second_tag] - first_arrival_of[first_tag];
      latest = first_arrival_of[first_tag] - (latency_total - 63);
      if (accept_cycle_of[second_tag] <= latest) begin
        judged++;
        if (apart > GAP_LIMIT) begin
          over++;
          fail($sformatf("gap write: kernel write raised %0d cycles after a request pending at the last tap, first results %0d cycles apart (limit %0d)",
                         trial / 2, apart, GAP_LIMIT));
        end
      end
    end
    note($sformatf("gap write: %0d of 48 trials judged against the gap rule, %0d over the limit", judged, over));
    if (judged == 0)
      fail("gap write: the gap rule was never judged");
  endtask

  // Requests whose points lie inside the tile, so that every result depends on it
  function automatic void send_inside(int number);
    int first;
    for (int r = 0; r < number; r++) begin
      first = random_range(0, 0, 15);
      send(cells(random_range(0, 2, 13), random_range(0, 0, 4095)), cells(random_range(0, 2, 13), random_range(0, 0, 4095)),
           random_range(0, -1, 1) * 2048, random_range(0, -1, 1) * 2048, first, random_range(0, 1, 16 - first));
    end
  endfunction

  // Requests around the first beat of a load, and beats around the end of a tile
  task automatic test_handover();
    int offsets[4];
    int gap_beats[4];
    int gap_lengths[4];
    int loaded;
    longint taken_before;
    standard_start(0, 0, 40.0);
    ready_mode = READY_HIGH;
    request_gap_percent = 0;
    load_gap_percent = 0;
    offsets = '{0, 1, -1, 2};
    foreach (offsets[i]) begin
      for (int number = 1; number <= 3; number++) begin
        wait_results(20000, "handover");
        wait_cycles(30);
        taken_before = accepted_requests;
        // Offer the requests and the first beat in the edges of one step each
        @(posedge clk);
        for (int step = -1; step <= 2; step++) begin
          if (step == offsets[i])
            send_inside(number);
          if (step == 0)
            push_tile(random_tile());
          @(posedge clk);
        end
        wait_load_done(20000);
        note($sformatf("handover: %0d of %0d requests offered %0d edges after the first beat taken before the tile",
                       accepted_requests - taken_before, number, offsets[i]));
        wait_results(20000, "requests around a load");
      end
    end

    note("handover: gaps just before the last beats of a tile");
    gap_beats = '{511, 511, 510, 509};
    gap_lengths = '{1, 2, 1, 3};
    foreach (gap_beats[i]) begin
      gap_beat = gap_beats[i];
      gap_length = gap_lengths[i];
      loaded = tiles_loaded;
      push_tile(random_tile());
      wait_load_done(20000);
      if (tiles_loaded != loaded + 1)
        fail($sformatf("handover: tile with a gap before beat %0d counted %0d times", gap_beat, tiles_loaded - loaded));
      send_inside(4);
      wait_results(20000, "after a tile with a late gap");
    end

    note("handover: two tiles with ld_valid held high, then with a gap before beat 511");
    for (int round = 0; round < 2; round++) begin
      gap_beat = (round == 0) ? -1 : 511;
      gap_length = 1;
      loaded = tiles_loaded;
      send_inside(3);
      wait_cycles(6);
      push_tile(random_tile());
      push_tile(random_tile());
      wait_load_done(40000);
      if (tiles_loaded != loaded + 2)
        fail($sformatf("handover: %0d tiles counted, expected 2", tiles_loaded - loaded));
      send_inside(6);
      wait_results(20000, "after two tiles");
    end
    gap_beat = -1;
  endtask

  // One channel of a given phase pair
  function automatic int send_one(int phase_u, int phase_v, int channel);
    send(cells(random_range(0, 4, 11), phase_u * 32 + random_range(0, 0, 31)),
         cells(random_range(0, 4, 11), phase_v * 32 + random_range(0, 0, 31)), 0, 0, channel, 1);
    return int'(request_pending[$][116:105]);
  endfunction

  // Sixteen channels with sixteen phase pairs, (first_u + i, first_v + 3 i)
  function automatic int send_spread(int first_u, int first_v);
    send(cells(6, first_u * 32 + 5), cells(7, first_v * 32 + 5), 32, 96, 0, 16);
    return int'(request_pending[$][116:105]);
  endfunction

  // One room trial: a partial group held back by the result room while its request expands
  task automatic room_trial(input int offset, input int delay, input bit hold, output longint arrival, output longint release_cycle);
    longint accepted;
    int tag;
    ready_mode = hold ? READY_LOW : READY_HIGH;
    wait_cycles(2);
    send(cells(5, 70 * 32 + 3), cells(9, 71 * 32 + 3), 0, 0, 0, 8);
    send(cells(6, 72 * 32 + 3), cells(8, 73 * 32 + 3), 0, 0, 8, 2);
    wait_cycles(400);
    send(cells(7, 74 * 32 + 3), cells(6, 75 * 32 + 3), 0, 0, 0, 8);
    accepted = accepted_requests;
    while (accepted_requests == accepted)
      @(posedge clk);
    wait_cycles(offset);
    tag = send_spread(20, 2);
    accepted = accepted_requests;
    while (accepted_requests == accepted)
      @(posedge clk);
    // Count both cycles from the acceptance of the spread request
    accepted = cycle;
    release_cycle = -1;
    if (hold) begin
      wait_cycles(delay);
      ready_mode = READY_HIGH;
      release_cycle = cycle + 1 - accepted;
    end
    wait_results(20000, "room trial");
    arrival = arrival_of[(tag << 4) | 0] - accepted;
  endtask

  // Window of sixteen channels, and partial groups held back by the result room
  task automatic test_window();
    int slow_tags[$];
    int spread_tag;
    int joined_tag;
    int tag;
    longint free_arrival;
    longint held_arrival;
    longint release_cycle;
    longint room_latency;
    longint bound;
    int judged;
    standard_start(0, 0, 40.0);
    request_gap_percent = 0;

    note("window: sixteen channels wait while the result room is used up");
    ready_mode = READY_LOW;
    // Thirteen results in the way leave room for five passes of the spread request
    for (int k = 0; k < 13; k++) begin
      void'(send_one(k, 120 - k, k));
      wait_cycles(150);
    end
    spread_tag = send_spread(20, 2);
    for (int j = 1; j <= 12; j++) begin
      if (j == 5)
        joined_tag = send_one(25, 17, 0);
      else
        tag = send_one(60 + j, 90 + j, j);
    end
    wait_cycles(1200);
    ready_mode = READY_HIGH;
    wait_results(20000, "window release");
    // Channel 0 of pair (25, 17) has waited in the window beside channel 5 of the spread request
    if (!position_of.exists((spread_tag << 4) | 5) || !position_of.exists((joined_tag << 4) | 0))
      fail("window: a result of the pair check is missing");
    else if (position_of[(joined_tag << 4) | 0] != position_of[(spread_tag << 4) | 5] + 1)
      fail($sformatf("window: channel 0 of request %h did not share the pass of channel 5 of request %h (results %0d and %0d)",
                     joined_tag, spread_tag, position_of[(joined_tag << 4) | 0], position_of[(spread_tag << 4) | 5]));

    note("window: partial groups held back by the result room");
    wait_cycles(100);
    room_trial(2, 200, 1, held_arrival, release_cycle);
    room_latency = held_arrival - release_cycle;
    note($sformatf("window: a waiting group gives its first result %0d cycles after res_ready rises", room_latency));
    judged = 0;
    // Sweep the spread request over the end of the pass before it, and the release over its deadline
    for (int offset = 64; offset <= 80; offset += 2) begin
      for (int delay = 16; delay <= 20; delay += 2) begin
        wait_cycles(100);
        room_trial(offset, delay, 0, free_arrival, release_cycle);
        wait_cycles(100);
        room_trial(offset, delay, 1, held_arrival, release_cycle);
        bound = (free_arrival > release_cycle + room_latency) ? free_arrival : release_cycle + room_latency;
        if (held_arrival > release_cycle + room_latency)
          judged++;
        if (held_arrival > bound)
          fail($sformatf("window: group held by the room started late: first result at cycle %0d, free run %0d, res_ready rose at %0d (offset %0d, delay %0d)",
                         held_arrival, free_arrival, release_cycle, offset, delay));
      end
    end
    note($sformatf("window: %0d room trials ended after the room returned", judged));
  endtask

  // Phases of the saturation kernel
  localparam int PHASE_TAP2 = 10;
  localparam int PHASE_TAP5 = 23;
  localparam int PHASE_NEAR = 40;
  localparam int PHASE_FIRST = 77;
  localparam int PHASE_LAST = 99;
  localparam int PHASE_ALL = 120;

  // Put one tap into a kernel image
  function automatic void set_tap(inout logic [63:0] words[256], input int phase_index, input int tap_index,
                                  input logic [15:0] value);
    words[2 * phase_index + tap_index / 4][16 * (tap_index % 4) +: 16] = value;
  endfunction

  // Random kernel with -1.0 only where the test puts it
  function automatic void saturation_kernel(output logic [63:0] words[256]);
    logic [15:0] near[8];
    random_kernel(words);
    foreach (words[a])
      for (int t = 0; t < 4; t++)
        if (words[a][16 * t +: 16] == 16'h8000)
          words[a][16 * t +: 16] = 16'h8001;
    set_tap(words, PHASE_TAP2, 2, 16'h8000);
    set_tap(words, PHASE_TAP5, 5, 16'h8000);
    set_tap(words, PHASE_FIRST, 0, 16'h8000);
    set_tap(words, PHASE_LAST, 7, 16'h8000);
    for (int t = 0; t < 8; t++)
      set_tap(words, PHASE_ALL, t, 16'h8000);
    // Neighbours of -1.0 and full scale, each of which stays below 32768 against -1.0
    near = '{16'h8001, 16'h7fff, 16'hffff, 16'h0001, 16'hc000, 16'h4000, 16'h8001, 16'h7fff};
    for (int t = 0; t < 8; t++)
      set_tap(words, PHASE_NEAR, t, near[t]);
  endfunction

  // A phase without -1.0
  function automatic int plain_phase();
    int phase_index;
    do
      phase_index = random_range(0, 1, 127);
    while (phase_index == PHASE_TAP2 || phase_index == PHASE_TAP5 || phase_index == PHASE_FIRST ||
           phase_index == PHASE_LAST || phase_index == PHASE_ALL);
    return phase_index;
  endfunction

  // Channels of one phase pair inside the tile, giving the request's tag
  function automatic int send_pair(int phase_u, int phase_v, int first, int count);
    send(cells(random_range(0, 3, 11), phase_u * 32 + random_range(0, 0, 31)),
         cells(random_range(0, 3, 11), phase_v * 32 + random_range(0, 0, 31)), 0, 0, first, count);
    return int'(request_pending[$][116:105]);
  endfunction

  // ERROR after the passes have run and the synchronisers have followed
  task automatic expect_error(logic [31:0] value, string what);
    wait_results(20000, what);
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, value, what);
    if (saturation_expected != value[1] || saturation_unknown)
      fail($sformatf("%s: the bench expects ERROR[1] = %b, but its own tracking gives %b", what, value[1], saturation_expected));
  endtask

  task automatic clear_by_core_reset(string what);
    reset_pins(1, 0, 40.0);
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, what);
  endtask

  // Back-to-back ERROR reads until told to stop
  task automatic poll_error();
    logic [31:0] data;
    while (!poll_stop) begin
      register_read(ADDRESS_ERROR, data);
      poll_raise.push_back(register_raise_time);
      poll_sample.push_back(register_sample_time);
      poll_value.push_back(data);
    end
    poll_running = 0;
  endtask

  // Judge one ERROR bit of the polled reads against the time window in which its flag is set
  function automatic void judge_lag(int index, real earliest, real latest, inout int early_count,
                                    inout int late_count, inout real lag_low, inout real lag_high);
    bit seen;
    seen = 0;
    foreach (poll_value[i]) begin
      if (poll_value[i][31:2] !== 30'h0)
        fail($sformatf("lag: ERROR reads %h, with bits above 1 set", poll_value[i]));
      // The two synchroniser stages need two cfg_clk edges after the flag is set
      if (poll_sample[i] <= earliest + CFG_PERIOD) begin
        if (poll_value[i][index] !== 1'b0)
          fail($sformatf("lag: ERROR[%0d] read at %0.3f ns, %0.3f ns after its flag could first be set, already reads %b",
                         index, poll_sample[i], poll_sample[i] - earliest, poll_value[i][index]));
        if (poll_sample[i] > earliest)
          early_count++;
      end
      // A read begun two and a half cfg_clk cycles after the latest set time sees the flag
      if (poll_raise[i] >= latest + 2.5 * CFG_PERIOD) begin
        if (poll_value[i][index] !== 1'b1)
          fail($sformatf("lag: ERROR[%0d] read from %0.3f ns, %0.3f ns after its flag was set at the latest, reads %b",
                         index, poll_raise[i], poll_raise[i] - latest, poll_value[i][index]));
        late_count++;
      end
      if (seen && poll_value[i][index] !== 1'b1)
        fail($sformatf("lag: ERROR[%0d] fell back to %b at %0.3f ns", index, poll_value[i][index], poll_sample[i]));
      if (!seen && poll_value[i][index] === 1'b1) begin
        seen = 1;
        if (poll_sample[i] - latest < lag_low)
          lag_low = poll_sample[i] - latest;
        if (poll_sample[i] - latest > lag_high)
          lag_high = poll_sample[i] - latest;
      end
    end
    if (!seen)
      fail($sformatf("lag: ERROR[%0d] never read 1", index));
  endfunction

  // One request that sets both ERROR bits at known times, with ERROR read all along
  task automatic lag_trial(input int delay, input int phase_index, input int tap_index, inout int early_count[2],
                           inout int late_count[2], inout real lag_low[2], inout real lag_high[2]);
    int tag;
    real issue;
    clear_by_core_reset("ERROR before a lag trial");
    poll_raise.delete();
    poll_sample.delete();
    poll_value.delete();
    poll_stop = 0;
    poll_running = 1;
    fork
      poll_error();
    join_none
    wait_cycles(delay);
    // Channel 15 alone, with first + count > 16
    send(cells(8, phase_index * 32 + 7), cells(8, phase_index * 32 + 25), 0, 0, 15, 2);
    tag = int'(request_pending[$][116:105]);
    wait_results(4000, "lag trial");
    wait_cfg_cycles(12);
    poll_stop = 1;
    wait (!poll_running);
    if (!accept_time_of.exists(tag) || !first_arrival_time_of.exists(tag)) begin
      fail("lag: the trial's request or result was not seen");
      return;
    end
    // The point generator takes the request after its transfer, and sets ERROR[0] as it expands it
    judge_lag(0, accept_time_of[tag], accept_time_of[tag] + FLAG_DEPTH * clk_period,
              early_count[0], late_count[0], lag_low[0], lag_high[0]);
    // res_valid rises 10 cycles after the issue of tap 63 with the result port empty
    issue = first_arrival_time_of[tag] - real'(10 + 63 - tap_index) * clk_period;
    judge_lag(1, issue, issue + FLAG_DEPTH * clk_period, early_count[1], late_count[1], lag_low[1], lag_high[1]);
  endtask

  // Tap weight saturation, ERROR[1]
  task automatic test_saturation();
    logic [63:0] words[256];
    logic [63:0] word;
    logic [31:0] status;
    dgr_reference image;
    int pairs[9][2];
    int plain[4];
    int tag;
    longint target;
    int early_count[2];
    int late_count[2];
    real lag_low[2];
    real lag_high[2];
    ready_mode = READY_HIGH;
    request_gap_percent = 0;
    load_gap_percent = 0;
    gap_beat = -1;
    register_junk = 1;
    background_traffic = 0;

    note("saturation: identity and ERROR after both resets");
    reset_pins(1, 1, 40.0);
    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID");
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after reset");
    register_read(ADDRESS_STATUS, status);
    lanes = int'(status[11:8]);
    saturation_kernel(words);
    kernel_load(words);
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after kernel writes of -1.0");
    image = new();
    foreach (image.bank_word[b, a])
      for (int h = 0; h < 4; h++)
        image.bank_word[b][a][16 * h +: 16] = random_percent(4, 70) ? (random_percent(4, 50) ? 16'h7fff : 16'h8000)
                                                                    : 16'(random_word(4));
    push_tile(image);
    wait_load_done(20000);
    calibrate();

    note("saturation: passes with -1.0 in u only or in v only");
    foreach (plain[i])
      plain[i] = plain_phase();
    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 16));
    void'(send_pair(PHASE_NEAR, PHASE_TAP2, 0, 16));
    void'(send_pair(PHASE_TAP5, PHASE_NEAR, 0, 16));
    void'(send_pair(PHASE_NEAR, PHASE_TAP5, 0, 16));
    void'(send_pair(PHASE_ALL, PHASE_NEAR, 0, 16));
    void'(send_pair(PHASE_NEAR, PHASE_ALL, 0, 16));
    void'(send_pair(PHASE_NEAR, PHASE_NEAR, 0, 16));
    void'(send_pair(PHASE_FIRST, plain[0], 0, 8));
    void'(send_pair(plain[1], PHASE_LAST, 8, 8));
    void'(send_pair(PHASE_ALL, plain[2], 4, 12));
    void'(send_pair(plain[3], PHASE_ALL, 0, 5));
    void'(send_pair(plain[0], plain[1], 0, 16));
    expect_error(32'h0, "ERROR after passes that never clip");
    note("saturation: a range error alone sets ERROR[0] only");
    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 12, 8));
    expect_error(32'h1, "ERROR after a range error without clipping");
    clear_by_core_reset("ERROR after a core reset");

    note("saturation: -1.0 in u and in v, one pair at a time");
    // Saturating taps 42, 21, 0, 63, 56 and 7, then all 64, taps 16 to 23, and taps 8k + 5
    pairs = '{'{PHASE_TAP2, PHASE_TAP5}, '{PHASE_TAP5, PHASE_TAP2}, '{PHASE_FIRST, PHASE_FIRST},
              '{PHASE_LAST, PHASE_LAST}, '{PHASE_FIRST, PHASE_LAST}, '{PHASE_LAST, PHASE_FIRST},
              '{PHASE_ALL, PHASE_ALL}, '{PHASE_ALL, PHASE_TAP2}, '{PHASE_TAP5, PHASE_ALL}};
    foreach (pairs[p]) begin
      if (p > 0)
        clear_by_core_reset($sformatf("ERROR cleared before pair %0d", p));
      void'(send_pair(pairs[p][0], pairs[p][1], random_range(0, 0, 8), random_range(0, 1, 8)));
      expect_error(32'h2, $sformatf("ERROR after pair (%0d, %0d) clipped", pairs[p][0], pairs[p][1]));
    end

    note("saturation: ERROR[1] kept across passes, tile loads, kernel writes and a register reset");
    void'(send_pair(PHASE_NEAR, plain[2], 0, 16));
    void'(send_pair(PHASE_TAP2, plain[3], 0, 16));
    expect_error(32'h2, "ERROR after further passes");
    push_tile(random_tile());
    wait_load_done(20000);
    void'(send_pair(plain[1], plain[0], 0, 16));
    expect_error(32'h2, "ERROR after a tile load");
    word = model.kernel_word[2 * PHASE_TAP5 + 1];
    word[31:16] = 16'h0001;
    kernel_write_word(2 * PHASE_TAP5 + 1, word);
    void'(send_pair(PHASE_TAP2, PHASE_TAP5, 0, 16));
    expect_error(32'h2, "ERROR after a kernel write that removes a -1.0 tap");
    void'(send_pair(PHASE_NEAR, PHASE_NEAR, 14, 5));
    expect_error(32'h3, "ERROR after a range error on top");
    reset_pins(0, 1, 20.0);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h3, "ERROR in the first cycle after a register reset");
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h3, "ERROR after a register reset");

    note("saturation: a core reset clears ERROR[1], and it stays clear");
    clear_by_core_reset("ERROR after a core reset");
    wait_cycles(400);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after an idle time");
    void'(send_pair(PHASE_TAP2, PHASE_TAP5, 0, 16));
    void'(send_pair(PHASE_TAP5, PHASE_NEAR, 0, 16));
    expect_error(32'h0, "ERROR after the pair without its -1.0 tap");
    note("saturation: a kernel write turns a cached pair into a clipping one");
    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 4));
    wait_results(20000, "cached pair");
    word = model.kernel_word[2 * PHASE_NEAR];
    word[15:0] = 16'h8000;
    kernel_write_word(2 * PHASE_NEAR, word);
    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 4));
    expect_error(32'h2, "ERROR after the cached pair gained a -1.0 tap");
    word[15:0] = 16'h8001;
    kernel_write_word(2 * PHASE_NEAR, word);
    word = model.kernel_word[2 * PHASE_TAP5 + 1];
    word[31:16] = 16'h8000;
    kernel_write_word(2 * PHASE_TAP5 + 1, word);
    note("saturation: both resets clear ERROR[1]");
    reset_pins(1, 1, 40.0);
    wait_cfg_cycles(6);
    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after both resets");
    void'(send_pair(PHASE_TAP5, PHASE_TAP2, 0, 16));
    expect_error(32'h2, "ERROR after the restored pair clipped");

    note("saturation: core resets around the saturating tap");
    for (int offset = -9; offset <= 9; offset += 2) begin
      clear_by_core_reset("ERROR before a reset around tap 63");
      tag = send_pair(PHASE_LAST, PHASE_LAST, 0, 1);
      while (!accept_time_of.exists(tag) || request_pending.size() > 0 || req_valid)
        @(posedge clk);
      target = cycle + latency_total - 10 + offset;
      while (cycle < target)
        @(posedge clk);
      reset_pins(1, 0, 20.0);
      wait_cfg_cycles(6);
      register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, $sformatf("ERROR after a core reset %0d cycles from tap 63", offset));
      wait_cycles(100);
      register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, $sformatf("ERROR later after a core reset %0d cycles from tap 63", offset));
      accept_time_of.delete(tag);
    end

    note("saturation: read lag of ERROR[1] against that of ERROR[0]");
    foreach (early_count[i]) begin
      early_count[i] = 0;
      late_count[i] = 0;
      lag_low[i] = 1.0e9;
      lag_high[i] = -1.0e9;
    end
    // Step the request over the read period, one clk cycle a trial
    for (int trial = 0; trial < 24; trial++)
      lag_trial(3 + trial, (trial % 2 == 0) ? PHASE_LAST : PHASE_FIRST, (trial % 2 == 0) ? 63 : 0,
                early_count, late_count, lag_low, lag_high);
    for (int i = 0; i < 2; i++) begin
      note($sformatf("saturation: ERROR[%0d] first read 1 from %0.1f to %0.1f ns after its latest set time, %0d early and %0d late reads judged",
                     i, lag_low[i], lag_high[i], early_count[i], late_count[i]));
      if (early_count[i] == 0 || late_count[i] == 0)
        fail($sformatf("lag: ERROR[%0d] was not judged on both sides of its lag", i));
    end
  endtask
