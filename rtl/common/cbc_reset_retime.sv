// -----------------------------------------------------------------------------
// cbc_reset_retime.sv
// Local copy of a synchronized reset for port gating
// -----------------------------------------------------------------------------
module cbc_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // Assertion passes at once through the clear, release one cycle after the
  // synchronized reset, so a port never opens before the logic behind it.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_sync_n;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage;

endmodule
