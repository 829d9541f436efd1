// Core domain edge work

  // Track the core reset pin
  function automatic void core_edge_reset();
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      last_core_reset = cycle;
      if (core_low_edges >= RESET_GRACE) begin
        core_reset_acted = 1;
        core_reset_long = 1;
      end
    end else begin
      if (core_high_edges == 0 && core_low_edges > 0) begin
        if (core_low_edges < RESET_GRACE)
          core_reset_long = 0;
        flush_after_reset();
      end
      core_high_edges++;
      core_low_edges = 0;
    end
  endfunction

  // Drop everything the core reset discarded
  function automatic void flush_after_reset();
    foreach (requests[tag])
      tag_in_use[tag] = 0;
    requests.delete();
    expected.delete();
    pair_users.delete();
    beat_pending.delete();
    beat_index = 0;
    load_active = 0;
    beat_taken = 0;
    ld_valid = 1'b0;
    held_valid = 0;
    burst_start = -1;
    saturation_expected = 0;
    saturation_unknown = 0;
    saturating_results = 0;
  endfunction

  // Port rules of the core domain
  function automatic void core_edge_checks();
    bit in_reset;
    if (!core_reset_acted)
      return;
    in_reset = (!rst_n && core_low_edges >= RESET_GRACE) || (rst_n && core_reset_long && core_high_edges <= 2);
    if ($isunknown({req_ready, ld_ready, res_valid}))
      fail($sformatf("unknown control output after reset: req_ready %b ld_ready %b res_valid %b", req_ready, ld_ready, res_valid));
    if (in_reset && (req_ready === 1'b1 || ld_ready === 1'b1 || res_valid === 1'b1))
      fail($sformatf("port open during core reset: req_ready %b ld_ready %b res_valid %b", req_ready, ld_ready, res_valid));
    if (held_valid && rst_n && core_high_edges > 0) begin
      if (res_valid !== 1'b1 || res_data !== held_data)
        fail($sformatf("result changed while res_ready was low: had %h, now valid %b data %h", held_data, res_valid, res_data));
    end
    if (load_active && cycle >= load_start_cycle + 2 && req_ready === 1'b1)
      fail($sformatf("req_ready high during a load (load offered at cycle %0d)", load_start_cycle));
    if (res_ready === 1'b0)
      last_ready_low = cycle;
    if (ld_valid || load_active)
      last_load_activity = cycle;
  endfunction

  // Result port; a transfer booked here happens at the next rising edge
  function automatic void core_edge_results();
    if (!core_reset_acted)
      return;
    if (res_valid === 1'b1 && res_ready === 1'b1)
      take_result(res_data);
    held_valid = (res_valid === 1'b1 && res_ready === 1'b0 && rst_n);
    held_data = res_data;
    judge_gap_deadline();
  endfunction

  // Request port
  function automatic void core_edge_requests();
    if (request_taken) begin
      request_taken = 0;
      req_valid = 1'b0;
      request_gap = random_percent(1, request_gap_percent) ? random_range(1, 1, 6) : 0;
    end
    if (!rst_n) begin
      req_valid = 1'b0;
    end else if (!req_valid && request_pending.size() > 0) begin
      if (request_gap > 0) begin
        request_gap--;
      end else begin
        req_valid = 1'b1;
        req_data = request_pending[0];
      end
    end
    if (req_valid && req_ready === 1'b1) begin
      accept_request(req_data);
      void'(request_pending.pop_front());
      request_taken = 1;
    end
  endfunction

  // Load port
  function automatic void core_edge_loads();
    // A ready edge after a possible 512th beat could take a 513th
    if (rst_n && core_reset_acted && core_high_edges > 2 && last_load_ready && last_beat_count == 511 && ld_ready === 1'b1)
      fail("ld_ready high at the edge after a possible 512th beat of a tile");
    last_load_ready = (ld_ready === 1'b1);
    last_beat_count = beat_index;
    if (beat_taken) begin
      beat_taken = 0;
      ld_valid = 1'b0;
      load_gap = random_percent(3, load_gap_percent) ? random_range(3, 1, 4) : 0;
      if (beat_index == gap_beat)
        load_gap = gap_length;
    end
    if (!rst_n) begin
      ld_valid = 1'b0;
    end else if (!ld_valid && beat_pending.size() > 0) begin
      if (load_gap > 0) begin
        load_gap--;
      end else begin
        ld_valid = 1'b1;
        ld_data = beat_pending[0];
      end
    end
    if (ld_valid && !load_active) begin
      load_active = 1;
      load_start_cycle = cycle;
    end
    if (ld_valid && ld_ready === 1'b1) begin
      model.load_beat(beat_index, ld_data);
      beat_index = (beat_index + 1) % 512;
      if (beat_index == 0) begin
        load_active = 0;
        tiles_loaded++;
      end
      void'(beat_pending.pop_front());
      beat_taken = 1;
    end
  endfunction

  // Result ready for the next rising edge
  function automatic void core_edge_ready();
    if (!core_reset_acted)
      res_ready = 1'b0;
    else if (ready_mode == READY_HIGH)
      res_ready = 1'b1;
    else if (ready_mode == READY_LOW)
      res_ready = 1'b0;
    else
      res_ready = random_percent(2, ready_percent);
  endfunction

  // Expand an accepted request into the scoreboard
  function automatic void accept_request(logic [127:0] word);
    expected_queue_t items;
    expected_queue_t others;
    bit range_error;
    bit other_error;
    request_record record;
    logic [63:0] saved;
    bit saturates[$];
    bit other_saturates[$];
    int key;
    int pair;
    bit seen[int];
    accepted_requests++;
    if (measure_armed) begin
      first_accept_cycle = cycle;
      measure_armed = 0;
    end
    items = model.expand(word, range_error);
    foreach (items[i])
      saturates.push_back(pair_saturates(items[i].phase_u, items[i].phase_v));
    other_saturates = saturates;
    if (kernel_either) begin
      saved = model.kernel_word[kernel_either_index];
      model.kernel_word[kernel_either_index] = kernel_either_value;
      others = model.expand(word, other_error);
      foreach (items[i])
        other_saturates[i] = pair_saturates(items[i].phase_u, items[i].phase_v);
      model.kernel_word[kernel_either_index] = saved;
    end
    if (range_error || word[104:100] == 0)
      last_malformed = cycle;
    record = new();
    record.word = word;
    record.tag = word[116:105];
    record.accept_cycle = cycle;
    // The transfer happens at the rising edge after this falling edge
    accept_time_of[int'(record.tag)] = $realtime + clk_period / 2.0;
    record.first_arrival = -1;
    record.expected_count = items.size();
    record.received = 0;
    record.one_pair = 1;
    record.shared = 0;
    record.idle_at_accept = (expected.size() == 0 && requests.size() == 0);
    if (requests.exists(record.tag))
      fail($sformatf("bench reused tag %h while in flight", record.tag));
    foreach (items[i]) begin
      pair = 128 * items[i].phase_u + items[i].phase_v;
      if (pair != 128 * items[0].phase_u + items[0].phase_v)
        record.one_pair = 0;
      if (!seen.exists(pair)) begin
        seen[pair] = 1;
        record.pairs.push_back(pair);
      end
      key = int'(items[i].tag);
      expected[key].value = items[i].value;
      expected[key].other = kernel_either ? others[i].value : items[i].value;
      expected[key].either = kernel_either;
      expected[key].saturates = saturates[i];
      expected[key].other_saturates = other_saturates[i];
      if (delivered.exists(key))
        delivered.delete(key);
    end
    foreach (record.pairs[p]) begin
      pair = record.pairs[p];
      if (pair_users.exists(pair) && pair_users[pair] > 0) begin
        record.shared = 1;
        foreach (requests[t])
          mark_shared(requests[t], pair);
        pair_users[pair]++;
      end else begin
        pair_users[pair] = 1;
      end
    end
    if (items.size() == 0) begin
      foreach (record.pairs[p])
        pair_users[record.pairs[p]]--;
      tag_in_use[record.tag] = 0;
    end else begin
      requests[record.tag] = record;
    end
  endfunction

  // Let requests in flight see either kernel word
  function automatic void allow_kernel_change(int index, logic [63:0] value);
    expected_queue_t others;
    logic [63:0] saved;
    bit range_error;
    int key;
    saved = model.kernel_word[index];
    model.kernel_word[index] = value;
    foreach (requests[t]) begin
      others = model.expand(requests[t].word, range_error);
      foreach (others[i]) begin
        key = int'(others[i].tag);
        if (expected.exists(key) && !expected[key].either) begin
          expected[key].other = others[i].value;
          expected[key].either = 1;
          expected[key].other_saturates = pair_saturates(others[i].phase_u, others[i].phase_v);
        end
      end
    end
    model.kernel_word[index] = saved;
  endfunction

  // Tap weight saturation of a phase pair under the model's kernel
  function automatic bit pair_saturates(int phase_u, int phase_v);
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 8; j++)
        if (model.tap(phase_u, j) == -32768 && model.tap(phase_v, k) == -32768)
          return 1;
    return 0;
  endfunction

  // A result shows that its pass ran; with either kernel word possible, its data tells which
  function automatic void note_saturation(slot_t slot, logic [63:0] data);
    bit ran_saturated;
    bit known;
    known = 1;
    if (!slot.either || slot.saturates == slot.other_saturates)
      ran_saturated = slot.saturates;
    else if (slot.value === slot.other)
      known = 0;
    else
      ran_saturated = (data === slot.value) ? slot.saturates : slot.other_saturates;
    if (!known) begin
      saturation_unknown = 1;
    end else if (ran_saturated) begin
      saturation_expected = 1;
      saturating_results++;
    end
  endfunction

  function automatic void mark_shared(request_record other, int pair);
    foreach (other.pairs[q])
      if (other.pairs[q] == pair)
        other.shared = 1;
  endfunction

  // Match one result by tag
  function automatic void take_result(logic [79:0] data);
    int key;
    logic [11:0] tag;
    slot_t slot;
    request_record record;
    key = int'(data[79:64]);
    tag = data[79:68];
    if ($isunknown(data)) begin
      fail($sformatf("result with unknown bits %h", data));
      return;
    end
    if (!expected.exists(key)) begin
      if (delivered.exists(key))
        fail($sformatf("result tag %h channel %0d delivered twice", tag, data[67:64]));
      else
        fail($sformatf("result with unexpected tag %h channel %0d (data %h)", tag, data[67:64], data[63:0]));
      return;
    end
    slot = expected[key];
    if (data[63:0] !== slot.value && !(slot.either && data[63:0] === slot.other))
      fail($sformatf("result tag %h channel %0d: expected re %h im %h%s, seen re %h im %h",
                     tag, data[67:64], slot.value[31:0], slot.value[63:32],
                     slot.either ? $sformatf(" (or re %h im %h)", slot.other[31:0], slot.other[63:32]) : "",
                     data[31:0], data[63:32]));
    judge_gap_start();
    note_saturation(slot, data[63:0]);
    arrival_of[key] = cycle;
    position_of[key] = results_received;
    expected.delete(key);
    delivered[key] = 1;
    results_received++;
    last_result_cycle = cycle;
    if (requests.exists(int'(tag))) begin
      record = requests[int'(tag)];
      if (record.first_arrival < 0) begin
        record.first_arrival = cycle;
        // With res_ready high, res_valid rose at the rising edge before this falling edge
        first_arrival_time_of[int'(tag)] = $realtime - clk_period / 2.0;
      end
      record.received++;
      record.order.push_back(int'(data[67:64]));
      record.arrival.push_back(cycle);
      if (record.received == record.expected_count)
        complete_request(tag);
    end
  endfunction

  // Order and pass checks on a finished request
  function automatic void complete_request(logic [11:0] tag);
    request_record record;
    int_queue_t sizes;
    int_queue_t bursts;
    int run;
    bit order_good;
    bit quiet;
    record = requests[int'(tag)];
    quiet = record.one_pair && !record.shared && last_ready_low < record.accept_cycle &&
            last_core_reset < record.accept_cycle && last_load_activity < record.accept_cycle &&
            last_kernel_access < record.accept_cycle;
    if (quiet) begin
      order_good = 1;
      for (int i = 1; i < record.order.size(); i++)
        if (record.order[i] <= record.order[i - 1])
          order_good = 0;
      order_checks++;
      if (!order_good)
        fail($sformatf("request %h with one phase pair: channels out of order", tag));
    end
    if (quiet && record.expected_count == 16 && lanes > 0 && latency_total > 0 &&
        (record.idle_at_accept || record.accept_cycle <= record.first_arrival - latency_total - 35)) begin
      sizes = pass_sizes(lanes);
      run = 1;
      for (int i = 1; i < record.arrival.size(); i++) begin
        if (record.arrival[i] - record.arrival[i - 1] > BURST_SPLIT) begin
          bursts.push_back(run);
          run = 0;
        end
        run++;
      end
      bursts.push_back(run);
      two_pass_checks++;
      if (!same_sizes(bursts, sizes))
        fail($sformatf("request %h: 16 channels of one phase pair came in bursts %s, expected %s",
                       tag, size_text(bursts), size_text(sizes)));
    end
    last_latency = record.first_arrival - record.accept_cycle;
    first_arrival_of[int'(tag)] = record.first_arrival;
    accept_cycle_of[int'(tag)] = record.accept_cycle;
    foreach (record.pairs[p])
      pair_users[record.pairs[p]]--;
    tag_in_use[tag] = 0;
    requests.delete(int'(tag));
  endfunction

  function automatic bit same_sizes(int_queue_t left, int_queue_t right);
    if (left.size() != right.size())
      return 0;
    foreach (left[i])
      if (left[i] != right[i])
        return 0;
    return 1;
  endfunction

  function automatic string size_text(int_queue_t sizes);
    string text;
    text = "";
    foreach (sizes[i])
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", sizes[i])};
    return text;
  endfunction

  // Gap rule seen at the result port
  function automatic bit gap_quiet(longint start);
    return latency_total > 0 && last_ready_low < start - 100 && last_load_activity < start - 150 &&
           last_core_reset < start - 150 && last_kernel_access < start - 100 && last_malformed < start - 100;
  endfunction

  function automatic void judge_gap(longint start, longint now);
    longint limit;
    limit = start + 63 - latency_total - ENTRY_LATENCY;
    foreach (requests[t]) begin
      if (requests[t].accept_cycle <= limit && requests[t].received < requests[t].expected_count) begin
        fail($sformatf("gap rule: pass with first result at cycle %0d, next pass not started by cycle %0d, while request %h (accepted at cycle %0d) was pending",
                       start, now, requests[t].tag, requests[t].accept_cycle));
        return;
      end
    end
    gap_checks++;
  endfunction

  function automatic void judge_gap_start();
    if (last_result_cycle >= 0 && cycle - last_result_cycle <= BURST_SPLIT)
      return;
    if (burst_start >= 0 && !burst_judged && gap_quiet(burst_start)) begin
      if (cycle - burst_start > GAP_LIMIT)
        judge_gap(burst_start, cycle);
      else
        gap_checks++;
    end
    burst_start = cycle;
    burst_judged = 0;
  endfunction

  function automatic void judge_gap_deadline();
    if (burst_start >= 0 && !burst_judged && cycle == burst_start + GAP_LIMIT + 1) begin
      burst_judged = 1;
      if (gap_quiet(burst_start))
        judge_gap(burst_start, cycle);
    end
  endfunction
