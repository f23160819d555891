// -----------------------------------------------------------------------------
// cbc_reg_stage.sv
// One register on every line of the register links
// -----------------------------------------------------------------------------
module cbc_reg_stage #(
  parameter int LINKS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Requests towards the targets
  input  logic [LINKS-1:0]      req_in_valid,
  input  logic [LINKS-1:0][3:0] req_in_data,
  output logic [LINKS-1:0]      req_out_valid,
  output logic [LINKS-1:0][3:0] req_out_data,

  // Responses towards the initiators
  input  logic [LINKS-1:0]      rsp_in_valid,
  input  logic [LINKS-1:0][3:0] rsp_in_data,
  output logic [LINKS-1:0]      rsp_out_valid,
  output logic [LINKS-1:0][3:0] rsp_out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= '0;
      rsp_out_valid <= '0;
    end else begin
      req_out_valid <= req_in_valid;
      rsp_out_valid <= rsp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_out_data <= req_in_data;
    rsp_out_data <= rsp_in_data;
  end

endmodule
