// -----------------------------------------------------------------------------
// cbc_req_queue.sv
// Slice request queue with output register
// -----------------------------------------------------------------------------
module cbc_req_queue
  import cbc_pkg::*;
#(
  parameter int DEPTH = 7
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Arrivals, port 0 first
  input  logic [1:0]                  in_valid,
  input  slice_req_t [1:0]            in_data,

  // Output register, drives the slice
  output logic                        out_valid,
  input  logic                        out_ready,
  output slice_req_t                  out_data,

  // Requests held, output register included
  output logic [$clog2(DEPTH+2)-1:0]  used
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  slice_req_t            storage [DEPTH];
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr_next;
  logic [PTR_BITS-1:0]   write_ptr_next;
  logic [PTR_BITS-1:0]   write_ptr_second;
  logic [COUNT_BITS-1:0] count;

  logic       out_free;
  logic       fifo_empty;
  logic       pop;
  logic       bypass;
  logic       write_first;
  logic       write_second;
  slice_req_t first_data;
  slice_req_t head_data;

  // ---------------------------------------------------------------------------
  // Flow decisions
  // ---------------------------------------------------------------------------
  assign out_free   = !out_valid || out_ready;
  assign fifo_empty = (count == '0);
  assign pop        = out_free && !fifo_empty;

  // An empty queue hands the earliest arrival straight to the output register
  assign bypass       = out_free && fifo_empty && (in_valid != 2'b00);
  assign write_first  = bypass ? (in_valid == 2'b11) : (in_valid != 2'b00);
  assign write_second = !bypass && (in_valid == 2'b11);
  assign first_data   = (bypass || !in_valid[0]) ? in_data[1] : in_data[0];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  assign read_ptr_next    = (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign write_ptr_next   = (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign write_ptr_second = (write_ptr_next == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_next + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr_next;
      end
      if (write_second) begin
        write_ptr <= write_ptr_second;
      end else if (write_first) begin
        write_ptr <= write_ptr_next;
      end
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       take_first;
    logic       take_second;
    logic       entry_clk;
    slice_req_t value;

    assign take_first  = write_first && (write_ptr == PTR_BITS'(entry));
    assign take_second = write_second && (write_ptr_next == PTR_BITS'(entry));

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take_first || take_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= take_first ? first_data : in_data[1];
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
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !fifo_empty || (in_valid != 2'b00);
    end
  end

  logic out_clk;

  cbc_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (pop || bypass),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop) begin
      out_data <= head_data;
    end else begin
      out_data <= in_valid[0] ? in_data[0] : in_data[1];
    end
  end

  assign used = ($clog2(DEPTH+2))'(count) + ($clog2(DEPTH+2))'(out_valid);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    (32'(count) + 32'(write_first) + 32'(write_second) - 32'(pop)) <= DEPTH);

endmodule
