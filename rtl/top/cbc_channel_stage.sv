// -----------------------------------------------------------------------------
// cbc_channel_stage.sv
// Channel register stage of a credited payload bus
// -----------------------------------------------------------------------------
module cbc_channel_stage #(
  parameter int WIDTH        = 256,
  parameter int CONTROL_BITS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Forward bus
  input  logic [CONTROL_BITS-1:0] in_control,
  input  logic                    in_load,
  input  logic [WIDTH-1:0]        in_data,
  output logic [CONTROL_BITS-1:0] out_control,
  output logic [WIDTH-1:0]        out_data,

  // Credit return
  input  logic                    in_credit,
  output logic                    out_credit
);

  logic data_clk;

  // Control and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control <= '0;
      out_credit  <= 1'b0;
    end else begin
      out_control <= in_control;
      out_credit  <= in_credit;
    end
  end

  // Data
  cbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
