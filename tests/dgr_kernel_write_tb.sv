// Kernel writes against a cached phase pair
`timescale 1ns/1ps

module dgr_kernel_write_tb;
  import dgr_model_pkg::*;

  localparam real CFG_PERIOD = 4.0;
  localparam int ACK_LIMIT = 400;
  localparam int DRAIN_LIMIT = 20000;

  // Raise of an access after a request, in half clk cycles
  localparam int SWEEP_FIRST = -44;
  localparam int SWEEP_LAST = 16;

  typedef enum logic [7:0] {KADDR = 8'h03, KDATA_LO = 8'h04, KDATA_HI = 8'h05} register_t;

  logic clk, cfg_clk, rst_n, cfg_rst_n;
  logic req_valid, req_ready, res_valid, res_ready, ld_valid, ld_ready;
  logic [127:0] req_data;
  logic [79:0] res_data;
  logic [255:0] ld_data;
  logic reg_req, reg_we, reg_ack;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic scan_en;
  logic [7:0] scan_in, scan_out;

  dgr dut (.*);

  // Expected result of one channel
  // While a kernel write is open, a result may carry the word before it (older) or after it (value).
  typedef struct {
    logic [63:0] value;
    logic [63:0] older;
    bit          either;
    real         accepted;
  } outcome_t;

  typedef struct {
    int phase_u;
    int phase_v;
  } pair_t;

  // Moments of a kernel write: block idle, passes running, passes held by the result port, at the pair's fetch
  typedef enum {IDLE, IN_PASSES, HELD, AT_FETCH} moment_t;

  // Kernel accesses raised across a fetch
  typedef enum {NO_ACCESS, HIT_WRITE, READ, PLAIN_WRITE} access_t;

  dgr_reference model;
  outcome_t     expected[int];
  logic [127:0] request_queue[$];
  logic [127:0] in_flight[int];
  int           next_tag;
  real          clk_period;
  int           seed;
  int           errors;
  bit           hold_results;
  int           ready_percent;
  bit           write_open;
  int           open_address;
  logic [63:0]  open_older;
  real          ack_time;
  int           strict_results;
  int           older_results;
  int           newer_results;
  int           accepted_count;
  longint       cycle;
  real          clk_rise_time;
  longint       raise_cycle;
  longint       accept_cycle[int];
  longint       result_cycle[int];
  pair_t        fetch_pairs[2];
  int           fetch_turn;
  bit           offer_armed;
  real          offer_time;
  logic [127:0] offer_word;

  // Print progress, or a failed check when failed is set
  function automatic void report(bit failed, string message);
    errors += failed;
    if (errors <= 20 || !failed)
      $display("%0.3f ns %s%s", $realtime, failed ? "CHECK FAIL " : "", message);
  endfunction

  // Clocks, cfg_clk at a seed-dependent phase to clk
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9375;
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cfg_clk = 1'b0;
    #(0.3 + 0.17 * (seed % 11));
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Watchdog
  initial begin
    #(600_000.0);
    report(1, "watchdog: the run did not finish in 600 us");
    $display("BENCH FAIL");
    $finish;
  end

  // Model results of a request word, with one kernel word replaced
  function automatic expected_queue_t expand_with(logic [127:0] word, int address, logic [63:0] replacement);
    expected_queue_t items;
    logic [63:0] kept;
    bit range_error;
    kept = model.kernel_word[address];
    model.kernel_word[address] = replacement;
    items = model.expand(word, range_error);
    model.kernel_word[address] = kept;
    return items;
  endfunction

  // Book the results of an accepted request
  function automatic void book_request(logic [127:0] word, real accepted);
    expected_queue_t items;
    expected_queue_t olders;
    bit range_error;
    items = model.expand(word, range_error);
    olders = write_open ? expand_with(word, open_address, open_older) : items;
    foreach (items[i])
      expected[int'(items[i].tag)] = '{items[i].value, olders[i].value, write_open, accepted};
    in_flight[int'(word[116:105])] = word;
    accepted_count++;
  endfunction

  // Let every result still outstanding carry the word before the write or after it
  function automatic void open_write(int address, logic [63:0] word);
    expected_queue_t newers;
    expected_queue_t olders;
    int key;
    open_address = address;
    open_older = model.kernel_word[address];
    model.kernel_word[address] = word;
    write_open = 1;
    foreach (in_flight[tag]) begin
      newers = expand_with(in_flight[tag], address, word);
      olders = expand_with(in_flight[tag], address, open_older);
      foreach (olders[i]) begin
        key = int'(olders[i].tag);
        if (expected.exists(key))
          expected[key] = '{newers[i].value, olders[i].value, 1, expected[key].accepted};
      end
    end
  endfunction

  // Hold requests accepted after reg_ack to the new word
  function automatic void close_write();
    write_open = 0;
    foreach (expected[key])
      if (expected[key].accepted > ack_time)
        expected[key].either = 0;
  endfunction

  // Match a result by its tag
  function automatic void take_result(logic [79:0] data);
    int key;
    outcome_t slot;
    key = int'(data[79:64]);
    if (!expected.exists(key)) begin
      report(1, $sformatf("unexpected result tag %h channel %0d", data[79:68], data[67:64]));
      return;
    end
    slot = expected[key];
    expected.delete(key);
    if (data[63:0] === slot.value) begin
      if (slot.either)
        newer_results++;
      else
        strict_results++;
    end else if (slot.either && data[63:0] === slot.older) begin
      older_results++;
    end else begin
      report(1, $sformatf("result tag %h channel %0d is %h, expected %h%s", data[79:68], data[67:64], data[63:0], slot.value,
                          slot.either ? $sformatf(" or %h", slot.older) : ""));
    end
    if (expected.size() == 0)
      in_flight.delete();
  endfunction

  // Request port, booked at the falling edge before the transfer
  always @(negedge clk) begin
    req_valid = 1'b0;
    if (rst_n && request_queue.size() > 0) begin
      req_valid = 1'b1;
      req_data = request_queue[0];
      if (req_ready === 1'b1) begin
        book_request(req_data, $realtime + clk_period / 2.0);
        void'(request_queue.pop_front());
      end
    end
  end

  // Result port
  always @(negedge clk) begin
    res_ready = rst_n && !hold_results && $urandom_range(99) < ready_percent;
    if (res_valid === 1'b1 && res_ready)
      take_result(res_data);
  end

  // Cycles of port transfers
  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
    if (req_valid === 1'b1 && req_ready === 1'b1)
      accept_cycle[int'(req_data[116:105])] = cycle;
    if (res_valid === 1'b1 && res_ready === 1'b1)
      result_cycle[int'(res_data[79:68])] = cycle;
  end

  always @(posedge reg_req)
    raise_cycle = cycle;

  // Queue a request at a set time, while the main process waits on the register port
  always begin
    wait (offer_armed);
    #(offer_time - $realtime);
    request_queue.push_back(offer_word);
    offer_armed = 0;
  end

  // Make one register access and wait for reg_ack
  task automatic register_access(logic write, logic [7:0] address, logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    if (write)
      reg_wdata = write_data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      report(1, $sformatf("register %s of %h not acknowledged in %0d cycles", write ? "write" : "read", address,
                          ACK_LIMIT));
    read_data = reg_rdata;
    reg_req = 1'b0;
  endtask

  // Write one register and wait for reg_ack
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
    ack_time = $realtime - CFG_PERIOD / 2.0;
  endtask

  // Read one register and wait for reg_ack
  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // Stage the address and low half of a kernel word, which touches no SRAM
  task automatic stage_word(int address, logic [63:0] word);
    register_write(KADDR, 32'(address));
    register_write(KDATA_LO, word[31:0]);
  endtask

  // Write the high half, which writes the SRAM and is acknowledged after the core has taken it
  task automatic commit_word(int address, logic [63:0] word);
    open_write(address, word);
    register_write(KDATA_HI, word[63:32]);
    close_write();
  endtask

  task automatic write_word(int address, logic [63:0] word);
    stage_word(address, word);
    commit_word(address, word);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until count requests in all have been taken
  task automatic wait_accepted(int count);
    int waited;
    waited = 0;
    while (accepted_count < count && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (accepted_count < count)
      report(1, $sformatf("%0d requests not taken in %0d cycles", count - accepted_count, DRAIN_LIMIT));
  endtask

  // Wait until every queued request is taken and every result has left
  task automatic drain(string what);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || expected.size() > 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (request_queue.size() > 0 || expected.size() > 0)
      report(1, $sformatf("%s: %0d requests not taken and %0d results missing after %0d cycles", what,
                          request_queue.size(), expected.size(), DRAIN_LIMIT));
    wait_cycles(20);
  endtask

  // Form one request whose channels share pair p and lie inside the tile
  function automatic logic [127:0] request_on(pair_t p, int first, int count);
    int u;
    int v;
    logic [127:0] word;
    u = $urandom_range(11, 3) * 4096 + p.phase_u * 32 + $urandom_range(31);
    v = $urandom_range(11, 3) * 4096 + p.phase_v * 32 + $urandom_range(31);
    word = request_word(24'(u), 24'(v), 24'd0, 24'd0, first, count, next_tag);
    next_tag = (next_tag + 1) % 4096;
    return word;
  endfunction

  // Queue one such request
  function automatic void send_on(pair_t p, int first, int count);
    request_queue.push_back(request_on(p, first, count));
  endfunction

  // Queue one request of two passes at most, from a random first channel to channel 15
  function automatic void send_full(pair_t p);
    int first;
    first = $urandom_range(7);
    send_on(p, first, 16 - first);
  endfunction

  function automatic logic [63:0] random_kernel_word();
    return {$urandom, $urandom};
  endfunction

  // Kernel address of shadow word w of pair p: {u, 0}, {u, 1}, {v, 0}, {v, 1}
  function automatic int word_address(pair_t p, int w);
    return 2 * ((w < 2) ? p.phase_u : p.phase_v) + w % 2;
  endfunction

  // Tell whether the kernel unit holds address for pair p
  function automatic bit in_pair(pair_t p, int address);
    for (int w = 0; w < 4; w++)
      if (word_address(p, w) == address)
        return 1;
    return 0;
  endfunction

  // Draw a pair of two phases, or of one phase when same is set
  function automatic pair_t random_pair(bit same);
    pair_t p;
    p.phase_u = $urandom_range(127);
    p.phase_v = same ? p.phase_u : (p.phase_u + $urandom_range(127, 1)) % 128;
    return p;
  endfunction

  // Send on p and let every result out, so that the kernel unit holds p
  task automatic cache_pair(pair_t p);
    send_full(p);
    drain("caching the pair");
  endtask

  // Check that the new word changes a result of p, or the trial proves nothing
  function automatic void check_sensitive(pair_t p, int address, logic [63:0] word);
    logic [127:0] probe;
    expected_queue_t earlier;
    expected_queue_t later;
    probe = request_word(24'(8 * 4096 + p.phase_u * 32), 24'(8 * 4096 + p.phase_v * 32), 24'd0, 24'd0, 0, 16, 0);
    earlier = expand_with(probe, address, model.kernel_word[address]);
    later = expand_with(probe, address, word);
    foreach (earlier[i])
      if (earlier[i].value !== later[i].value)
        return;
    report(1, $sformatf("kernel word %0d: the new word %h changes no result of pair (%0d, %0d)", address, word, p.phase_u, p.phase_v));
  endfunction

  // One write of shadow word w of pair p, raised at the given moment
  task automatic write_trial(pair_t p, int w, moment_t moment, int delay);
    int address;
    int base;
    int judged;
    int older;
    int newer;
    logic [63:0] word;
    address = word_address(p, w);
    word = random_kernel_word();
    check_sensitive(p, address, word);
    base = accepted_count;
    older = older_results;
    newer = newer_results;

    // cache the pair, or another one when the write is to meet the pair's fetch
    cache_pair(moment == AT_FETCH ? random_pair(0) : p);
    stage_word(address, word);

    // put requests of the pair in flight and raise the write among them
    hold_results = (moment == HELD);
    if (moment == IN_PASSES || moment == HELD) begin
      for (int r = 0; r < 3; r++)
        send_full(p);
      wait_accepted(base + 3);
    end else if (moment == AT_FETCH) begin
      send_full(p);
      wait_accepted(base + 1);
    end
    wait_cycles(delay);
    commit_word(address, word);

    // send requests after reg_ack, which must see the new word
    base = accepted_count;
    judged = strict_results;
    send_full(p);
    send_on(p, 0, 16);
    for (int waited = 0; hold_results && waited < 400 && accepted_count < base + 2; waited++)
      @(posedge clk);
    hold_results = 0;
    drain(moment.name());
    if (strict_results == judged)
      report(1, $sformatf("%s write of word %0d: no result judged after reg_ack", moment.name(), address));
    report(0, $sformatf("%s write of word %0d (shadow word %0d of pair %0d, %0d) after %0d cycles: %0d results judged on the new word, in flight %0d old and %0d new",
                        moment.name(), address, w, p.phase_u, p.phase_v, delay, strict_results - judged,
                        older_results - older, newer_results - newer));
  endtask

  // Write a word beside the cached pair, one address bit away from shadow word w
  task automatic write_beside(pair_t p, int w, int bit_index);
    int address;
    pair_t other;
    address = word_address(p, w) ^ (1 << bit_index);
    if (in_pair(p, address))
      return;
    other.phase_u = address / 2;
    other.phase_v = $urandom_range(127);
    cache_pair(p);
    write_word(address, random_kernel_word());
    send_full(p);
    drain("cached pair after a write beside it");
    send_full(other);
    drain("pair of the word written beside the cached pair");
  endtask

  // One request of one channel on the pair not cached, with an access raised offset ns after the request
  // The raise lands on a falling cfg_clk edge in the second quarter of a clk cycle in every trial, so that
  // the time from the raise to the access start stays the same and each half-cycle step of offset moves
  // the start across the request's fetch by one clk cycle at most.
  task automatic fetch_trial(access_t access, real offset, output int latency, output int raised);
    pair_t held;
    pair_t next;
    int address;
    int tag;
    real raise_time;
    logic [63:0] word;
    logic [31:0] data;
    held = fetch_pairs[fetch_turn];
    next = fetch_pairs[1 - fetch_turn];
    fetch_turn = 1 - fetch_turn;

    // stage the access
    word = random_kernel_word();
    address = word_address(held, $urandom_range(3));
    if (access == PLAIN_WRITE)
      do
        address = $urandom_range(255);
      while (in_pair(held, address) || in_pair(next, address));
    if (access != NO_ACCESS)
      register_write(KADDR, 32'(address));
    if (access == HIT_WRITE || access == PLAIN_WRITE)
      register_write(KDATA_LO, word[31:0]);

    // offer the request and raise the access
    do
      @(negedge cfg_clk);
    while ($realtime - clk_rise_time < clk_period / 4.0 || $realtime - clk_rise_time >= clk_period / 2.0);
    raise_time = $realtime + 5 * CFG_PERIOD;
    tag = next_tag;
    offer_word = request_on(next, 0, 1);
    offer_time = raise_time - offset;
    offer_armed = 1;
    #(raise_time - 1.0 - $realtime);
    if (access == READ) begin
      register_read(KDATA_LO, data);
      if (data !== model.kernel_word[address][31:0])
        report(1, $sformatf("kernel word %0d reads %h, expected %h", address, data, model.kernel_word[address][31:0]));
    end else if (access != NO_ACCESS) begin
      commit_word(address, word);
    end
    wait (!offer_armed);

    // take the result
    drain($sformatf("%s across a fetch", access.name()));
    latency = 0;
    raised = 0;
    if (accept_cycle.exists(tag) && result_cycle.exists(tag)) begin
      latency = int'(result_cycle[tag] - accept_cycle[tag]);
      raised = int'(raise_cycle - accept_cycle[tag]);
    end else begin
      report(1, $sformatf("%s across a fetch: request %0d has no result", access.name(), tag));
    end
  endtask

  // Sweep one kind of access across the fetch in steps of half a clk cycle
  task automatic fetch_sweep(access_t access, int baseline);
    int latency;
    int raised;
    int earliest;
    int latest;
    int worst;
    int on_time;
    int one_late;
    int later;
    earliest = 1 << 30;
    latest = -(1 << 30);
    worst = 0;
    on_time = 0;
    one_late = 0;
    later = 0;
    for (int step = SWEEP_FIRST; step <= SWEEP_LAST; step++) begin
      fetch_trial(access, step * clk_period / 2.0, latency, raised);
      earliest = (raised < earliest) ? raised : earliest;
      latest = (raised > latest) ? raised : latest;
      worst = (latency > worst) ? latency : worst;
      if (latency <= baseline) begin
        on_time++;
      end else if (latency == baseline + 1) begin
        one_late++;
      end else begin
        later++;
        report(1, $sformatf("%s raised in cycle %0d of the request: result after %0d cycles, %0d with no access",
                            access.name(), raised, latency, baseline));
      end
    end
    report(0, $sformatf("%s raised in cycles %0d to %0d of the request: worst latency %0d cycles against %0d with no access (%0d trials on time, %0d one cycle late, %0d later)",
                        access.name(), earliest, latest, worst, baseline, on_time, one_late, later));
  endtask

  // Reset, kernel and tile
  task automatic start();
    // hold both resets for twice the specification's minimum
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(20);

    report(0, "loading a random kernel");
    register_write(KADDR, 32'h0);
    for (int a = 0; a < 256; a++) begin
      model.kernel_word[a] = random_kernel_word();
      register_write(KDATA_LO, model.kernel_word[a][31:0]);
      register_write(KDATA_HI, model.kernel_word[a][63:32]);
    end

    report(0, "loading a random tile");
    foreach (model.bank_word[b, a])
      model.bank_word[b][a] = {$urandom, $urandom};
    for (int beat = 0; beat < 512; ) begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_data = model.beat_data(beat);
      if (ld_ready === 1'b1)
        beat++;
    end
    @(negedge clk);
    ld_valid = 1'b0;
    ld_data = '0;
  endtask

  initial begin
    pair_t p;
    int latency;
    int raised;
    int baseline;
    req_valid = 1'b0;
    req_data = '0;
    res_ready = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    errors = 0;
    next_tag = 0;
    hold_results = 0;
    ready_percent = 100;
    write_open = 0;
    ack_time = 0.0;
    strict_results = 0;
    older_results = 0;
    newer_results = 0;
    accepted_count = 0;
    offer_armed = 0;
    model = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    report(0, $sformatf("kernel write run, seed %0d, clk period %0.4f ns", seed, clk_period));
    #(1.0);
    start();

    // Each shadow word of a pair of two phases
    for (int w = 0; w < 4; w++) begin
      p = random_pair(0);
      report(0, $sformatf("shadow word %0d, pair (%0d, %0d)", w, p.phase_u, p.phase_v));
      write_trial(p, w, IDLE, 0);
      for (int b = 0; b < 8; b++)
        write_beside(p, w, b);
      ready_percent = 70;
      write_trial(p, w, IN_PASSES, $urandom_range(300));
      write_trial(p, w, HELD, 300);
      write_trial(p, w, AT_FETCH, $urandom_range(40));
      ready_percent = 100;
    end

    // Both words of a pair of one phase, each held in two shadow words
    for (int w = 0; w < 2; w++) begin
      p = random_pair(1);
      report(0, $sformatf("word %0d of pair (%0d, %0d)", w, p.phase_u, p.phase_v));
      write_trial(p, w, IDLE, 0);
      write_beside(p, w, 1 + $urandom_range(6));
      write_trial(p, w, IN_PASSES, $urandom_range(300));
      write_trial(p, w, HELD, 300);
      write_trial(p, w, AT_FETCH, $urandom_range(40));
    end

    // Kernel accesses across the fetch of a request on an idle block
    // The two pairs share no phase and take turns in the shadow, so each request also uses the words
    // written two trials before.
    fetch_pairs[0] = random_pair(0);
    do
      fetch_pairs[1] = random_pair(0);
    while (in_pair(fetch_pairs[0], 2 * fetch_pairs[1].phase_u) || in_pair(fetch_pairs[0], 2 * fetch_pairs[1].phase_v));
    fetch_turn = 0;
    report(0, $sformatf("accesses across a fetch, pairs (%0d, %0d) and (%0d, %0d)", fetch_pairs[0].phase_u, fetch_pairs[0].phase_v,
                        fetch_pairs[1].phase_u, fetch_pairs[1].phase_v));
    send_on(fetch_pairs[0], 0, 1);
    drain("caching the first pair");

    // latency with no access
    fetch_trial(NO_ACCESS, 0.0, baseline, raised);
    for (int trial = 0; trial < 3; trial++) begin
      fetch_trial(NO_ACCESS, 0.0, latency, raised);
      if (latency != baseline)
        report(1, $sformatf("a request with no access took %0d cycles, an earlier one %0d", latency, baseline));
    end
    report(0, $sformatf("a request with no access gives its result after %0d cycles", baseline));

    // each kind of access
    fetch_sweep(HIT_WRITE, baseline);
    fetch_sweep(READ, baseline);
    fetch_sweep(PLAIN_WRITE, baseline);

    report(0, $sformatf("%0d requests, %0d results judged on the current kernel, %0d in flight at a write (%0d old, %0d new)",
                        accepted_count, strict_results, older_results + newer_results, older_results, newer_results));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      report(0, $sformatf("%0d checks failed", errors));
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
