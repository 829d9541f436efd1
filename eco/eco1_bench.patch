diff -ruN clean/tb/dgr_tb.sv work/tb/dgr_tb.sv
--- clean/tb/dgr_tb.sv	2026-12-23 12:44:14.970691205 +0000
+++ work/tb/dgr_tb.sv	2026-12-23 13:09:35.121366038 +0000
@@ -12,6 +12,8 @@
   localparam int REGISTER_TIMEOUT = 4000;
   localparam int ENTRY_LATENCY = 8;
   localparam real CFG_PERIOD = 4.0;
+  // Cycles from a request's transfer, or from a tap's issue, within which its error flag is set
+  localparam int FLAG_DEPTH = 8;
 
   // Register addresses
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -20,7 +22,7 @@
   localparam logic [7:0] ADDRESS_KADDR = 8'h03;
   localparam logic [7:0] ADDRESS_KDATA_LO = 8'h04;
   localparam logic [7:0] ADDRESS_KDATA_HI = 8'h05;
-  localparam logic [31:0] IDENTITY = 32'h4447_5201;
+  localparam logic [31:0] IDENTITY = 32'h4447_5202;
 
   // Result ready modes
   localparam int READY_HIGH = 0;
@@ -81,6 +83,8 @@
     logic [63:0] value;
     logic [63:0] other;
     bit          either;
+    bit          saturates;
+    bit          other_saturates;
   } slot_t;
 
   class request_record;
@@ -134,6 +138,24 @@
   bit     measure_armed;
   longint accepted_requests;
 
+  // Tap weight saturation since the last core reset, as ERROR[1] should show it
+  bit     saturation_expected;
+  bit     saturation_unknown;
+  int     saturating_results;
+
+  // Times of the last register access and of the requests and results of a lag trial
+  real    register_raise_time;
+  real    register_sample_time;
+  real    accept_time_of[int];
+  real    first_arrival_time_of[int];
+
+  // ERROR reads of a lag trial
+  bit     poll_stop;
+  bit     poll_running;
+  real    poll_raise[$];
+  real    poll_sample[$];
+  logic [31:0] poll_value[$];
+
   // Kernel word that may be old or new for requests in flight
   bit          kernel_either;
   int          kernel_either_index;
@@ -303,11 +325,8 @@
   end
 
   // Run selection
-  initial begin
-    initialize();
-    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));
-    model_self_test();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "random":   test_random();
       "loads":    test_loads();
@@ -319,8 +338,23 @@
       "gap":      test_gap();
       "window":   test_window();
       "handover": test_handover();
-      default:    fail($sformatf("unknown run %s", test_name));
+      "saturation": test_saturation();
+      default:    fail($sformatf("unknown run %s", name));
     endcase
