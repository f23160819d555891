// -----------------------------------------------------------------------------
// cbc_reg_bridge.sv
// Core side of the register crossing and decode
// -----------------------------------------------------------------------------
module cbc_reg_bridge
  import cbc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           fab_rst_n,

  // Request from the fabric domain, held until acknowledged
  input  logic                           req_toggle,
  input  logic                           req_write,
  input  logic [9:0]                     req_addr,
  input  logic [31:0]                    req_wdata,

  // Acknowledge to the fabric domain
  output logic                           ack_toggle,
  output logic [31:0]                    ack_rdata,

  // Status
  input  logic [SLICES-1:0]              slice_ready,

  // Register bus, shared fields
  output logic                           bus_write,
  output logic [5:0]                     bus_addr,
  output logic [31:0]                    bus_wdata,

  // Slice windows
  output logic [SLICES-1:0]              slice_valid,
  input  logic [SLICES-1:0]              slice_ack,
  input  logic [SLICES-1:0][31:0]        slice_rdata,

  // Payload engine registers
  output logic                           engine_valid,
  input  logic                           engine_ack,
  input  logic [31:0]                    engine_rdata,

  // Statistics
  output logic                           stat_valid,
  input  logic                           stat_ack,
  input  logic [31:0]                    stat_rdata
);

  localparam logic [31:0] ID_VALUE    = 32'h4342_0001;
  localparam int          SETTLE      = 12;
  localparam int          SETTLE_BITS = $clog2(SETTLE + 1);

  logic                   fab_running;
  logic                   req_sync;
  logic                   req_late;
  logic                   req_seen;
  logic [SETTLE_BITS-1:0] settle;
  logic                   closed;
  logic                   start;
  logic                   busy;
  logic                   complete;

  // ---------------------------------------------------------------------------
  // Fabric reset and request crossings
  // ---------------------------------------------------------------------------
  cbc_sync u_fab_reset_sync (
    .clk      (clk),
    .async_in (fab_rst_n),
    .sync_out (fab_running)
  );

  cbc_sync u_req_sync (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  // The request takes one stage more than the fabric reset indicator, so a
  // toggle cleared by the fabric reset is never seen before the reset itself.
  always_ff @(posedge clk) begin
    req_late <= req_sync;
  end

  // After a core reset the fabric side clears its request toggle only once it
  // has seen the reset, up to ten core cycles after release. Requests are held
  // off for SETTLE cycles so that a toggle cleared late is not taken as new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= SETTLE_BITS'(SETTLE);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign closed = !fab_running || (settle != '0);

  // ---------------------------------------------------------------------------
  // Toggles
  // ---------------------------------------------------------------------------
  assign start = !busy && !closed && (req_late != req_seen);

  always_ff @(posedge clk) begin
    if (!rst_n || closed) begin
      req_seen <= 1'b0;
    end else if (start) begin
      req_seen <= req_late;
    end
  end

  // An access that completes while the fabric side is in reset is dropped
  always_ff @(posedge clk) begin
    if (!rst_n || !fab_running) begin
      ack_toggle <= 1'b0;
    end else if (complete) begin
      ack_toggle <= req_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] decode_slice;
  logic              decode_engine;
  logic              decode_stat;
  logic              decode_id;
  logic              decode_status;

  assign decode_id     = !req_write && req_addr == 10'd0;
  assign decode_status = !req_write && req_addr == 10'd1;

  always_comb begin
    decode_slice  = '0;
    decode_engine = 1'b0;
    decode_stat   = 1'b0;
    if (req_addr[9:5] == 5'd1) begin
      // Slice STATUS is read-only and INJECT_GO write-only, so those accesses
      // are answered here.
      if (!(req_addr[2:0] == SREG_STATUS && req_write) && !(req_addr[2:0] == SREG_INJECT_GO && !req_write)) begin
        decode_slice[req_addr[4:3]] = 1'b1;
      end
    end else if (req_addr[9:4] == 6'd1) begin
      decode_engine = 1'b1;
    end else if (req_addr[9:6] == 4'd1) begin
      decode_stat = !req_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] target_slice;
  logic              target_engine;
  logic              target_stat;
  logic              target_id;
  logic              target_status;

  always_ff @(posedge clk) begin
    if (start) begin
      bus_write     <= req_write;
      bus_addr      <= req_addr[5:0];
      bus_wdata     <= req_wdata;
      target_id     <= decode_id;
      target_status <= decode_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      slice_valid   <= '0;
      engine_valid  <= 1'b0;
      stat_valid    <= 1'b0;
      target_slice  <= '0;
      target_engine <= 1'b0;
      target_stat   <= 1'b0;
    end else begin
      slice_valid  <= start ? decode_slice : '0;
      engine_valid <= start && decode_engine;
      stat_valid   <= start && decode_stat;
      if (start) begin
        busy          <= 1'b1;
        target_slice  <= decode_slice;
        target_engine <= decode_engine;
        target_stat   <= decode_stat;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  logic        target_local;
  logic [31:0] read_data;

  // Local reads are ID and STATUS; other local accesses read zero or are ignored
  assign target_local = (target_slice == '0) && !target_engine && !target_stat;

  assign complete = busy && (target_local
                          || ((slice_ack & target_slice) != '0)
                          || (engine_ack && target_engine)
                          || (stat_ack && target_stat));

  always_comb begin
    read_data = target_id ? ID_VALUE : '0;
    read_data |= target_status ? 32'(slice_ready) : '0;
    for (int s = 0; s < SLICES; s++) begin
      read_data |= target_slice[s] ? slice_rdata[s] : '0;
    end
    read_data |= target_engine ? engine_rdata : '0;
    read_data |= target_stat ? stat_rdata : '0;
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      ack_rdata <= read_data;
    end
  end

endmodule
