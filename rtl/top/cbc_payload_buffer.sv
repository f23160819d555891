// -----------------------------------------------------------------------------
// cbc_payload_buffer.sv
// Flop FIFO with clock-gated storage words
// -----------------------------------------------------------------------------
module cbc_payload_buffer #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]         write_ptr;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0][WIDTH-1:0] words;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Storage words, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word;

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= push_data;
    end

    assign words[i] = word;
  end

  // The read side keeps a one-hot pointer, so the head is an AND-OR of the
  // words with no decode in front of an output port.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data |= words[i] & {WIDTH{read_select[i]}};
    end
  end
  assign empty     = (count == '0);

endmodule
