// Request queue
module dgr_request_queue (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic [116:0] request_data,
  output logic         request_ready,
  input  logic         block,
  input  logic         pop,
  output logic         head_valid,
  output logic [116:0] head_data,
  output logic         idle
);

  localparam int DEPTH = 4;

  logic         ready_q;
  logic         ready_shown_q;
  logic         push;
  logic [2:0]   count_q;
  logic [2:0]   count_next;
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [116:0] entry [DEPTH];

  // take the beat that met ready at the pins
  assign push = request_valid & ready_shown_q;
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  // leave room for the beat in flight
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      ready_shown_q <= 1'b0;
      count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      ready_q <= ~block & (count_next + {2'b00, ready_q} < 3'(DEPTH));
      ready_shown_q <= ready_q;
      count_q <= count_next;
      write_pointer_q <= write_pointer_q + {1'b0, push};
      read_pointer_q <= read_pointer_q + {1'b0, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [116:0] data_q;

    dgr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer_q == 2'(i))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= request_data;
    end

    assign entry[i] = data_q;
  end

  assign request_ready = ready_q;
  assign head_valid = count_q != 3'd0;
  assign head_data = entry[read_pointer_q];
  // A ready beat while blocked can still transfer, so it counts as work.
  assign idle = (count_q == 3'd0) & ~push & ~(ready_q & block);

endmodule
