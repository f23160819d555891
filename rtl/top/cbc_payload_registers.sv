// -----------------------------------------------------------------------------
// cbc_payload_registers.sv
// Payload engine registers and writeback ring pointers
// -----------------------------------------------------------------------------
module cbc_payload_registers
  import cbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register bus
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [3:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Configuration
  output logic [3:0][16:0] region_base,
  output logic [17:0]      ring_base,
  output logic [26:0]      ring_desc_base,
  output logic [11:0]      qos,

  // Writeback ring
  input  logic             ring_reserve,
  input  logic             ring_start,
  input  logic             ring_done,
  output logic             ring_full,
  output logic [7:0]       ring_slot,

  // Status
  input  logic [1:0]       error_count,
  input  logic [9:0]       ingress_beats,
  input  logic [9:0]       egress_beats
);

  // ---------------------------------------------------------------------------
  // Register indices
  // ---------------------------------------------------------------------------
  localparam logic [3:0] REG_RING_BASE      = 4'd4;
  localparam logic [3:0] REG_RING_DESC_BASE = 4'd5;
  localparam logic [3:0] REG_RING_SIZE      = 4'd6;
  localparam logic [3:0] REG_RING_HEAD      = 4'd7;
  localparam logic [3:0] REG_RING_TAIL      = 4'd8;
  localparam logic [3:0] REG_QOS            = 4'd9;
  localparam logic [3:0] REG_NOC_ERRORS     = 4'd10;
  localparam logic [3:0] REG_STAGING        = 4'd11;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [26:0] access_data;
  logic        access_clk;
  logic [3:0]  ring_size;
  logic [15:0] ring_head;
  logic [15:0] ring_tail;
  logic [15:0] ring_issued;
  logic [15:0] ring_next;
  logic [15:0] ring_slots;
  logic [7:0]  ring_mask;
  logic [31:0] noc_errors;
  logic [9:0]  ingress_held;
  logic [9:0]  egress_held;
  logic [31:0] read_value;
  logic        config_clk;
  logic        read_clk;

  // ---------------------------------------------------------------------------
  // Access register
  // ---------------------------------------------------------------------------
  // The access is taken into a register first and answered one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      access_valid <= reg_valid;
      reg_ack      <= access_valid;
    end
  end

  cbc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_data  <= reg_wdata[26:0];
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  // Reset runs through the same gate, so the gate opens while rst_n is low
  cbc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((access_valid && access_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      region_base    <= '0;
      ring_base      <= '0;
      ring_desc_base <= '0;
      ring_size      <= '0;
      ring_tail      <= '0;
      qos            <= '0;
    end else begin
      case (access_addr)
        4'd0,
        4'd1,
        4'd2,
        4'd3:               region_base[access_addr[1:0]] <= access_data[16:0];
        REG_RING_BASE:      ring_base      <= access_data[17:0];
        REG_RING_DESC_BASE: ring_desc_base <= access_data[26:0];
        REG_RING_SIZE:      ring_size      <= access_data[3:0];
        REG_RING_TAIL:      ring_tail      <= access_data[15:0];
        REG_QOS:            qos            <= access_data[11:0];
        default:            ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Writeback ring
  // ---------------------------------------------------------------------------
  // Issued counts evictions accepted by dispatch, so that the full test covers
  // those still being written. Next is the slot of the next eviction to start.
  assign ring_slots = 16'd1 << ring_size;
  assign ring_mask  = (ring_size >= 4'd8) ? 8'hff : 8'(ring_slots - 16'd1);
  assign ring_full  = (ring_issued - ring_tail) == ring_slots;
  assign ring_slot  = ring_next[7:0] & ring_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head   <= '0;
      ring_issued <= '0;
      ring_next   <= '0;
    end else begin
      if (ring_done) begin
        ring_head <= ring_head + 1'b1;
      end
      if (ring_reserve) begin
        ring_issued <= ring_issued + 1'b1;
      end
      if (ring_start) begin
        ring_next <= ring_next + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error count and occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_errors   <= '0;
      ingress_held <= '0;
      egress_held  <= '0;
    end else begin
      noc_errors   <= noc_errors + 32'(error_count);
      ingress_held <= ingress_beats;
      egress_held  <= egress_beats;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (access_addr)
      4'd0,
      4'd1,
      4'd2,
      4'd3:               read_value = 32'(region_base[access_addr[1:0]]);
      REG_RING_BASE:      read_value = 32'(ring_base);
      REG_RING_DESC_BASE: read_value = 32'(ring_desc_base);
      REG_RING_SIZE:      read_value = 32'(ring_size);
      REG_RING_HEAD:      read_value = 32'(ring_head);
      REG_RING_TAIL:      read_value = 32'(ring_tail);
      REG_QOS:            read_value = 32'(qos);
      REG_NOC_ERRORS:     read_value = noc_errors;
      REG_STAGING:        read_value = {6'b0, egress_held, 6'b0, ingress_held};
      default:            read_value = '0;
    endcase
  end

  cbc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

endmodule