+  endtask
+
+  initial begin
+    string next_test;
+    initialize();
+    note($sformatf("run %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period));
+    model_self_test();
+    run_test(test_name);
+    // Follow with the test named by +then=
+    if ($value$plusargs("then=%s", next_test)) begin
+      wait_results(200000, {"end of ", test_name});
+      note($sformatf("run %s follows", next_test));
+      run_test(next_test);
+    end
     finish_run();
   end
 
diff -ruN clean/tb/dgr_tb_core.svh work/tb/dgr_tb_core.svh
--- clean/tb/dgr_tb_core.svh	2026-12-23 12:44:14.970738524 +0000
+++ work/tb/dgr_tb_core.svh	2026-12-23 12:47:57.800278663 +0000
@@ -35,6 +35,9 @@
     ld_valid = 1'b0;
     held_valid = 0;
     burst_start = -1;
+    saturation_expected = 0;
+    saturation_unknown = 0;
+    saturating_results = 0;
   endfunction
 
   // Port rules of the core domain
@@ -154,6 +157,8 @@
     bit other_error;
     request_record record;
     logic [63:0] saved;
+    bit saturates[$];
+    bit other_saturates[$];
     int key;
     int pair;
     bit seen[int];
@@ -163,10 +168,15 @@
       measure_armed = 0;
     end
     items = model.expand(word, range_error);
+    foreach (items[i])
+      saturates.push_back(pair_saturates(items[i].phase_u, items[i].phase_v));
+    other_saturates = saturates;
     if (kernel_either) begin
       saved = model.kernel_word[kernel_either_index];
       model.kernel_word[kernel_either_index] = kernel_either_value;
       others = model.expand(word, other_error);
+      foreach (items[i])
+        other_saturates[i] = pair_saturates(items[i].phase_u, items[i].phase_v);
       model.kernel_word[kernel_either_index] = saved;
     end
     if (range_error || word[104:100] == 0)
@@ -175,6 +185,8 @@
     record.word = word;
     record.tag = word[116:105];
     record.accept_cycle = cycle;
+    // The transfer happens at the rising edge after this falling edge
+    accept_time_of[int'(record.tag)] = $realtime + clk_period / 2.0;
     record.first_arrival = -1;
     record.expected_count = items.size();
     record.received = 0;
@@ -195,6 +207,8 @@
       expected[key].value = items[i].value;
       expected[key].other = kernel_either ? others[i].value : items[i].value;
       expected[key].either = kernel_either;
+      expected[key].saturates = saturates[i];
+      expected[key].other_saturates = other_saturates[i];
       if (delivered.exists(key))
         delivered.delete(key);
     end
@@ -233,12 +247,41 @@
         if (expected.exists(key) && !expected[key].either) begin
           expected[key].other = others[i].value;
           expected[key].either = 1;
+          expected[key].other_saturates = pair_saturates(others[i].phase_u, others[i].phase_v);
         end
       end
     end
     model.kernel_word[index] = saved;
   endfunction
 
+  // Tap weight saturation of a phase pair under the model's kernel
+  function automatic bit pair_saturates(int phase_u, int phase_v);
+    for (int k = 0; k < 8; k++)
+      for (int j = 0; j < 8; j++)
+        if (model.tap(phase_u, j) == -32768 && model.tap(phase_v, k) == -32768)
+          return 1;
+    return 0;
+  endfunction
+
+  // A result shows that its pass ran; with either kernel word possible, its data tells which
+  function automatic void note_saturation(slot_t slot, logic [63:0] data);
+    bit ran_saturated;
+    bit known;
+    known = 1;
+    if (!slot.either || slot.saturates == slot.other_saturates)
+      ran_saturated = slot.saturates;
+    else if (slot.value === slot.other)
+      known = 0;
+    else
+      ran_saturated = (data === slot.value) ? slot.saturates : slot.other_saturates;
+    if (!known) begin
+      saturation_unknown = 1;
+    end else if (ran_saturated) begin
+      saturation_expected = 1;
+      saturating_results++;
+    end
+  endfunction
+
   function automatic void mark_shared(request_record other, int pair);
     foreach (other.pairs[q])
       if (other.pairs[q] == pair)
@@ -271,6 +314,7 @@
                      slot.either ? $sformatf(" (or re %h im %h)", slot.other[31:0], slot.other[63:32]) : "",
                      data[31:0], data[63:32]));
     judge_gap_start();
+    note_saturation(slot, data[63:0]);
     arrival_of[key] = cycle;
     position_of[key] = results_received;
     expected.delete(key);
@@ -279,8 +323,11 @@
     last_result_cycle = cycle;
     if (requests.exists(int'(tag))) begin
       record = requests[int'(tag)];
-      if (record.first_arrival < 0)
+      if (record.first_arrival < 0) begin
         record.first_arrival = cycle;
+        // With res_ready high, res_valid rose at the rising edge before this falling edge
+        first_arrival_time_of[int'(tag)] = $realtime - clk_period / 2.0;
+      end
       record.received++;
       record.order.push_back(int'(data[67:64]));
       record.arrival.push_back(cycle);
diff -ruN clean/tb/dgr_tb_register.svh work/tb/dgr_tb_register.svh
--- clean/tb/dgr_tb_register.svh	2026-12-23 12:44:14.970759243 +0000
+++ work/tb/dgr_tb_register.svh	2026-12-23 12:47:25.357687318 +0000
@@ -48,6 +48,7 @@
         reg_wdata = register_data;
         register_raised = 1;
         register_waited = 0;
+        register_raise_time = $realtime;
       end
       return;
     end
@@ -56,6 +57,7 @@
       reg_req = 1'b0;
     end else if (reg_req && reg_ack === 1'b1) begin
       register_result = reg_rdata;
+      register_sample_time = $realtime;
       register_completed = 1;
       reg_req = 1'b0;
     end else if (reg_req) begin
diff -ruN clean/tb/dgr_tb_tasks.svh work/tb/dgr_tb_tasks.svh
--- clean/tb/dgr_tb_tasks.svh	2026-12-23 12:44:14.970774512 +0000
+++ work/tb/dgr_tb_tasks.svh	2026-12-23 12:47:57.799825443 +0000
@@ -46,6 +46,13 @@
     first_accept_cycle = 0;
     measure_armed = 0;
     accepted_requests = 0;
+    saturation_expected = 0;
+    saturation_unknown = 0;
+    saturating_results = 0;
+    register_raise_time = 0.0;
+    register_sample_time = 0.0;
+    poll_stop = 0;
+    poll_running = 0;
     kernel_either = 0;
     kernel_either_index = 0;
     kernel_either_value = '0;
@@ -326,6 +333,14 @@
     wait_cycles(300);
     if (expected.size() > 0)
       fail($sformatf("%0d results never arrived", expected.size()));
+    // Judge ERROR[1] against the passes that ran since the last core reset
+    if (saturation_unknown) begin
+      note("ERROR[1] not judged at the end of the run: a pass may have used either kernel word");
+    end else begin
+      register_expect(ADDRESS_ERROR, 32'h2, saturation_expected ? 32'h2 : 32'h0, "ERROR[1] at the end of the run");
+      note($sformatf("ERROR[1] judged at the end of the run, %0d results of saturating passes since the last core reset",
+                     saturating_results));
+    end
     note($sformatf("%0d requests, %0d results, %0d gap checks, %0d pass-count checks, %0d order checks",
                    accepted_requests, results_received, gap_checks, two_pass_checks, order_checks));
     if (errors == 0) begin
diff -ruN clean/tb/dgr_tb_tests.svh work/tb/dgr_tb_tests.svh
--- clean/tb/dgr_tb_tests.svh	2026-12-23 12:44:14.970801923 +0000
+++ work/tb/dgr_tb_tests.svh	2026-12-23 13:09:38.710031928 +0000
@@ -294,6 +294,8 @@
         send(cells(8, fraction_of_phase(phases[i])), cells(8, fraction_of_phase(phases[k])), 0, 0, 0, 16);
     send(cells(2, fraction_of_phase(0)), cells(14, fraction_of_phase(0)), 4096, -4096, 0, 16);
     wait_results(40000, "cells of -1.0");
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h2, "ERROR after saturated weights");
     note("extremes: small odd cells for rounding ties");
     values = '{16'h0001, 16'hffff, 16'h0003, 16'hfffd, 16'h0002, 16'hfffe, 16'h00c0, 16'hff40,
                16'h7fff, 16'h8000, 16'h0080, 16'hff80, 16'h0040, 16'h0000};
@@ -926,3 +928,308 @@
     end
     note($sformatf("window: %0d room trials ended after the room returned", judged));
   endtask
+
+  // Phases of the saturation kernel
+  localparam int PHASE_TAP2 = 10;
+  localparam int PHASE_TAP5 = 23;
+  localparam int PHASE_NEAR = 40;
+  localparam int PHASE_FIRST = 77;
+  localparam int PHASE_LAST = 99;
+  localparam int PHASE_ALL = 120;
+
+  // Put one tap into a kernel image
+  function automatic void set_tap(inout logic [63:0] words[256], input int phase_index, input int tap_index,
+                                  input logic [15:0] value);
+    words[2 * phase_index + tap_index / 4][16 * (tap_index % 4) +: 16] = value;
+  endfunction
+
+  // Random kernel with -1.0 only where the test puts it
+  function automatic void saturation_kernel(output logic [63:0] words[256]);
+    logic [15:0] near[8];
+    random_kernel(words);
+    foreach (words[a])
+      for (int t = 0; t < 4; t++)
+        if (words[a][16 * t +: 16] == 16'h8000)
+          words[a][16 * t +: 16] = 16'h8001;
+    set_tap(words, PHASE_TAP2, 2, 16'h8000);
+    set_tap(words, PHASE_TAP5, 5, 16'h8000);
+    set_tap(words, PHASE_FIRST, 0, 16'h8000);
+    set_tap(words, PHASE_LAST, 7, 16'h8000);
+    for (int t = 0; t < 8; t++)
+      set_tap(words, PHASE_ALL, t, 16'h8000);
+    // Neighbours of -1.0 and full scale, each of which stays below 32768 against -1.0
+    near = '{16'h8001, 16'h7fff, 16'hffff, 16'h0001, 16'hc000, 16'h4000, 16'h8001, 16'h7fff};
+    for (int t = 0; t < 8; t++)
+      set_tap(words, PHASE_NEAR, t, near[t]);
+  endfunction
+
+  // A phase without -1.0
+  function automatic int plain_phase();
+    int phase_index;
+    do
+      phase_index = random_range(0, 1, 127);
+    while (phase_index == PHASE_TAP2 || phase_index == PHASE_TAP5 || phase_index == PHASE_FIRST ||
+           phase_index == PHASE_LAST || phase_index == PHASE_ALL);
+    return phase_index;
+  endfunction
+
+  // Channels of one phase pair inside the tile, giving the request's tag
+  function automatic int send_pair(int phase_u, int phase_v, int first, int count);
+    send(cells(random_range(0, 3, 11), phase_u * 32 + random_range(0, 0, 31)),
+         cells(random_range(0, 3, 11), phase_v * 32 + random_range(0, 0, 31)), 0, 0, first, count);
+    return int'(request_pending[$][116:105]);
+  endfunction
+
+  // ERROR after the passes have run and the synchronisers have followed
+  task automatic expect_error(logic [31:0] value, string what);
+    wait_results(20000, what);
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, value, what);
+    if (saturation_expected != value[1] || saturation_unknown)
+      fail($sformatf("%s: the bench expects ERROR[1] = %b, but its own tracking gives %b", what, value[1], saturation_expected));
+  endtask
+
+  task automatic clear_by_core_reset(string what);
+    reset_pins(1, 0, 40.0);
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, what);
+  endtask
+
+  // Back-to-back ERROR reads until told to stop
+  task automatic poll_error();
+    logic [31:0] data;
+    while (!poll_stop) begin
+      register_read(ADDRESS_ERROR, data);
+      poll_raise.push_back(register_raise_time);
+      poll_sample.push_back(register_sample_time);
+      poll_value.push_back(data);
+    end
+    poll_running = 0;
+  endtask
+
+  // Judge one ERROR bit of the polled reads against the time window in which its flag is set
+  function automatic void judge_lag(int index, real earliest, real latest, inout int early_count,
+                                    inout int late_count, inout real lag_low, inout real lag_high);
+    bit seen;
+    seen = 0;
+    foreach (poll_value[i]) begin
+      if (poll_value[i][31:2] !== 30'h0)
+        fail($sformatf("lag: ERROR reads %h, with bits above 1 set", poll_value[i]));
+      // The two synchroniser stages need two cfg_clk edges after the flag is set
+      if (poll_sample[i] <= earliest + CFG_PERIOD) begin
+        if (poll_value[i][index] !== 1'b0)
+          fail($sformatf("lag: ERROR[%0d] read at %0.3f ns, %0.3f ns after its flag could first be set, already reads %b",
+                         index, poll_sample[i], poll_sample[i] - earliest, poll_value[i][index]));
+        if (poll_sample[i] > earliest)
+          early_count++;
+      end
+      // A read begun two and a half cfg_clk cycles after the latest set time sees the flag
+      if (poll_raise[i] >= latest + 2.5 * CFG_PERIOD) begin
+        if (poll_value[i][index] !== 1'b1)
+          fail($sformatf("lag: ERROR[%0d] read from %0.3f ns, %0.3f ns after its flag was set at the latest, reads %b",
+                         index, poll_raise[i], poll_raise[i] - latest, poll_value[i][index]));
+        late_count++;
+      end
+      if (seen && poll_value[i][index] !== 1'b1)
+        fail($sformatf("lag: ERROR[%0d] fell back to %b at %0.3f ns", index, poll_value[i][index], poll_sample[i]));
+      if (!seen && poll_value[i][index] === 1'b1) begin
+        seen = 1;
+        if (poll_sample[i] - latest < lag_low)
+          lag_low = poll_sample[i] - latest;
+        if (poll_sample[i] - latest > lag_high)
+          lag_high = poll_sample[i] - latest;
+      end
+    end
+    if (!seen)
+      fail($sformatf("lag: ERROR[%0d] never read 1", index));
+  endfunction
+
+  // One request that sets both ERROR bits at known times, with ERROR read all along
+  task automatic lag_trial(input int delay, input int phase_index, input int tap_index, inout int early_count[2],
+                           inout int late_count[2], inout real lag_low[2], inout real lag_high[2]);
+    int tag;
+    real issue;
+    clear_by_core_reset("ERROR before a lag trial");
+    poll_raise.delete();
+    poll_sample.delete();
+    poll_value.delete();
+    poll_stop = 0;
+    poll_running = 1;
+    fork
+      poll_error();
+    join_none
+    wait_cycles(delay);
+    // Channel 15 alone, with first + count > 16
+    send(cells(8, phase_index * 32 + 7), cells(8, phase_index * 32 + 25), 0, 0, 15, 2);
+    tag = int'(request_pending[$][116:105]);
+    wait_results(4000, "lag trial");
+    wait_cfg_cycles(12);
+    poll_stop = 1;
+    wait (!poll_running);
+    if (!accept_time_of.exists(tag) || !first_arrival_time_of.exists(tag)) begin
+      fail("lag: the trial's request or result was not seen");
+      return;
+    end
+    // The point generator takes the request after its transfer, and sets ERROR[0] as it expands it
+    judge_lag(0, accept_time_of[tag], accept_time_of[tag] + FLAG_DEPTH * clk_period,
+              early_count[0], late_count[0], lag_low[0], lag_high[0]);
+    // res_valid rises 10 cycles after the issue of tap 63 with the result port empty
+    issue = first_arrival_time_of[tag] - real'(10 + 63 - tap_index) * clk_period;
+    judge_lag(1, issue, issue + FLAG_DEPTH * clk_period, early_count[1], late_count[1], lag_low[1], lag_high[1]);
+  endtask
+
+  // Tap weight saturation, ERROR[1]
+  task automatic test_saturation();
+    logic [63:0] words[256];
+    logic [63:0] word;
+    logic [31:0] status;
+    dgr_reference image;
+    int pairs[9][2];
+    int plain[4];
+    int tag;
+    longint target;
+    int early_count[2];
+    int late_count[2];
+    real lag_low[2];
+    real lag_high[2];
+    ready_mode = READY_HIGH;
+    request_gap_percent = 0;
+    load_gap_percent = 0;
+    gap_beat = -1;
+    register_junk = 1;
+    background_traffic = 0;
+
+    note("saturation: identity and ERROR after both resets");
+    reset_pins(1, 1, 40.0);
+    register_expect(ADDRESS_ID, 32'hffff_ffff, IDENTITY, "ID");
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after reset");
+    register_read(ADDRESS_STATUS, status);
+    lanes = int'(status[11:8]);
+    saturation_kernel(words);
+    kernel_load(words);
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after kernel writes of -1.0");
+    image = new();
+    foreach (image.bank_word[b, a])
+      for (int h = 0; h < 4; h++)
+        image.bank_word[b][a][16 * h +: 16] = random_percent(4, 70) ? (random_percent(4, 50) ? 16'h7fff : 16'h8000)
+                                                                    : 16'(random_word(4));
+    push_tile(image);
+    wait_load_done(20000);
+    calibrate();
+
+    note("saturation: passes with -1.0 in u only or in v only");
+    foreach (plain[i])
+      plain[i] = plain_phase();
+    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 16));
+    void'(send_pair(PHASE_NEAR, PHASE_TAP2, 0, 16));
+    void'(send_pair(PHASE_TAP5, PHASE_NEAR, 0, 16));
+    void'(send_pair(PHASE_NEAR, PHASE_TAP5, 0, 16));
+    void'(send_pair(PHASE_ALL, PHASE_NEAR, 0, 16));
+    void'(send_pair(PHASE_NEAR, PHASE_ALL, 0, 16));
+    void'(send_pair(PHASE_NEAR, PHASE_NEAR, 0, 16));
+    void'(send_pair(PHASE_FIRST, plain[0], 0, 8));
+    void'(send_pair(plain[1], PHASE_LAST, 8, 8));
+    void'(send_pair(PHASE_ALL, plain[2], 4, 12));
+    void'(send_pair(plain[3], PHASE_ALL, 0, 5));
+    void'(send_pair(plain[0], plain[1], 0, 16));
+    expect_error(32'h0, "ERROR after passes that never clip");
+    note("saturation: a range error alone sets ERROR[0] only");
+    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 12, 8));
+    expect_error(32'h1, "ERROR after a range error without clipping");
+    clear_by_core_reset("ERROR after a core reset");
+
+    note("saturation: -1.0 in u and in v, one pair at a time");
+    // Saturating taps 42, 21, 0, 63, 56 and 7, then all 64, taps 16 to 23, and taps 8k + 5
+    pairs = '{'{PHASE_TAP2, PHASE_TAP5}, '{PHASE_TAP5, PHASE_TAP2}, '{PHASE_FIRST, PHASE_FIRST},
+              '{PHASE_LAST, PHASE_LAST}, '{PHASE_FIRST, PHASE_LAST}, '{PHASE_LAST, PHASE_FIRST},
+              '{PHASE_ALL, PHASE_ALL}, '{PHASE_ALL, PHASE_TAP2}, '{PHASE_TAP5, PHASE_ALL}};
+    foreach (pairs[p]) begin
+      if (p > 0)
+        clear_by_core_reset($sformatf("ERROR cleared before pair %0d", p));
+      void'(send_pair(pairs[p][0], pairs[p][1], random_range(0, 0, 8), random_range(0, 1, 8)));
+      expect_error(32'h2, $sformatf("ERROR after pair (%0d, %0d) clipped", pairs[p][0], pairs[p][1]));
+    end
+
+    note("saturation: ERROR[1] kept across passes, tile loads, kernel writes and a register reset");
+    void'(send_pair(PHASE_NEAR, plain[2], 0, 16));
+    void'(send_pair(PHASE_TAP2, plain[3], 0, 16));
+    expect_error(32'h2, "ERROR after further passes");
+    push_tile(random_tile());
+    wait_load_done(20000);
+    void'(send_pair(plain[1], plain[0], 0, 16));
+    expect_error(32'h2, "ERROR after a tile load");
+    word = model.kernel_word[2 * PHASE_TAP5 + 1];
+    word[31:16] = 16'h0001;
+    kernel_write_word(2 * PHASE_TAP5 + 1, word);
+    void'(send_pair(PHASE_TAP2, PHASE_TAP5, 0, 16));
+    expect_error(32'h2, "ERROR after a kernel write that removes a -1.0 tap");
+    void'(send_pair(PHASE_NEAR, PHASE_NEAR, 14, 5));
+    expect_error(32'h3, "ERROR after a range error on top");
+    reset_pins(0, 1, 20.0);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h3, "ERROR in the first cycle after a register reset");
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h3, "ERROR after a register reset");
+
+    note("saturation: a core reset clears ERROR[1], and it stays clear");
+    clear_by_core_reset("ERROR after a core reset");
+    wait_cycles(400);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after an idle time");
+    void'(send_pair(PHASE_TAP2, PHASE_TAP5, 0, 16));
+    void'(send_pair(PHASE_TAP5, PHASE_NEAR, 0, 16));
+    expect_error(32'h0, "ERROR after the pair without its -1.0 tap");
+    note("saturation: a kernel write turns a cached pair into a clipping one");
+    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 4));
+    wait_results(20000, "cached pair");
+    word = model.kernel_word[2 * PHASE_NEAR];
+    word[15:0] = 16'h8000;
+    kernel_write_word(2 * PHASE_NEAR, word);
+    void'(send_pair(PHASE_TAP2, PHASE_NEAR, 0, 4));
+    expect_error(32'h2, "ERROR after the cached pair gained a -1.0 tap");
+    word[15:0] = 16'h8001;
+    kernel_write_word(2 * PHASE_NEAR, word);
+    word = model.kernel_word[2 * PHASE_TAP5 + 1];
+    word[31:16] = 16'h8000;
+    kernel_write_word(2 * PHASE_TAP5 + 1, word);
+    note("saturation: both resets clear ERROR[1]");
+    reset_pins(1, 1, 40.0);
+    wait_cfg_cycles(6);
+    register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, "ERROR after both resets");
+    void'(send_pair(PHASE_TAP5, PHASE_TAP2, 0, 16));
+    expect_error(32'h2, "ERROR after the restored pair clipped");
+
+    note("saturation: core resets around the saturating tap");
+    for (int offset = -9; offset <= 9; offset += 2) begin
+      clear_by_core_reset("ERROR before a reset around tap 63");
+      tag = send_pair(PHASE_LAST, PHASE_LAST, 0, 1);
+      while (!accept_time_of.exists(tag) || request_pending.size() > 0 || req_valid)
+        @(posedge clk);
+      target = cycle + latency_total - 10 + offset;
+      while (cycle < target)
+        @(posedge clk);
+      reset_pins(1, 0, 20.0);
+      wait_cfg_cycles(6);
+      register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, $sformatf("ERROR after a core reset %0d cycles from tap 63", offset));
+      wait_cycles(100);
+      register_expect(ADDRESS_ERROR, 32'hffff_ffff, 32'h0, $sformatf("ERROR later after a core reset %0d cycles from tap 63", offset));
+      accept_time_of.delete(tag);
+    end
+
+    note("saturation: read lag of ERROR[1] against that of ERROR[0]");
+    foreach (early_count[i]) begin
+      early_count[i] = 0;
+      late_count[i] = 0;
+      lag_low[i] = 1.0e9;
+      lag_high[i] = -1.0e9;
+    end
+    // Step the request over the read period, one clk cycle a trial
+    for (int trial = 0; trial < 24; trial++)
+      lag_trial(3 + trial, (trial % 2 == 0) ? PHASE_LAST : PHASE_FIRST, (trial % 2 == 0) ? 63 : 0,
+                early_count, late_count, lag_low, lag_high);
+    for (int i = 0; i < 2; i++) begin
+      note($sformatf("saturation: ERROR[%0d] first read 1 from %0.1f to %0.1f ns after its latest set time, %0d early and %0d late reads judged",
+                     i, lag_low[i], lag_high[i], early_count[i], late_count[i]));
+      if (early_count[i] == 0 || late_count[i] == 0)
+        fail($sformatf("lag: ERROR[%0d] was not judged on both sides of its lag", i));
+    end
+  endtask
