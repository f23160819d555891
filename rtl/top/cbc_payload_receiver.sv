// -----------------------------------------------------------------------------
// cbc_payload_receiver.sv
// Far end of a credited cross-die payload bus
// -----------------------------------------------------------------------------
module cbc_payload_receiver #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic                       empty;
  logic [$clog2(DEPTH+1)-1:0] count;

  // The buffer words are the receiving registers of the bus
  cbc_payload_buffer #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (link_valid),
    .push_data (link_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (empty),
    .count     (count)
  );

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= pop;
    end
  end

  assign head_valid = !empty;

  // Overrun of the buffer means the sender lost its credit count
  assert property (@(posedge clk) disable iff (!rst_n) link_valid |-> (count < ($clog2(DEPTH+1))'(DEPTH)) || pop);

endmodule
