// Register domain edge work

  // Track the register reset pin
  function automatic void register_edge_reset();
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= RESET_GRACE) begin
        cfg_reset_acted = 1;
        cfg_reset_long = 1;
      end
    end else begin
      if (cfg_high_edges == 0 && cfg_low_edges > 0 && cfg_low_edges < RESET_GRACE)
        cfg_reset_long = 0;
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
  endfunction

  // Port rules of the register domain
  function automatic void register_edge_checks();
    bit in_reset;
    if (!cfg_reset_acted)
      return;
    in_reset = (!cfg_rst_n && cfg_low_edges >= RESET_GRACE) || (cfg_rst_n && cfg_reset_long && cfg_high_edges <= 2);
    if ($isunknown(reg_ack))
      fail("reg_ack is unknown after reset");
    if (in_reset && reg_ack === 1'b1)
      fail("reg_ack high while the register domain is in reset");
    if (reg_ack === 1'b1 && previous_ack)
      fail("reg_ack high for two cycles in a row");
    if (reg_ack === 1'b1 && !reg_req && cfg_rst_n && cfg_high_edges > 4)
      fail("reg_ack without reg_req");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'h0 && cfg_rst_n && cfg_high_edges > 2)
      fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
    previous_ack = (reg_ack === 1'b1);
  endfunction

  // Register port host; a register reset aborts the access in progress
  function automatic void register_edge_driver();
    if (!register_busy)
      return;
    if (!register_raised) begin
      if (cfg_rst_n) begin
        reg_req = 1'b1;
        reg_we = register_write_command;
        reg_addr = register_address;
        reg_wdata = register_data;
        register_raised = 1;
        register_waited = 0;
        register_raise_time = $realtime;
      end
      return;
    end
    if (reg_req && !cfg_rst_n) begin
      register_completed = 0;
      reg_req = 1'b0;
    end else if (reg_req && reg_ack === 1'b1) begin
      register_result = reg_rdata;
      register_sample_time = $realtime;
      register_completed = 1;
      reg_req = 1'b0;
    end else if (reg_req) begin
      register_waited++;
      if (register_waited > REGISTER_TIMEOUT) begin
        fail($sformatf("register access to %h (write %b) not acknowledged in %0d cycles",
                       register_address, register_write_command, register_waited));
        register_completed = 0;
        reg_req = 1'b0;
      end
      return;
    end else begin
      register_busy = 0;
      register_done = 1;
      return;
    end
    drive_idle_junk();
  endfunction

  // Drive junk beside a low request, which the block must ignore
  function automatic void drive_idle_junk();
    logic [31:0] junk;
    junk = register_junk ? random_word(6) : 32'h0;
    reg_we = junk[0];
    reg_addr = junk[10:3];
    reg_wdata = register_junk ? random_word(6) : 32'h0;
  endfunction
