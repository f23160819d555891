// -----------------------------------------------------------------------------
// cbc_pkg.sv
// Shared sizes, field layouts and codes
// -----------------------------------------------------------------------------
package cbc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int SLICES       = 4;
  localparam int WAYS         = 4;
  localparam int SETS         = 256;
  localparam int SET_BITS     = 8;
  localparam int TAG_BITS     = 33;
  localparam int BLOCK_BITS   = 43;
  localparam int ID_BITS      = 12;
  localparam int BEAT_BITS    = 9;
  localparam int FRAME_BITS   = 12;
  localparam int UNIT_BITS    = 3;
  localparam int CLASSES      = 8;
  localparam int UNITS        = 4096;
  localparam int ENTRY_BITS   = 57;
  localparam int CODE_BITS    = 64;
  localparam int BEATS_PER_UNIT = 64;
  localparam int DATA_BITS    = 256;
  localparam int KEEP_BITS    = 32;
  localparam int ADDR_BITS    = 40;

  // ---------------------------------------------------------------------------
  // Lookup request, 72 bits
  // ---------------------------------------------------------------------------
  localparam int REQ_BITS     = 72;
  localparam int REQ_BLOCK_LO = 0;    // [42:0]  block number
  localparam int REQ_BEATS_LO = 43;   // [51:43] length in beats minus one
  localparam int REQ_OP_LO    = 52;   // [53:52] operation
  localparam int REQ_ID_LO    = 54;   // [65:54] request id
  localparam int REQ_RSVD_LO  = 66;   // [71:66] reserved, ignored

  typedef enum logic [1:0] {
    OP_READ       = 2'd0,
    OP_WRITE      = 2'd1,
    OP_FILL       = 2'd2,
    OP_INVALIDATE = 2'd3
  } op_t;

  // ---------------------------------------------------------------------------
  // Lookup response, 32 bits
  // ---------------------------------------------------------------------------
  localparam int RSP_BITS     = 32;
  localparam int RSP_UNITS_LO = 0;    // [2:0]   units minus one
  localparam int RSP_FRAME_LO = 3;    // [14:3]  frame (first unit)
  localparam int RSP_SLICE_LO = 15;   // [16:15] slice
  localparam int RSP_STAT_LO  = 17;   // [19:17] status
  localparam int RSP_ID_LO    = 20;   // [31:20] request id

  typedef enum logic [2:0] {
    ST_MISS       = 3'd0,
    ST_HIT        = 3'd1,
    ST_INSTALLED  = 3'd2,
    ST_UPDATED    = 3'd3,
    ST_ALLOC_FAIL = 3'd4,
    ST_ECC_ERROR  = 3'd5
  } status_t;

  // ---------------------------------------------------------------------------
  // Top to slice request
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                  port;
    op_t                   op;
    logic [ID_BITS-1:0]    id;
    logic [BEAT_BITS-1:0]  beats_m1;
    logic [SET_BITS-1:0]   set;
    logic [TAG_BITS-1:0]   tag;
  } slice_req_t;

  // Request queue in each slice, filled from both lookup lanes
  localparam int REQ_QUEUE_DEPTH = 7;
  localparam int REQ_USED_BITS   = $clog2(REQ_QUEUE_DEPTH + 2);

  // ---------------------------------------------------------------------------
  // Slice to top response; the top adds the slice number
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                  port;
    logic [ID_BITS-1:0]    id;
    status_t               status;
    logic [FRAME_BITS-1:0] frame;
    logic [UNIT_BITS-1:0]  units_m1;
  } slice_rsp_t;

  // ---------------------------------------------------------------------------
  // Slice to top payload command
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    CMD_READ    = 3'd0,  // stream a frame to stream_out
    CMD_INSTALL = 3'd1,  // write the next packet of this slice to a frame
    CMD_DROP    = 3'd2,  // discard the next packet of this slice
    CMD_EVICT   = 3'd3,  // copy a frame to the writeback ring
    CMD_FREE    = 3'd4   // acknowledge a free once no earlier overlapping transfer is outstanding
  } cmd_kind_t;

  typedef struct packed {
    cmd_kind_t             kind;
    logic [ID_BITS-1:0]    id;
    logic [FRAME_BITS-1:0] frame;
    logic [UNIT_BITS-1:0]  units_m1;
    logic [BEAT_BITS-1:0]  beats_m1;
    logic [SET_BITS-1:0]   set;
    logic [TAG_BITS-1:0]   tag;
  } slice_cmd_t;

  // ---------------------------------------------------------------------------
  // Per-slice statistics events, one pulse per event
  // ---------------------------------------------------------------------------
  localparam int EV_LOOKUP      = 0;
  localparam int EV_HIT         = 1;
  localparam int EV_MISS        = 2;
  localparam int EV_INSTALL     = 3;
  localparam int EV_EVICTION    = 4;
  localparam int EV_ALLOC_FAIL  = 5;
  localparam int EV_CORRECTED   = 6;
  localparam int EV_UNCORRECTED = 7;
  localparam int EV_TAG_WRITE   = 8;
  localparam int EV_WAIT        = 9;
  localparam int EVENTS         = 10;

  // ---------------------------------------------------------------------------
  // Slice register bus
  // ---------------------------------------------------------------------------
  localparam int SREG_ADDR_BITS = 3;
  localparam logic [2:0] SREG_STATUS    = 3'd0;  // RO: busy, empty, link parity error, free units
  localparam logic [2:0] SREG_INJECT_LO = 3'd1;  // RW: error mask bits 31:0
  localparam logic [2:0] SREG_INJECT_HI = 3'd2;  // RW: error mask bits 63:32
  localparam logic [2:0] SREG_INJECT_GO = 3'd3;  // WO: arm the mask for the next tag write
  localparam logic [2:0] SREG_REBUILD   = 3'd4;  // WO: rebuild the free lists; RO: last result

  // ---------------------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] slice_of(input logic [BLOCK_BITS-1:0] block);
    logic [1:0] hash;
    hash = 2'b00;
    for (int i = 0; i < BLOCK_BITS - 1; i += 2) begin
      hash ^= block[i +: 2];
    end
    hash[0] ^= block[BLOCK_BITS-1];
    return hash;
  endfunction

  function automatic logic [UNIT_BITS-1:0] units_of(input logic [BEAT_BITS-1:0] beats_m1);
    return beats_m1[BEAT_BITS-1:6];
  endfunction

endpackage
