// -----------------------------------------------------------------------------
// cbc_command_queue.sv
// Payload command queue with two push ports
// -----------------------------------------------------------------------------
module cbc_command_queue #(
  parameter int WIDTH = 80,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_first,
  input  logic [WIDTH-1:0]           first_data,
  input  logic                       push_second,
  input  logic [WIDTH-1:0]           second_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // The older command of a cycle takes the first place
  assign second_pointer = push_first ? advance(write_pointer) : write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= advance(second_pointer);
      end else if (push_first) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic first_here;
    logic second_here;
    logic slot_clk;

    assign first_here  = push_first && (write_pointer == POINTER_BITS'(slot));
    assign second_here = push_second && (second_pointer == POINTER_BITS'(slot));

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= first_here ? first_data : second_data;
    end

    assign storage[slot] = value;
  end

  assign head_data = storage[read_pointer];
  assign empty     = (count == '0);

endmodule
