// -----------------------------------------------------------------------------
// cbc_reg_block.sv
// AHB-Lite registers, clock crossing and statistics
// -----------------------------------------------------------------------------
module cbc_reg_block
  import cbc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           fab_clk,
  input  logic                           fab_rst_n,
  input  logic                           scan_en,

  // AHB-Lite
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,

  // Slice status and events
  input  logic [SLICES-1:0]              slice_ready,
  input  logic [SLICES-1:0][EVENTS-1:0]  slice_events,

  // Slice register links
  output logic [SLICES-1:0]              slice_req_valid,
  output logic [SLICES-1:0][3:0]         slice_req_data,
  input  logic [SLICES-1:0]              slice_rsp_valid,
  input  logic [SLICES-1:0][3:0]         slice_rsp_data,

  // Payload engine register link
  output logic                           engine_req_valid,
  output logic [3:0]                     engine_req_data,
  input  logic                           engine_rsp_valid,
  input  logic [3:0]                     engine_rsp_data
);

  logic                    req_toggle;
  logic                    req_write;
  logic [9:0]              req_addr;
  logic [31:0]             req_wdata;
  logic                    ack_toggle;
  logic [31:0]             ack_rdata;

  logic                    bus_write;
  logic [5:0]              bus_addr;
  logic [31:0]             bus_wdata;
  logic [SLICES-1:0]       slice_valid;
  logic [SLICES-1:0]       slice_ack;
  logic [SLICES-1:0][31:0] slice_rdata;
  logic                    engine_valid;
  logic                    engine_ack;
  logic [31:0]             engine_rdata;
  logic                    stat_valid;
  logic                    stat_ack;
  logic [31:0]             stat_rdata;

  // ---------------------------------------------------------------------------
  // Fabric domain
  // ---------------------------------------------------------------------------
  cbc_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------
  cbc_reg_bridge u_reg_bridge (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .slice_ready  (slice_ready),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .slice_valid  (slice_valid),
    .slice_ack    (slice_ack),
    .slice_rdata  (slice_rdata),
    .engine_valid (engine_valid),
    .engine_ack   (engine_ack),
    .engine_rdata (engine_rdata),
    .stat_valid   (stat_valid),
    .stat_ack     (stat_ack),
    .stat_rdata   (stat_rdata)
  );

  // ---------------------------------------------------------------------------
  // Register links
  // ---------------------------------------------------------------------------
  // A slice takes a word offset of three bits, so bit 3 is sent as zero.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_link
    cbc_reg_initiator u_initiator (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .access_valid (slice_valid[s]),
      .access_write (bus_write),
      .access_addr  ({1'b0, bus_addr[2:0]}),
      .access_wdata (bus_wdata),
      .access_ack   (slice_ack[s]),
      .access_rdata (slice_rdata[s]),
      .req_valid    (slice_req_valid[s]),
      .req_data     (slice_req_data[s]),
      .rsp_valid    (slice_rsp_valid[s]),
      .rsp_data     (slice_rsp_data[s])
    );
  end

  cbc_reg_initiator u_engine_initiator (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_valid (engine_valid),
    .access_write (bus_write),
    .access_addr  (bus_addr[3:0]),
    .access_wdata (bus_wdata),
    .access_ack   (engine_ack),
    .access_rdata (engine_rdata),
    .req_valid    (engine_req_valid),
    .req_data     (engine_req_data),
    .rsp_valid    (engine_rsp_valid),
    .rsp_data     (engine_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  cbc_stat_counters u_stat_counters (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .events      (slice_events),
    .reg_valid   (stat_valid),
    .reg_slice   (bus_addr[5:4]),
    .reg_counter (bus_addr[3:0]),
    .reg_ack     (stat_ack),
    .reg_rdata   (stat_rdata)
  );

endmodule
