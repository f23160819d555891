// -----------------------------------------------------------------------------
// cbc_top.sv
// Compressed block cache controller, top level
// -----------------------------------------------------------------------------
module cbc_top
  import cbc_pkg::*;
#(
  parameter int SCAN_CHAINS = 53
) (
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Lookup port 0
  input  logic                   lookup0_req_valid,
  output logic                   lookup0_req_ready,
  input  logic [71:0]            lookup0_req_data,
  output logic                   lookup0_rsp_valid,
  input  logic                   lookup0_rsp_ready,
  output logic [31:0]            lookup0_rsp_data,

  // Lookup port 1
  input  logic                   lookup1_req_valid,
  output logic                   lookup1_req_ready,
  input  logic [71:0]            lookup1_req_data,
  output logic                   lookup1_rsp_valid,
  input  logic                   lookup1_rsp_ready,
  output logic [31:0]            lookup1_rsp_data,

  // Compressed stream in
  input  logic [255:0]           stream_in_tdata,
  input  logic [31:0]            stream_in_tkeep,
  input  logic                   stream_in_tlast,
  input  logic                   stream_in_tvalid,
  output logic                   stream_in_tready,

  // Compressed stream out
  output logic [255:0]           stream_out_tdata,
  output logic [31:0]            stream_out_tkeep,
  output logic                   stream_out_tlast,
  output logic [11:0]            stream_out_tid,
  output logic                   stream_out_tvalid,
  input  logic                   stream_out_tready,

  // NoC master, write address
  output logic [39:0]            noc_awaddr,
  output logic [7:0]             noc_awlen,
  output logic [3:0]             noc_awqos,
  output logic                   noc_awvalid,
  input  logic                   noc_awready,

  // NoC master, write data
  output logic [255:0]           noc_wdata,
  output logic                   noc_wlast,
  output logic                   noc_wvalid,
  input  logic                   noc_wready,

  // NoC master, write response
  input  logic [1:0]             noc_bresp,
  input  logic                   noc_bvalid,
  output logic                   noc_bready,

  // NoC master, read address
  output logic [39:0]            noc_araddr,
  output logic [7:0]             noc_arlen,
  output logic [3:0]             noc_arqos,
  output logic                   noc_arvalid,
  input  logic                   noc_arready,

  // NoC master, read data
  input  logic [255:0]           noc_rdata,
  input  logic [1:0]             noc_rresp,
  input  logic                   noc_rlast,
  input  logic                   noc_rvalid,
  output logic                   noc_rready,

  // AHB-Lite register slave
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp
);

  localparam int SLICE_CHAINS = 9;
  localparam int TOP_CHAINS   = 17;
  localparam int REG_LINKS    = SLICES + 1;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  // The core logic's reset asserts on a clock edge: it reaches clock gate
  // enables, which the raw reset must not reach (sign-off crossings, run
  // top_signoff_002), and it leaves the reset ports' paths local to the
  // synchronizer (flat timing, run flat_002). The port gates below close at
  // once on the raw reset.
  cbc_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  cbc_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // Port gates at the west and east edges, each next to its ports
  logic west_open_n;
  logic east_open_n;

  cbc_reset_retime u_west_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_out_n  (west_open_n)
  );

  cbc_reset_retime u_east_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .rst_out_n  (east_open_n)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                    slice_ready;
  logic [SLICES-1:0][1:0]               lane_valid;
  logic [1:0][64:0]                     lane_data;
  logic [SLICES-1:0][REQ_USED_BITS-1:0] queue_used;
  logic [SLICES-1:0]               slice_rsp_valid;
  logic [SLICES-1:0][30:0]         slice_rsp_data;
  logic [SLICES-1:0]               slice_cmd_valid;
  logic [SLICES-1:0]               slice_cmd_ready;
  logic [SLICES-1:0][79:0]         slice_cmd_data;
  logic [SLICES-1:0]               slice_free_ack;
  logic [SLICES-1:0]               slice_evict_ack;
  logic [SLICES-1:0][EVENTS-1:0]   slice_events;

  // Register links, one a slice and the last for the payload engine, on
  // the bridge side and the target side of the die-centre stage
  logic [REG_LINKS-1:0]            bridge_req_valid;
  logic [REG_LINKS-1:0][3:0]       bridge_req_data;
  logic [REG_LINKS-1:0]            bridge_rsp_valid;
  logic [REG_LINKS-1:0][3:0]       bridge_rsp_data;
  logic [REG_LINKS-1:0]            target_req_valid;
  logic [REG_LINKS-1:0][3:0]       target_req_data;
  logic [REG_LINKS-1:0]            target_rsp_valid;
  logic [REG_LINKS-1:0][3:0]       target_rsp_data;

  cbc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .ready         (slice_ready[0]),
    .lane_valid    (lane_valid[0]),
    .lane_data     (lane_data),
    .queue_used    (queue_used[0]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_data      (slice_rsp_data[0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_ready     (slice_cmd_ready[0]),
    .cmd_data      (slice_cmd_data[0]),
    .free_ack      (slice_free_ack[0]),
    .evict_ack     (slice_evict_ack[0]),
    .reg_req_valid (target_req_valid[0]),
    .reg_req_data  (target_req_data[0]),
    .reg_rsp_valid (target_rsp_valid[0]),
    .reg_rsp_data  (target_rsp_data[0]),
    .events        (slice_events[0])
  );

  cbc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .ready         (slice_ready[1]),
    .lane_valid    (lane_valid[1]),
    .lane_data     (lane_data),
    .queue_used    (queue_used[1]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_data      (slice_rsp_data[1]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_ready     (slice_cmd_ready[1]),
    .cmd_data      (slice_cmd_data[1]),
    .free_ack      (slice_free_ack[1]),
    .evict_ack     (slice_evict_ack[1]),
    .reg_req_valid (target_req_valid[1]),
    .reg_req_data  (target_req_data[1]),
    .reg_rsp_valid (target_rsp_valid[1]),
    .reg_rsp_data  (target_rsp_data[1]),
    .events        (slice_events[1])
  );

  cbc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .ready         (slice_ready[2]),
    .lane_valid    (lane_valid[2]),
    .lane_data     (lane_data),
    .queue_used    (queue_used[2]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_data      (slice_rsp_data[2]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_ready     (slice_cmd_ready[2]),
    .cmd_data      (slice_cmd_data[2]),
    .free_ack      (slice_free_ack[2]),
    .evict_ack     (slice_evict_ack[2]),
    .reg_req_valid (target_req_valid[2]),
    .reg_req_data  (target_req_data[2]),
    .reg_rsp_valid (target_rsp_valid[2]),
    .reg_rsp_data  (target_rsp_data[2]),
    .events        (slice_events[2])
  );

  cbc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .ready         (slice_ready[3]),
    .lane_valid    (lane_valid[3]),
    .lane_data     (lane_data),
    .queue_used    (queue_used[3]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_data      (slice_rsp_data[3]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_ready     (slice_cmd_ready[3]),
    .cmd_data      (slice_cmd_data[3]),
    .free_ack      (slice_free_ack[3]),
    .evict_ack     (slice_evict_ack[3]),
    .reg_req_valid (target_req_valid[3]),
    .reg_req_data  (target_req_data[3]),
    .reg_rsp_valid (target_rsp_valid[3]),
    .reg_rsp_data  (target_rsp_data[3]),
    .events        (slice_events[3])
  );

  // Top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // Lookup router
  // ---------------------------------------------------------------------------
  logic [1:0]          lookup_req_ready;
  logic [1:0]          lookup_rsp_valid;
  logic [1:0][31:0]    lookup_rsp_data;
  logic [1:0]          order_push;
  logic [1:0][1:0]     order_slice;
  logic                order_full;

  cbc_lookup_router u_lookup_router (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       ({lookup1_req_valid, lookup0_req_valid}),
    .req_ready       (lookup_req_ready),
    .req_data        ({lookup1_req_data, lookup0_req_data}),
    .rsp_valid       (lookup_rsp_valid),
    .rsp_ready       ({lookup1_rsp_ready, lookup0_rsp_ready}),
    .rsp_data        (lookup_rsp_data),
    .slice_ready     (slice_ready),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .queue_used      (queue_used),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .order_push      (order_push),
    .order_slice     (order_slice),
    .order_full      (order_full)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  cbc_reg_block u_reg_block (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .slice_ready      (slice_ready),
    .slice_events     (slice_events),
    .slice_req_valid  (bridge_req_valid[SLICES-1:0]),
    .slice_req_data   (bridge_req_data[SLICES-1:0]),
    .slice_rsp_valid  (bridge_rsp_valid[SLICES-1:0]),
    .slice_rsp_data   (bridge_rsp_data[SLICES-1:0]),
    .engine_req_valid (bridge_req_valid[SLICES]),
    .engine_req_data  (bridge_req_data[SLICES]),
    .engine_rsp_valid (bridge_rsp_valid[SLICES]),
    .engine_rsp_data  (bridge_rsp_data[SLICES])
  );

  // The register links run from the west end to every slice and to the east
  // end, so each line is registered once at the die centre.
  cbc_reg_stage #(
    .LINKS (REG_LINKS)
  ) u_reg_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .req_in_valid  (bridge_req_valid),
    .req_in_data   (bridge_req_data),
    .req_out_valid (target_req_valid),
    .req_out_data  (target_req_data),
    .rsp_in_valid  (target_rsp_valid),
    .rsp_in_data   (target_rsp_data),
    .rsp_out_valid (bridge_rsp_valid),
    .rsp_out_data  (bridge_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Payload engine
  // ---------------------------------------------------------------------------
  logic slices_ready;
  logic stream_in_open;
  logic engine_in_tready;
  logic engine_out_tvalid;
  logic engine_awvalid;
  logic engine_wvalid;
  logic engine_bready;
  logic engine_arvalid;
  logic engine_rready;

  // Stream beats wait for the slices to finish their clear after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &slice_ready;
    end
  end

  assign stream_in_open = slices_ready && west_open_n;

  cbc_payload_engine u_payload_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .cmd_valid         (slice_cmd_valid),
    .cmd_ready         (slice_cmd_ready),
    .cmd_data          (slice_cmd_data),
    .free_ack          (slice_free_ack),
    .evict_ack         (slice_evict_ack),
    .order_push        (order_push),
    .order_slice       (order_slice),
    .order_full        (order_full),
    .stream_in_tdata   (stream_in_tdata),
    .stream_in_tlast   (stream_in_tlast),
    .stream_in_tvalid  (stream_in_tvalid && stream_in_open),
    .stream_in_tready  (engine_in_tready),
    .stream_out_tdata  (stream_out_tdata),
    .stream_out_tlast  (stream_out_tlast),
    .stream_out_tid    (stream_out_tid),
    .stream_out_tvalid (engine_out_tvalid),
    .stream_out_tready (stream_out_tready),
    .noc_awaddr        (noc_awaddr),
    .noc_awlen         (noc_awlen),
    .noc_awqos         (noc_awqos),
    .noc_awvalid       (engine_awvalid),
    .noc_awready       (noc_awready),
    .noc_wdata         (noc_wdata),
    .noc_wlast         (noc_wlast),
    .noc_wvalid        (engine_wvalid),
    .noc_wready        (noc_wready),
    .noc_bresp         (noc_bresp),
    .noc_bvalid        (noc_bvalid),
    .noc_bready        (engine_bready),
    .noc_araddr        (noc_araddr),
    .noc_arlen         (noc_arlen),
    .noc_arqos         (noc_arqos),
    .noc_arvalid       (engine_arvalid),
    .noc_arready       (noc_arready),
    .noc_rdata         (noc_rdata),
    .noc_rresp         (noc_rresp),
    .noc_rlast         (noc_rlast),
    .noc_rvalid        (noc_rvalid),
    .noc_rready        (engine_rready),
    .reg_req_valid     (target_req_valid[SLICES]),
    .reg_req_data      (target_req_data[SLICES]),
    .reg_rsp_valid     (target_rsp_valid[SLICES]),
    .reg_rsp_data      (target_rsp_data[SLICES])
  );

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  // The synchronized reset falls as soon as the reset port does, so these
  // gates refuse a transfer in the cycle in which a reset arrives and keep
  // every valid low while the clock is stopped in reset.
  assign lookup0_req_ready = lookup_req_ready[0] && west_open_n;
  assign lookup1_req_ready = lookup_req_ready[1] && west_open_n;
  assign lookup0_rsp_valid = lookup_rsp_valid[0] && west_open_n;
  assign lookup1_rsp_valid = lookup_rsp_valid[1] && west_open_n;
  assign lookup0_rsp_data  = lookup_rsp_data[0];
  assign lookup1_rsp_data  = lookup_rsp_data[1];

  assign stream_in_tready  = engine_in_tready && stream_in_open;
  assign stream_out_tvalid = engine_out_tvalid && west_open_n;
  assign stream_out_tkeep  = '1;

  assign noc_awvalid = engine_awvalid && east_open_n;
  assign noc_wvalid  = engine_wvalid && east_open_n;
  assign noc_bready  = engine_bready && east_open_n;
  assign noc_arvalid = engine_arvalid && east_open_n;
  assign noc_rready  = engine_rready && east_open_n;

endmodule
