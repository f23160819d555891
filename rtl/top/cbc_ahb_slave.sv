// -----------------------------------------------------------------------------
// cbc_ahb_slave.sv
// AHB-Lite front end and request toggle
// -----------------------------------------------------------------------------
module cbc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Request to the core domain, held until acknowledged
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,

  // Acknowledge from the core domain
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE        = 3'd0,
    STATE_LAUNCH      = 3'd1,
    STATE_WAIT        = 3'd2,
    STATE_DONE        = 3'd3,
    STATE_ERROR_FIRST = 3'd4,
    STATE_ERROR_LAST  = 3'd5
  } state_t;

  state_t      state;
  logic        core_running;
  logic        ack_sync;
  logic        ack_late;
  logic        at_rest;
  logic        address_phase;
  logic        access_ok;
  logic [31:0] read_data;

  // ---------------------------------------------------------------------------
  // Core reset and acknowledge crossings
  // ---------------------------------------------------------------------------
  cbc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  cbc_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // The acknowledge takes one stage more than the core reset indicator, so a
  // toggle cleared by the core reset is never seen before the reset itself.
  always_ff @(posedge clk) begin
    ack_late <= ack_sync;
  end

  // A stale acknowledge after a reset keeps the handshake out of rest, and
  // accesses get ERROR until it settles.
  assign at_rest = (ack_late == req_toggle);

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  function automatic logic mapped(input logic [9:0] word);
    logic [3:0] index;
    index = word[3:0];
    if (word[9:1] == 9'd0) begin
      return 1'b1;                          // ID, STATUS
    end else if (word[9:4] == 6'd1) begin
      return index <= 4'd11;                // payload engine, 0x040 to 0x06C
    end else if (word[9:5] == 5'd1) begin
      return word[2:0] <= 3'd4;             // slice windows, 0x080 to 0x0FC
    end else if (word[9:6] == 4'd1) begin
      return index <= 4'd9;                 // statistics, 0x100 to 0x1FC
    end
    return 1'b0;
  endfunction

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1]
                      && (state == STATE_IDLE || state == STATE_DONE || state == STATE_ERROR_LAST);

  assign access_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && mapped(ahb_haddr[11:2])
                  && core_running && at_rest;

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE, STATE_DONE, STATE_ERROR_LAST: begin
          if (address_phase) begin
            state <= access_ok ? STATE_LAUNCH : STATE_ERROR_FIRST;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_LAUNCH: begin
          state <= core_running ? STATE_WAIT : STATE_ERROR_FIRST;
        end
        STATE_WAIT: begin
          if (!core_running) begin
            state <= STATE_ERROR_FIRST;
          end else if (at_rest) begin
            state <= STATE_DONE;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_LAST;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request toggle and held request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      req_toggle <= 1'b0;
    end else if (state == STATE_LAUNCH) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      req_addr  <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
    if (state == STATE_LAUNCH) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT && core_running && at_rest) begin
      read_data <= ack_rdata;
    end
  end

  // Ready high and OKAY while in reset, also with the clock stopped
  assign ahb_hrdata    = read_data;
  assign ahb_hreadyout = !rst_n || state == STATE_IDLE || state == STATE_DONE || state == STATE_ERROR_LAST;
  assign ahb_hresp     = rst_n && (state == STATE_ERROR_FIRST || state == STATE_ERROR_LAST);

endmodule
