// -----------------------------------------------------------------------------
// cbc_slice_regs.sv
// Slice registers, error injection and rebuild control
// -----------------------------------------------------------------------------
module cbc_slice_regs
  import cbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Register bus
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [SREG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Status
  input  logic [12:0]               free_units,
  input  logic                      busy,
  input  logic                      empty,
  input  logic                      idle,
  input  logic                      parity_error,
  input  logic                      ready,

  // Error injection
  output logic [CODE_BITS-1:0]      inject_mask,
  output logic                      inject_armed,
  output logic                      inject_one,
  output logic                      inject_many,
  input  logic                      inject_consumed,

  // Free-list rebuild
  input  logic                      alloc_busy,
  output logic                      rebuild,
  output logic                      rebuilding
);

  logic access_write;
  logic write_low;
  logic write_high;
  logic write_go;
  logic write_rebuild;
  logic rebuild_accept;
  logic rebuild_accepted;
  logic rebuild_refused;
  logic rebuild_seen_busy;
  logic low_clk;
  logic high_clk;
  logic read_clk;
  logic [31:0] inject_low;
  logic [31:0] inject_high;

  assign access_write  = reg_valid && reg_write;
  assign write_low     = access_write && (reg_addr == SREG_INJECT_LO);
  assign write_high    = access_write && (reg_addr == SREG_INJECT_HI);
  assign write_go      = access_write && (reg_addr == SREG_INJECT_GO);
  assign write_rebuild = access_write && (reg_addr == SREG_REBUILD);

  // A rebuild needs a slice with no valid block and nothing in flight
  assign rebuild_accept = write_rebuild && ready && !busy && empty && idle;

  // ---------------------------------------------------------------------------
  // Injection mask
  // ---------------------------------------------------------------------------
  cbc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  cbc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_high || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      inject_low <= '0;
    end else begin
      inject_low <= reg_wdata;
    end
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      inject_high <= '0;
    end else begin
      inject_high <= reg_wdata;
    end
  end

  assign inject_mask = {inject_high, inject_low};

  // Weight of the mask by bytes, to keep the check shallow
  logic [7:0] group_any;
  logic [7:0] group_many;
  logic       several_groups;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [7:0] bits;
      bits              = inject_mask[group*8 +: 8];
      group_any[group]  = |bits;
      group_many[group] = (bits & (bits - 8'd1)) != 8'd0;
    end
    several_groups = (group_any & (group_any - 8'd1)) != 8'd0;
  end

  // Arming, and the weight of the mask, which tells a forwarded write
  // whether it will read back corrected or not at all
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_one   <= 1'b0;
      inject_many  <= 1'b0;
    end else begin
      if (write_go) begin
        inject_armed <= 1'b1;
      end else if (inject_consumed) begin
        inject_armed <= 1'b0;
      end
      inject_one  <= (|group_any) && !(|group_many) && !several_groups;
      inject_many <= (|group_many) || several_groups;
    end
  end

  // ---------------------------------------------------------------------------
  // Rebuild
  // ---------------------------------------------------------------------------
  // Issue stays blocked from acceptance until the allocator has been seen
  // busy and then idle again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild           <= 1'b0;
      rebuilding        <= 1'b0;
      rebuild_seen_busy <= 1'b0;
      rebuild_accepted  <= 1'b0;
      rebuild_refused   <= 1'b0;
    end else begin
      rebuild <= rebuild_accept;
      if (rebuild_accept) begin
        rebuilding        <= 1'b1;
        rebuild_seen_busy <= 1'b0;
      end else if (rebuilding) begin
        if (alloc_busy) begin
          rebuild_seen_busy <= 1'b1;
        end else if (rebuild_seen_busy) begin
          rebuilding <= 1'b0;
        end
      end
      if (write_rebuild) begin
        rebuild_accepted <= rebuild_accept;
        rebuild_refused  <= !rebuild_accept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_valid;
    end
  end

  // Read data is taken with the access and held until the next one, because
  // the register link sends it out a nibble at a time.
  cbc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (reg_addr)
      SREG_STATUS: begin
        reg_rdata <= {10'd0, inject_armed, ready, parity_error, idle, empty, busy, 3'd0, free_units};
      end
      SREG_INJECT_LO: begin
        reg_rdata <= inject_mask[31:0];
      end
      SREG_INJECT_HI: begin
        reg_rdata <= inject_mask[63:32];
      end
      SREG_REBUILD: begin
        reg_rdata <= {30'd0, rebuild_refused, rebuild_accepted};
      end
      default: begin
        reg_rdata <= '0;
      end
    endcase
  end

endmodule
