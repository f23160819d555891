// -----------------------------------------------------------------------------
// cbc_lookup_router.sv
// Lookup ports to slices and responses back
// -----------------------------------------------------------------------------
module cbc_lookup_router
  import cbc_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 13
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Lookup ports
  input  logic [1:0]                      req_valid,
  output logic [1:0]                      req_ready,
  input  logic [1:0][REQ_BITS-1:0]        req_data,
  output logic [1:0]                      rsp_valid,
  input  logic [1:0]                      rsp_ready,
  output logic [1:0][RSP_BITS-1:0]        rsp_data,

  // Slices, each with its own request queue
  input  logic [SLICES-1:0]                    slice_ready,
  output logic [SLICES-1:0][1:0]               lane_valid,
  output logic [1:0][64:0]                     lane_data,
  input  logic [SLICES-1:0][REQ_USED_BITS-1:0] queue_used,
  input  logic [SLICES-1:0]               slice_rsp_valid,
  input  logic [SLICES-1:0][30:0]         slice_rsp_data,

  // Payload engine order queue
  output logic [1:0]                      order_push,
  output logic [1:0][1:0]                 order_slice,
  input  logic                            order_full
);

  localparam int CREDITS     = RESPONSE_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int DEMAND_BITS = $clog2(REQ_QUEUE_DEPTH + 8);

  // ---------------------------------------------------------------------------
  // Port acceptance
  // ---------------------------------------------------------------------------
  logic [1:0]                   ready_q;
  logic [1:0]                   accept;
  logic [1:0][1:0]              port_slice;
  slice_req_t [1:0]             port_req;
  logic [1:0]                   port_install;

  // The order queue must hold both of this cycle's possible pushes
  assign req_ready = ready_q & {2{!order_full}};
  assign accept    = req_valid & req_ready;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [BLOCK_BITS-1:0] block;
    op_t                   op;

    assign block           = req_data[p][REQ_BLOCK_LO +: BLOCK_BITS];
    assign op              = op_t'(req_data[p][REQ_OP_LO +: 2]);
    assign port_slice[p]   = slice_of(block);
    assign port_install[p] = (op == OP_WRITE) || (op == OP_FILL);

    assign port_req[p].port     = 1'(p);
    assign port_req[p].op       = op;
    assign port_req[p].id       = req_data[p][REQ_ID_LO +: ID_BITS];
    assign port_req[p].beats_m1 = req_data[p][REQ_BEATS_LO +: BEAT_BITS];
    assign port_req[p].set      = block[9:2];
    assign port_req[p].tag      = block[BLOCK_BITS-1:10];
  end

  // WRITE and FILL slices in acceptance order, port 0 first
  assign order_push  = accept & port_install;
  assign order_slice = port_slice;

  // ---------------------------------------------------------------------------
  // T0, port input registers
  // ---------------------------------------------------------------------------
  logic [1:0]       t0_valid;
  logic [1:0][1:0]  t0_slice;
  slice_req_t [1:0] t0_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid <= '0;
    end else begin
      t0_valid <= accept;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_t0
    logic       t0_clk;
    logic [1:0] slice_value;
    slice_req_t req_value;

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept[p]),
      .test_enable (scan_en),
      .gated_clk   (t0_clk)
    );

    always_ff @(posedge t0_clk) begin
      slice_value <= port_slice[p];
      req_value   <= port_req[p];
    end

    assign t0_slice[p] = slice_value;
    assign t0_req[p]   = req_value;
  end

  // ---------------------------------------------------------------------------
  // Lanes to the slice queues
  // ---------------------------------------------------------------------------
  // Both T0 registers drive every slice, and each slice takes the requests
  // that name it into its own queue. Two lanes cross the spine in place of a
  // request bus for each slice.
  logic [SLICES-1:0] room;

  assign lane_data = t0_req;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [DEMAND_BITS-1:0] demand;

    assign lane_valid[s][0] = t0_valid[0] && (t0_slice[0] == 2'(s));
    assign lane_valid[s][1] = t0_valid[1] && (t0_slice[1] == 2'(s));

    // Room for what T0 holds, what the ports may take this cycle and what
    // they may take next cycle, two each, because req_ready is a register.
    assign demand  = DEMAND_BITS'(queue_used[s]) + DEMAND_BITS'(lane_valid[s][0]) + DEMAND_BITS'(lane_valid[s][1])
                   + DEMAND_BITS'(ready_q[0]) + DEMAND_BITS'(ready_q[1]) + DEMAND_BITS'(2);
    assign room[s] = (demand <= DEMAND_BITS'(REQ_QUEUE_DEPTH + 1));
  end

  // ---------------------------------------------------------------------------
  // Response credits and ready registers
  // ---------------------------------------------------------------------------
  logic [1:0][CREDIT_BITS-1:0] credit;
  logic [1:0][CREDIT_BITS-1:0] credit_next;
  logic [1:0]                  returned;

  assign returned = rsp_valid & rsp_ready;

  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credit_next[p] = credit[p] - CREDIT_BITS'(accept[p]) + CREDIT_BITS'(returned[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit  <= {2{CREDIT_BITS'(CREDITS)}};
      ready_q <= '0;
    end else begin
      credit <= credit_next;
      for (int p = 0; p < 2; p++) begin
        ready_q[p] <= (&slice_ready) && (&room) && (credit_next[p] != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // T2, response collection
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] t2_valid;
  slice_rsp_t        t2_rsp [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= '0;
    end else begin
      t2_valid <= slice_rsp_valid;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_collect
    logic       t2_clk;
    slice_rsp_t value;

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slice_rsp_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (t2_clk)
    );

    always_ff @(posedge t2_clk) begin
      value <= slice_rsp_data[s];
    end

    assign t2_rsp[s] = value;
  end

  // ---------------------------------------------------------------------------
  // T3, port response queues
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < 2; p++) begin : g_response
    logic [SLICES-1:0]               collect_valid;
    logic [SLICES-1:0][RSP_BITS-1:0] collect_data;

    for (genvar s = 0; s < SLICES; s++) begin : g_source
      assign collect_valid[s] = t2_valid[s] && (t2_rsp[s].port == 1'(p));
      assign collect_data[s]  = {t2_rsp[s].id, t2_rsp[s].status, 2'(s),
                                 t2_rsp[s].frame, t2_rsp[s].units_m1};
    end

    cbc_rsp_collect #(
      .DEPTH  (RESPONSE_DEPTH),
      .INPUTS (SLICES),
      .WIDTH  (RSP_BITS)
    ) u_collect (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (collect_valid),
      .in_data   (collect_data),
      .out_valid (rsp_valid[p]),
      .out_ready (rsp_ready[p]),
      .out_data  (rsp_data[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
    (credit[0] <= CREDIT_BITS'(CREDITS)) && (credit[1] <= CREDIT_BITS'(CREDITS)));

endmodule
