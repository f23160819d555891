// -----------------------------------------------------------------------------
// cbc_rsp_collect.sv
// Port response queue with output register
// -----------------------------------------------------------------------------
module cbc_rsp_collect #(
  parameter int DEPTH  = 13,
  parameter int INPUTS = 4,
  parameter int WIDTH  = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Responses collected this cycle, any number
  input  logic [INPUTS-1:0]             in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]  in_data,

  // Port output register
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RANK_BITS  = $clog2(INPUTS + 1);
  localparam int SUM_BITS   = $clog2(DEPTH + INPUTS);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;

  logic                  out_free;
  logic                  fifo_empty;
  logic                  pop;
  logic                  bypass;
  logic [INPUTS-1:0]     first_valid;
  logic [INPUTS-1:0]     write_mask;
  logic [PTR_BITS-1:0]   position [INPUTS];
  logic [RANK_BITS-1:0]  write_count;
  logic [WIDTH-1:0]      first_data;
  logic [WIDTH-1:0]      head_data;

  // ---------------------------------------------------------------------------
  // Flow decisions
  // ---------------------------------------------------------------------------
  assign out_free   = !out_valid || out_ready;
  assign fifo_empty = (count == '0);
  assign pop        = out_free && !fifo_empty;
  assign bypass     = out_free && fifo_empty;

  // Lowest valid input, taken by the output register when the queue is empty
  assign first_valid = in_valid & (~in_valid + 1'b1);
  assign write_mask  = bypass ? (in_valid & ~first_valid) : in_valid;

  always_comb begin
    first_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      first_data |= first_valid[i] ? in_data[i] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write positions, in input order
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [RANK_BITS-1:0] running;
    logic [SUM_BITS-1:0]  sum;
    running = '0;
    for (int i = 0; i < INPUTS; i++) begin
      sum     = SUM_BITS'(write_ptr) + SUM_BITS'(running);
      if (sum >= SUM_BITS'(DEPTH)) begin
        sum = sum - SUM_BITS'(DEPTH);
      end
      position[i] = PTR_BITS'(sum);
      running     = running + RANK_BITS'(write_mask[i]);
    end
    write_count = running;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [INPUTS-1:0] hit;
    logic [WIDTH-1:0]  data;

    always_comb begin
      data = '0;
      for (int i = 0; i < INPUTS; i++) begin
        hit[i] = write_mask[i] && (position[i] == PTR_BITS'(entry));
        data  |= hit[i] ? in_data[i] : '0;
      end
    end

    logic             entry_clk;
    logic [WIDTH-1:0] value;

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit != '0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= data;
    end

    assign storage[entry] = value;
  end

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_ptr == PTR_BITS'(entry)) begin
        head_data = storage[entry];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    logic [SUM_BITS-1:0] next_write;
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      next_write = SUM_BITS'(write_ptr) + SUM_BITS'(write_count);
      if (next_write >= SUM_BITS'(DEPTH)) begin
        next_write = next_write - SUM_BITS'(DEPTH);
      end
      write_ptr <= PTR_BITS'(next_write);
      count     <= count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !fifo_empty || (in_valid != '0);
    end
  end

  logic out_clk;

  cbc_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (pop || (bypass && in_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= pop ? head_data : first_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Credits at the port bound the responses in flight, so the queue never
  // overflows.
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    (32'(count) + 32'(write_count) - 32'(pop)) <= DEPTH);

endmodule
