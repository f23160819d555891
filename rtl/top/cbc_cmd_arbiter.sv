// -----------------------------------------------------------------------------
// cbc_cmd_arbiter.sv
// Merges slice payload commands onto the eastbound bus
// -----------------------------------------------------------------------------
module cbc_cmd_arbiter
  import cbc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slice command ports
  input  logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_ready,
  input  logic [3:0][79:0] cmd_data,

  // Eastbound command bus, one credit per east queue place
  output logic             link_valid,
  output logic [1:0]       link_slice,
  output logic [79:0]      link_data,
  input  logic [3:0]       link_credit,

  // Acknowledges from the east
  input  logic [3:0]       east_free_ack,
  input  logic [3:0]       east_evict_ack,
  output logic [3:0]       free_ack,
  output logic [3:0]       evict_ack
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [3:0]                  eligible;
  logic [1:0]                  last_grant;
  logic [1:0]                  grant_slice;
  logic                        grant_any;
  logic                        link_clk;

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = cmd_valid[s] && (credits[s] != '0);
  end

  always_comb begin
    grant_any   = 1'b0;
    grant_slice = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!grant_any && eligible[2'(last_grant + 2'(offset))]) begin
        grant_any   = 1'b1;
        grant_slice = 2'(last_grant + 2'(offset));
      end
    end
  end

  always_comb begin
    cmd_ready = '0;
    cmd_ready[grant_slice] = grant_any;
  end

  // ---------------------------------------------------------------------------
  // Credits and grant state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      last_grant <= 2'd3;
      link_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= credits[s] - CREDIT_BITS'(cmd_ready[s]) + CREDIT_BITS'(link_credit[s]);
      end
      if (grant_any) begin
        last_grant <= grant_slice;
      end
      link_valid <= grant_any;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus register
  // ---------------------------------------------------------------------------
  cbc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_slice <= grant_slice;
    link_data  <= cmd_data[grant_slice];
  end

  // ---------------------------------------------------------------------------
  // Acknowledge registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ack  <= '0;
      evict_ack <= '0;
    end else begin
      free_ack  <= east_free_ack;
      evict_ack <= east_evict_ack;
    end
  end

endmodule
