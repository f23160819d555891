// -----------------------------------------------------------------------------
// cbc_free_queue.sv
// Freed ranges awaiting acknowledgement and their push
// -----------------------------------------------------------------------------
module cbc_free_queue
  import cbc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Places claimed by requests that can free
  input  logic                  claim,
  input  logic [1:0]            unclaim,
  output logic                  claim_room,

  // Frees that left the slice
  input  logic                  push,
  input  logic [FRAME_BITS-1:0] push_frame,
  input  logic [UNIT_BITS-1:0]  push_units_m1,
  input  logic                  free_ack,
  output logic                  empty,
  output logic [12:0]           acked_units,

  // Acknowledged frees to the allocator
  output logic                  out_valid,
  output logic [FRAME_BITS-1:0] out_frame,
  output logic [UNIT_BITS-1:0]  out_units_m1,
  input  logic                  out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [FRAME_BITS-1:0] frame_store [DEPTH];
  logic [UNIT_BITS-1:0]  units_store [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] ack_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] held;
  logic [POINTER_BITS:0] claims;
  logic                  ack;
  logic                  take;
  logic [3:0]            acked_gain;
  logic [3:0]            acked_loss;

  // An acknowledgement with nothing outstanding is ignored. The unit count
  // lags the queue by a cycle.
  assign ack       = free_ack && (ack_pointer != write_pointer);
  assign out_valid = (read_pointer != ack_pointer);
  assign take      = out_valid && out_ready;
  assign held      = write_pointer - read_pointer;
  assign empty     = (write_pointer == read_pointer);

  // ---------------------------------------------------------------------------
  // Place claims
  // ---------------------------------------------------------------------------
  // free_ack cannot be refused, so a place is claimed before the request can
  // make its FREE and is held until the allocator takes the free. The claim
  // of the request now in S1 counts at once, because the counter lags it.
  assign claim_room = (32'(claims) + 32'(claim)) < DEPTH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claims <= '0;
    end else begin
      claims <= claims + (POINTER_BITS+1)'(claim) - (POINTER_BITS+1)'(unclaim) - (POINTER_BITS+1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      free_place_held : assert (!(push && ((held >= claims) || (held == (POINTER_BITS+1)'(DEPTH)))))
        else $error("FREE sent without a claimed free queue place");
      free_claims_balanced : assert ((32'(claims) + 32'(claim)) >= (32'(unclaim) + 32'(take)))
        else $error("free queue place returned twice");
    end
  end

  assign out_frame    = frame_store[read_pointer[POINTER_BITS-1:0]];
  assign out_units_m1 = units_store[read_pointer[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      ack_pointer   <= '0;
      read_pointer  <= '0;
      acked_units   <= '0;
      acked_gain    <= '0;
      acked_loss    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (ack) begin
        ack_pointer <= ack_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      acked_gain  <= ack ? 4'(units_store[ack_pointer[POINTER_BITS-1:0]]) + 4'd1 : 4'd0;
      acked_loss  <= take ? 4'(out_units_m1) + 4'd1 : 4'd0;
      acked_units <= acked_units + 13'(acked_gain) - 13'(acked_loss);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;

    cbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [FRAME_BITS-1:0] frame_value;
    logic [UNIT_BITS-1:0]  units_value;

    always_ff @(posedge slot_clk) begin
      frame_value <= push_frame;
      units_value <= push_units_m1;
    end

    assign frame_store[slot] = frame_value;
    assign units_store[slot] = units_value;
  end

endmodule
