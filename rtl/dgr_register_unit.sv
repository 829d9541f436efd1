// Register unit
module dgr_register_unit #(
  parameter int LANES = 8
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        core_reset_cfg,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        status_idle,
  input  logic        status_loading,
  input  logic        status_tile_loaded,
  input  logic        status_error,
  input  logic        status_clipped,
  output logic        kernel_request,
  output logic        kernel_write,
  output logic [7:0]  kernel_address,
  output logic [63:0] kernel_write_data,
  input  logic        kernel_acknowledge_sync,
  input  logic [63:0] kernel_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4447_5202;

  typedef enum logic [1:0] {
    IDLE,
    KERNEL,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        start;
  logic        kernel_access;
  logic        simple_access;
  logic        raise;
  logic        complete;
  logic        respond;
  logic [31:0] read_value;
  logic        kernel_request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [7:0]  kaddr_q;
  logic [31:0] low_stage_q;
  logic [31:0] high_stage_q;
  logic        write_kaddr;
  logic        step_kaddr;
  logic        write_low;
  logic        capture_high;
  logic        kaddr_clk;
  logic        low_clk;
  logic        high_clk;
  logic        kernel_clk;
  logic        rdata_clk;

  // decode a new access
  assign start = (state_q == IDLE) & request;
  assign kernel_access = (address == 8'h04 && !write) || (address == 8'h05 && write);
  assign simple_access = start & ~kernel_access;

  // four-phase kernel handshake
  assign complete = (state_q == KERNEL) & kernel_request_q & kernel_acknowledge_sync;
  assign raise = (state_q == KERNEL) & ~kernel_request_q & ~kernel_acknowledge_sync & ~core_reset_cfg;
  assign respond = simple_access | complete;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state_q <= IDLE;
      kernel_request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= kernel_access ? KERNEL : RELEASE;
          end
        end
        KERNEL: begin
          if (complete) begin
            state_q <= RELEASE;
          end
        end
        default: begin
          if (!request) begin
            state_q <= IDLE;
          end
        end
      endcase
      if (complete || core_reset_cfg) begin
        kernel_request_q <= 1'b0;
      end else if (raise) begin
        kernel_request_q <= 1'b1;
      end
      ack_q <= respond;
    end
  end

  dgr_clock_gate u_kernel_gate (
    .clk         (cfg_clk),
    .enable      (raise | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  // hold the access stable until the acknowledge falls
  always_ff @(posedge kernel_clk) begin
    kernel_write <= write;
    kernel_address <= kaddr_q;
    kernel_write_data <= {write_data, low_stage_q};
  end

  assign kernel_request = kernel_request_q;

  // address with auto-increment
  assign write_kaddr = simple_access & write & (address == 8'h03);
  assign step_kaddr = (simple_access & ~write & (address == 8'h05)) | (complete & kernel_write);

  dgr_clock_gate u_kaddr_gate (
    .clk         (cfg_clk),
    .enable      (write_kaddr | step_kaddr | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (kaddr_clk)
  );

  always_ff @(posedge kaddr_clk) begin
    if (cfg_reset) begin
      kaddr_q <= '0;
    end else if (write_kaddr) begin
      kaddr_q <= write_data[7:0];
    end else begin
      kaddr_q <= kaddr_q + 1'b1;
    end
  end

  // staging halves
  assign write_low = simple_access & write & (address == 8'h04);
  assign capture_high = complete & ~kernel_write;

  dgr_clock_gate u_low_gate (
    .clk         (cfg_clk),
    .enable      (write_low | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (cfg_reset) begin
      low_stage_q <= '0;
    end else begin
      low_stage_q <= write_data;
    end
  end

  dgr_clock_gate u_high_gate (
    .clk         (cfg_clk),
    .enable      (capture_high | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (cfg_reset) begin
      high_stage_q <= '0;
    end else begin
      high_stage_q <= kernel_read_data[63:32];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (complete) begin
      read_value = kernel_write ? 32'd0 : kernel_read_data[31:0];
    end else if (!write) begin
      case (address)
        8'h00: read_value = IDENTIFIER;
        8'h01: read_value = {20'd0, 4'(LANES), 4'd0, core_reset_cfg, status_tile_loaded, status_loading, status_idle};
        8'h02: read_value = {30'd0, status_clipped, status_error};
        8'h03: read_value = {24'd0, kaddr_q};
        8'h05: read_value = high_stage_q;
        default: read_value = '0;
      endcase
    end
  end

  dgr_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (respond | ack_q | cfg_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= respond ? read_value : 32'd0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

`ifndef SYNTHESIS
  // Check that the kernel request is withdrawn while the core is in reset
  // The ports cannot show it, because the access that is issued again writes the same word.
  kernel_withdrawal : assert property (@(posedge cfg_clk) core_reset_cfg |=> !kernel_request_q);
`endif

endmodule
