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

  // Register bus, shared fields
  output logic                           reg_write,
  output logic [3:0]                     reg_addr,
  output logic [31:0]                    reg_wdata,

  // Slice register buses
  output logic [SLICES-1:0]              slice_reg_valid,
  input  logic [SLICES-1:0]              slice_reg_ack,
  input  logic [SLICES-1:0][31:0]        slice_reg_rdata,

  // Payload engine register bus
  output logic                           engine_reg_valid,
  input  logic                           engine_reg_ack,
  input  logic [31:0]                    engine_reg_rdata
);

  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;

  logic [5:0]  bus_addr;
  logic        stat_valid;
  logic        stat_ack;
  logic [31:0] stat_rdata;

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
    .bus_write    (reg_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (reg_wdata),
    .slice_valid  (slice_reg_valid),
    .slice_ack    (slice_reg_ack),
    .slice_rdata  (slice_reg_rdata),
    .engine_valid (engine_reg_valid),
    .engine_ack   (engine_reg_ack),
    .engine_rdata (engine_reg_rdata),
    .stat_valid   (stat_valid),
    .stat_ack     (stat_ack),
    .stat_rdata   (stat_rdata)
  );

  // Word offsets: slices use [2:0], the payload engine [3:0]
  assign reg_addr = bus_addr[3:0];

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
