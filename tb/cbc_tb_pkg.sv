// -----------------------------------------------------------------------------
// cbc_tb_pkg.sv
// Testbench verdicts, random numbers and payload patterns
// -----------------------------------------------------------------------------
package cbc_tb_pkg;

  import cbc_pkg::*;

  // ---------------------------------------------------------------------------
  // Shared time base
  // ---------------------------------------------------------------------------
  longint unsigned core_cycle;
  longint unsigned fab_cycle;

  // ---------------------------------------------------------------------------
  // Ready patterns with traffic waiting, kept by cbc_ready_monitor
  // ---------------------------------------------------------------------------
  class cbc_ready_count;
    string       name;
    int unsigned waiting;
    int unsigned drops;
    int unsigned toggles;
    int unsigned stalls;
    int unsigned longest_stall;
  endclass

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  class cbc_report;
    static int    errors;
    static int    max_errors = 1;
    static string test_name = "";
    static string step = "";
    static bit    finished;

    static cbc_ready_count ready_counts[$];

    static function void fail(string check, string text);
      if (finished) begin
        return;
      end
      errors++;
      $display("ERROR cycle %0d test %s step '%s' check %s: %s", core_cycle, test_name, step, check, text);
      if (errors >= max_errors) begin
        finish();
      end
    endfunction

    static function void note(string text);
      $display("NOTE cycle %0d %s", core_cycle, text);
    endfunction

    static function void finish();
      if (finished) begin
        return;
      end
      finished = 1;
      foreach (ready_counts[i]) begin
        $display("- ready patterns %s: waiting %0d, one-cycle drops %0d, toggling 6+ %0d, low 3+ %0d, longest low %0d",
                 ready_counts[i].name, ready_counts[i].waiting, ready_counts[i].drops, ready_counts[i].toggles,
                 ready_counts[i].stalls, ready_counts[i].longest_stall);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d check(s) failed", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A generator of our own keeps every run the same in every simulator.
  class cbc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int unsigned span(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Payload patterns
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] mix32(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  // Every packet carries its own version number, so a beat from the wrong
  // packet or the wrong position never matches.
  function automatic logic [DATA_BITS-1:0] payload_beat(int unsigned version, int unsigned beat);
    logic [DATA_BITS-1:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = mix32(version * 32'h9E37_79B1 + beat * 32'h85EB_CA77 + k * 32'hC2B2_AE3D + 32'h1);
    end
    return data;
  endfunction

  function automatic logic [DATA_BITS-1:0] unwritten_beat(logic [ADDR_BITS-1:0] address);
    return {8{32'hBAD0_0000 ^ 32'(address[ADDR_BITS-1:5])}};
  endfunction

  // ---------------------------------------------------------------------------
  // Request and response fields
  // ---------------------------------------------------------------------------
  function automatic logic [REQ_BITS-1:0] make_request(op_t op, int unsigned id, int unsigned beats_m1,
                                                       logic [BLOCK_BITS-1:0] block);
    logic [REQ_BITS-1:0] data;
    data = '0;
    data[REQ_BLOCK_LO +: BLOCK_BITS] = block;
    data[REQ_BEATS_LO +: BEAT_BITS]  = BEAT_BITS'(beats_m1);
    data[REQ_OP_LO +: 2]             = op;
    data[REQ_ID_LO +: ID_BITS]       = ID_BITS'(id);
    return data;
  endfunction

  // Block number of a tag, set and slice, found by solving the slice hash
  // for bits 1:0.
  function automatic logic [BLOCK_BITS-1:0] block_of(int unsigned slice, int unsigned set, longint unsigned tag);
    logic [BLOCK_BITS-1:0] block;
    block = '0;
    block[42:10] = TAG_BITS'(tag);
    block[9:2]   = SET_BITS'(set);
    block[1:0]   = slice_of(block) ^ 2'(slice);
    return block;
  endfunction

  function automatic string op_name(op_t op);
    case (op)
      OP_READ:       return "READ";
      OP_WRITE:      return "WRITE";
      OP_FILL:       return "FILL";
      default:       return "INVALIDATE";
    endcase
  endfunction

  function automatic string status_name(int unsigned status);
    case (status)
      0:       return "MISS";
      1:       return "HIT";
      2:       return "INSTALLED";
      3:       return "UPDATED";
      4:       return "ALLOC_FAIL";
      5:       return "ECC_ERROR";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers seen by the bench's partners
  // ---------------------------------------------------------------------------
  class cbc_noc_transfer;
    logic [ADDR_BITS-1:0] address;
    int unsigned          len;
    logic [3:0]           qos;
    logic [DATA_BITS-1:0] beats[$];
    longint unsigned      cycle;
  endclass

  // Register access and bench step, each done by one service process
  class cbc_ahb_job;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size = 3'd2;
    bit          immediate;
    int unsigned group = 1;
    logic [31:0] rdata;
    int          result;
    bit          done;
  endclass

  class cbc_step_job;
    int          kind;
    int unsigned argument;
    bit          done;
  endclass

  class cbc_stream_packet;
    int unsigned          tid;
    logic [DATA_BITS-1:0] beats[$];
    longint unsigned      cycle;
  endclass

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_REGION_BASE    = 12'h040;
  localparam logic [11:0] REG_RING_BASE      = 12'h050;
  localparam logic [11:0] REG_RING_DESC_BASE = 12'h054;
  localparam logic [11:0] REG_RING_SIZE      = 12'h058;
  localparam logic [11:0] REG_RING_HEAD      = 12'h05C;
  localparam logic [11:0] REG_RING_TAIL      = 12'h060;
  localparam logic [11:0] REG_QOS            = 12'h064;
  localparam logic [11:0] REG_NOC_ERRORS     = 12'h068;
  localparam logic [11:0] REG_STAGING        = 12'h06C;
  localparam logic [11:0] REG_SLICE_STATUS   = 12'h080;
  localparam logic [11:0] REG_INJECT_LO      = 12'h084;
  localparam logic [11:0] REG_INJECT_HI      = 12'h088;
  localparam logic [11:0] REG_INJECT_GO      = 12'h08C;
  localparam logic [11:0] REG_REBUILD        = 12'h090;
  localparam logic [11:0] REG_STAT           = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4342_0001;

  function automatic logic [11:0] slice_reg(logic [11:0] base, int unsigned slice);
    return base + 12'(32 * slice);
  endfunction

  function automatic logic [11:0] stat_reg(int unsigned slice, int unsigned counter);
    return REG_STAT + 12'(64 * slice + 4 * counter);
  endfunction

endpackage
