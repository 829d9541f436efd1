// Degridder reference model
package dgr_model_pkg;

  // ID register value of this revision
  parameter logic [31:0] IDENTIFIER = 32'h4447_5202;

  // A channel is clipped when a tap weight of its phase pair saturates, which sets ERROR[1].
  typedef struct {
    logic [15:0] tag;
    logic [63:0] value;
    int          channel;
    int          phase_u;
    int          phase_v;
    bit          clipped;
  } expected_t;

  typedef expected_t expected_queue_t[$];
  typedef int int_queue_t[$];

  // Rounding events seen by the model, for coverage of the extremes
  longint weight_ties;
  longint product_ties;
  longint weight_saturations;

  // Round half to even after an arithmetic shift right
  function automatic longint rne(longint x, int shift);
    longint y;
    longint remainder;
    longint half;
    y = x >>> shift;
    remainder = x & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && y[0]))
      y = y + 1;
    return y;
  endfunction

  function automatic longint sat16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic longint sat32(longint x);
    if (x > 64'sd2147483647)
      return 64'sd2147483647;
    if (x < -64'sd2147483648)
      return -64'sd2147483648;
    return x;
  endfunction

  // Channel point in Q16.12
  function automatic logic [27:0] point(logic [23:0] start, logic [23:0] step, int index);
    longint sum;
    sum = longint'($signed(start)) + longint'(index) * longint'($signed(step));
    return sum[27:0];
  endfunction

  function automatic int phase(logic [27:0] position);
    return int'(position[11:5]);
  endfunction

  // Support origin, floor minus three
  function automatic int origin(logic [27:0] position);
    logic signed [15:0] whole;
    whole = position[27:12];
    return int'(whole) - 3;
  endfunction

  function automatic int clamp_origin(int value);
    if (value < -8)
      return -8;
    if (value > 16)
      return 16;
    return value;
  endfunction

  function automatic longint weight(longint tap_u, longint tap_v);
    longint product;
    longint rounded;
    product = tap_u * tap_v;
    if ((product & 64'h7fff) == 64'h4000)
      weight_ties++;
    rounded = rne(product, 15);
    if (rounded != sat16(rounded))
      weight_saturations++;
    return sat16(rounded);
  endfunction

  // Complex cell times weight, rounded to Q2.22
  function automatic longint product(longint sample, longint tap_weight);
    longint full;
    full = sample * tap_weight;
    if ((full & 64'hff) == 64'h80)
      product_ties++;
    return rne(full, 8);
  endfunction

  // Tile image and kernel table
  class dgr_reference;
    logic [63:0] bank_word[8][256];
    logic [63:0] kernel_word[256];

    function new();
      foreach (bank_word[b, a])
        bank_word[b][a] = '0;
      foreach (kernel_word[a])
        kernel_word[a] = '0;
    endfunction

    // Store one load beat
    function void load_beat(int beat, logic [255:0] data);
      int address;
      int half;
      address = beat >> 1;
      half = beat & 1;
      for (int i = 0; i < 4; i++)
        bank_word[4 * half + i][address] = data[64 * i +: 64];
    endfunction

    function logic [255:0] beat_data(int beat);
      logic [255:0] data;
      for (int i = 0; i < 4; i++)
        data[64 * i +: 64] = bank_word[4 * (beat & 1) + i][beat >> 1];
      return data;
    endfunction

    function void set_cell(int channel, int x, int y, logic [31:0] value);
      bank_word[channel % 8][16 * y + x][32 * (channel / 8) +: 32] = value;
    endfunction

    function logic [31:0] cell_at(int channel, int x, int y);
      if (x < 0 || x > 15 || y < 0 || y > 15)
        return '0;
      return bank_word[channel % 8][16 * y + x][32 * (channel / 8) +: 32];
    endfunction

    function longint tap(int phase_index, int tap_index);
      logic [63:0] word;
      word = kernel_word[2 * phase_index + tap_index / 4];
      return longint'($signed(word[16 * (tap_index % 4) +: 16]));
    endfunction

    // Visibility of one channel, {imaginary, real}
    function logic [63:0] visibility(int channel, logic [27:0] u, logic [27:0] v);
      int phase_u;
      int phase_v;
      int origin_x;
      int origin_y;
      longint acc_re;
      longint acc_im;
      longint tap_weight;
      longint part_re;
      longint part_im;
      logic [31:0] value;
      phase_u = phase(u);
      phase_v = phase(v);
      origin_x = clamp_origin(origin(u));
      origin_y = clamp_origin(origin(v));
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          tap_weight = weight(tap(phase_u, j), tap(phase_v, k));
          value = cell_at(channel, origin_x + j, origin_y + k);
          part_re = product(longint'($signed(value[15:0])), tap_weight);
          part_im = product(longint'($signed(value[31:16])), tap_weight);
          if (j == 0 && k == 0) begin
            acc_re = part_re;
            acc_im = part_im;
          end else begin
            acc_re = sat32(acc_re + part_re);
            acc_im = sat32(acc_im + part_im);
          end
        end
      end
      return {acc_im[31:0], acc_re[31:0]};
    endfunction

    // Find a saturated weight of a phase pair
    // The rounding is repeated here rather than taken from weight(), so that the
    // coverage counts stay those of the results.
    function bit clips(int phase_u, int phase_v);
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 8; j++)
          if (rne(tap(phase_u, j) * tap(phase_v, k), 15) > 32767)
            return 1;
      return 0;
    endfunction

    // Expected results of one request word
    function expected_queue_t expand(logic [127:0] request, output bit range_error);
      expected_queue_t results;
      expected_t item;
      int first;
      int count;
      int channel;
      logic [27:0] u;
      logic [27:0] v;
      first = int'(request[99:96]);
      count = int'(request[104:100]);
      range_error = (first + count > 16);
      for (int i = 0; i < count; i++) begin
        channel = first + i;
        if (channel > 15)
          break;
        u = point(request[23:0], request[71:48], i);
        v = point(request[47:24], request[95:72], i);
        item.tag = {request[116:105], 4'(channel)};
        item.value = visibility(channel, u, v);
        item.channel = channel;
        item.phase_u = phase(u);
        item.phase_v = phase(v);
        item.clipped = clips(item.phase_u, item.phase_v);
        results.push_back(item);
      end
      return results;
    endfunction
  endclass

  // Request word
  function automatic logic [127:0] request_word(logic [23:0] u0, logic [23:0] v0, logic [23:0] du,
                                                 logic [23:0] dv, int first, int count, int tag);
    logic [127:0] word;
    word = '0;
    word[23:0] = u0;
    word[47:24] = v0;
    word[71:48] = du;
    word[95:72] = dv;
    word[99:96] = 4'(first);
    word[104:100] = 5'(count);
    word[116:105] = 12'(tag);
    return word;
  endfunction

  // Pass sizes of one 16-channel request sharing one phase pair
  function automatic int_queue_t pass_sizes(int lanes);
    int_queue_t sizes;
    bit taken[16];
    bit bank_used[8];
    int remaining;
    int size;
    foreach (taken[c])
      taken[c] = 0;
    remaining = 16;
    while (remaining > 0) begin
      foreach (bank_used[b])
        bank_used[b] = 0;
      size = 0;
      for (int c = 0; c < 16; c++) begin
        if (!taken[c] && !bank_used[c % 8] && size < lanes) begin
          taken[c] = 1;
          bank_used[c % 8] = 1;
          size++;
        end
      end
      sizes.push_back(size);
      remaining -= size;
    end
    return sizes;
  endfunction

endpackage
