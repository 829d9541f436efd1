// Kernel memory and kernel registers
module dgr_kernel_unit (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             cfg_reset_core,
  input  logic             scan_en,
  input  logic             group_valid,
  input  logic [6:0]       group_phase_u,
  input  logic [6:0]       group_phase_v,
  output logic             kernel_ready,
  input  logic             pass_start,
  output logic [3:0][63:0] kernel,
  input  logic             kernel_request_sync,
  input  logic             kernel_write,
  input  logic [7:0]       kernel_address,
  input  logic [63:0]      kernel_write_data,
  output logic             kernel_acknowledge,
  output logic [63:0]      kernel_read_data
);

  logic        access_reset;
  logic [63:0] memory_read_data;

  assign access_reset = core_reset | cfg_reset_core;

  // Sequencer state
  logic       fetch_active;
  logic [1:0] fetch_index;
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;
  logic       read_fetch;
  logic [1:0] read_index;
  logic       read_access;
  logic       write_access;
  logic       capture_fetch;
  logic [1:0] capture_index;
  logic       capture_access;
  logic       refresh;
  logic       refresh_read;
  logic       refresh_capture;
  logic [3:0] refresh_hit;

  // Shadow register state
  logic       shadow_valid;
  logic [6:0] shadow_phase_u;
  logic [6:0] shadow_phase_v;
  logic       shadow_match;

  assign shadow_match = shadow_valid & (shadow_phase_u == group_phase_u) & (shadow_phase_v == group_phase_v);
  assign kernel_ready = group_valid & shadow_match;

  // Shadow words that hold the access address
  // Words 0 and 1 hold addresses {u, 0} and {u, 1}, words 2 and 3 hold {v, 0} and {v, 1}.
  logic [3:0] access_hit;

  assign access_hit[0] = kernel_address == {shadow_phase_u, 1'b0};
  assign access_hit[1] = kernel_address == {shadow_phase_u, 1'b1};
  assign access_hit[2] = kernel_address == {shadow_phase_v, 1'b0};
  assign access_hit[3] = kernel_address == {shadow_phase_v, 1'b1};

  // Arbitrate between fetches and register-port accesses
  // An access waits until every read of a fetch has landed, so that a write never falls inside a fetch.
  // A write to a word that the shadow holds is followed by a refresh, a read of the same address in
  // the next cycle whose word goes into those shadow words, so the shadow stays valid across a write.
  // A fetch that is wanted in the refresh cycle takes that cycle instead: it replaces the whole shadow
  // with words read after the write, so the refresh is dropped and the write ends as a plain write.
  // An access thus delays a fetch by one cycle at most.
  logic fetch_busy;
  logic quiet;
  logic access_pending;
  logic start_access;
  logic start_refresh;
  logic start_fetch;
  logic refresh_dropped;
  logic issue_fetch;
  logic issue;

  assign fetch_busy = fetch_active | read_fetch | capture_fetch;
  assign quiet = ~fetch_active & ~memory_enable & ~capture_fetch & ~capture_access & ~refresh_capture;
  assign access_pending = kernel_request_sync & ~kernel_acknowledge & ~access_reset;
  assign start_access = access_pending & quiet;
  assign start_refresh = start_access & kernel_write & (|access_hit);
  assign start_fetch = group_valid & ~shadow_match & ~fetch_busy & ~start_access;
  assign refresh_dropped = refresh & start_fetch;
  assign issue_fetch = start_fetch | fetch_active;
  assign issue = issue_fetch | start_access | refresh;

  // Choose the next memory address
  logic [7:0] next_address;

  always_comb begin
    if (start_fetch) begin
      next_address = {group_phase_u, 1'b0};
    end else if (fetch_active) begin
      next_address = {fetch_index[1] ? shadow_phase_v : shadow_phase_u, fetch_index[0]};
    end else begin
      next_address = kernel_address;
    end
  end

  // Sequence the fetch reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_active <= 1'b0;
      fetch_index <= 2'd0;
    end else if (start_fetch) begin
      fetch_active <= 1'b1;
      fetch_index <= 2'd1;
    end else if (fetch_active) begin
      fetch_active <= fetch_index != 2'd3;
      fetch_index <= fetch_index + 2'd1;
    end
  end

  // Track each memory cycle to its read data
  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_fetch <= 1'b0;
      read_index <= 2'd0;
      capture_fetch <= 1'b0;
      capture_index <= 2'd0;
    end else begin
      memory_enable <= issue;
      memory_write <= start_access & kernel_write;
      read_fetch <= issue_fetch;
      read_index <= start_fetch ? 2'd0 : fetch_index;
      capture_fetch <= read_fetch;
      capture_index <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    if (access_reset) begin
      read_access <= 1'b0;
      write_access <= 1'b0;
      capture_access <= 1'b0;
    end else begin
      read_access <= start_access & ~kernel_write;
      write_access <= start_access & kernel_write & ~start_refresh;
      capture_access <= read_access;
    end
  end

  // Track a refresh to its shadow words
  // Like the write before it, a refresh runs to its end through a register reset, so the shadow
  // never falls behind the memory. A refreshing write is acknowledged once the shadow holds its word,
  // and a write whose refresh was dropped for a fetch as a plain write is.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh <= 1'b0;
      refresh_read <= 1'b0;
      refresh_capture <= 1'b0;
    end else begin
      refresh <= start_refresh;
      refresh_read <= refresh & ~start_fetch;
      refresh_capture <= refresh_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_refresh) begin
      refresh_hit <= access_hit;
    end
  end

  // Memory address register
  logic address_clk;

  dgr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue | core_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    memory_address <= next_address;
  end

  // Kernel memory
  dgr_sram_256x64 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   (kernel_write_data),
    .rdata   (memory_read_data)
  );

  // Shadow phase pair
  logic phase_clk;

  dgr_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (start_fetch | core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (core_reset) begin
      shadow_phase_u <= 7'd0;
      shadow_phase_v <= 7'd0;
    end else begin
      shadow_phase_u <= group_phase_u;
      shadow_phase_v <= group_phase_v;
    end
  end

  // Clear the shadow on a new fetch and set it with the last word
  always_ff @(posedge clk) begin
    if (core_reset) begin
      shadow_valid <= 1'b0;
    end else if (start_fetch) begin
      shadow_valid <= 1'b0;
    end else if (capture_fetch & (capture_index == 2'd3)) begin
      shadow_valid <= 1'b1;
    end
  end

  // Shadow and active kernel words
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        shadow_clk;
    logic        active_clk;
    logic [63:0] shadow_word;
    logic [63:0] active_word;

    dgr_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((capture_fetch & (capture_index == word)) | (refresh_capture & refresh_hit[word]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_word <= memory_read_data;
    end

    dgr_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (pass_start | core_reset),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_word <= shadow_word;
    end

    assign kernel[word] = active_word;
  end

  // Acknowledge to the register unit
  always_ff @(posedge clk) begin
    if (access_reset) begin
      kernel_acknowledge <= 1'b0;
    end else if (~kernel_request_sync) begin
      kernel_acknowledge <= 1'b0;
    end else if (write_access | refresh_dropped | capture_access | refresh_capture) begin
      kernel_acknowledge <= 1'b1;
    end
  end

  // Read data for the register unit
  // This register keeps its value through a core reset, so its gate enable leaves the reset out.
  logic read_data_clk;

  dgr_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (capture_access),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    kernel_read_data <= memory_read_data;
  end

endmodule
