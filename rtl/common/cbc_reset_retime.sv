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

  // Scan needs the reset under port control, so test mode bypasses the flops.
  // The bypass term is a kept gate of its own: with test_mode held at 0 it is
  // a constant, so timing sees no path from the reset port through the
  // select. A mux built as one complex gate can hold a consensus term of the
  // port and the flop, which no constant on the select blocks.
  (* keep *) logic bypass;

  assign bypass    = test_mode & rst_in_n;
  assign rst_out_n = bypass | (!test_mode & stage);

endmodule
