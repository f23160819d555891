// -----------------------------------------------------------------------------
// cbc_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// -----------------------------------------------------------------------------
// With SYNC_ASSERT set, a plain flop follows the two cleared stages, so that
// the output asserts on the first clock edge after the reset input and the
// raw reset reaches no logic beyond the synchronizer (clock gate enables
// included). Port gates that must close at once take the raw reset
// themselves (cbc_reset_retime).
module cbc_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic synced;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  if (SYNC_ASSERT) begin : g_sync_assert
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign synced = stage3;
  end else begin : g_async_assert
    assign synced = stage2;
  end

  // Scan needs the reset under port control, so test mode bypasses the flops.
  // The bypass term is a kept gate of its own: with test_mode held at 0 it is
  // a constant, so timing sees no path from the reset port through the
  // select. A mux built as one complex gate can hold a consensus term of the
  // port and the flop, which no constant on the select blocks.
  (* keep *) logic bypass;

  assign bypass    = test_mode & rst_in_n;
  assign rst_out_n = bypass | (!test_mode & synced);

endmodule
