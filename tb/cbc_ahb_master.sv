// -----------------------------------------------------------------------------
// cbc_ahb_master.sv
// AHB-Lite master for register accesses
// -----------------------------------------------------------------------------
module cbc_ahb_master
  import cbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        sample,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Outcome of an access
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int ABANDONED = 2;

  int unsigned timeout = 300;

  bit          busy;
  bit          data_phase;
  logic        hsel_q;
  logic [1:0]  htrans_q;
  int unsigned accesses;
  int unsigned error_responses;

  // The master shares fab_rst_n, so it is idle while the fabric is in reset
  assign hsel   = hsel_q & rst_n;
  assign htrans = rst_n ? htrans_q : IDLE;

  initial begin
    hsel_q = 0;
    htrans_q = IDLE;
    haddr = '0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output int result,
                        input bit immediate = 0);
    int unsigned waited = 0;
    bit          error_cycle = 0;

    busy = 1;
    rdata = '0;
    if (!immediate) begin
      while (!rst_n) begin
        @(posedge sample);
      end
      @(negedge clk);
    end

    // Address phase
    hsel_q = 1;
    htrans_q = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;

    // An access started at the sample point is taken at the coming edge
    if (!immediate) begin
      @(posedge sample);
    end
    if (!rst_n) begin
      hsel_q = 0;
      htrans_q = IDLE;
      result = ABANDONED;
      busy = 0;
      return;
    end

    // Data phase
    data_phase = 1;
    @(negedge clk);
    hsel_q = 0;
    htrans_q = IDLE;
    hwdata = wdata;
    forever begin
      @(posedge sample);
      if (!rst_n) begin
        data_phase = 0;
        result = ABANDONED;
        busy = 0;
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_cycle = 1;
      end else if (error_cycle) begin
        cbc_report::fail("ahb", $sformatf("HRESP fell inside the ERROR response to 0x%03h", address));
      end
      waited++;
      if (waited > timeout) begin
        cbc_report::fail("ahb", $sformatf("%s of 0x%03h still waits after %0d cycles",
                                          write ? "write" : "read", address, waited));
        data_phase = 0;
        result = ABANDONED;
        busy = 0;
        return;
      end
    end
    data_phase = 0;
    busy = 0;
    accesses++;
    rdata = hrdata;
    if (hresp) begin
      error_responses++;
      result = ERROR;
      if (!error_cycle) begin
        cbc_report::fail("ahb", $sformatf("ERROR response to 0x%03h lasted one cycle, not two", address));
      end
    end else begin
      result = OKAY;
    end
  endtask

  // Idle bus and fabric reset: zero-wait OKAY. The data phase is judged as
  // it stood at the falling edge, since the access task ends it at the same
  // sample as this check.
  bit data_phase_cycle;

  always @(negedge clk) begin
    data_phase_cycle <= data_phase;
  end

  always @(posedge sample) begin
    if (!data_phase_cycle && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      cbc_report::fail("ahb", $sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase%s",
                                        hreadyout, hresp, rst_n ? "" : " during fabric reset"));
    end
  end

endmodule
