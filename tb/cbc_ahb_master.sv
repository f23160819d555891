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
  longint unsigned seed = 17;

  cbc_random   random;
  bit          busy;
  bit          data_phase;
  logic        hsel_q;
  logic [1:0]  htrans_q;
  int unsigned accesses;
  int unsigned error_responses;
  int unsigned last_wait_states;

  // The master shares fab_rst_n, so it is idle while the fabric is in reset
  assign hsel   = hsel_q & rst_n;
  assign htrans = rst_n ? htrans_q : IDLE;

  // The slave takes a transfer from the third cycle after fab_rst_n rises.
  // An address phase is presented after the second rising edge at the
  // earliest, because one taken earlier meets the slave still in reset and
  // ends OKAY with stale read data.
  int unsigned edges_up;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_up = 0;
    end else if (edges_up < 2) begin
      edges_up++;
    end
  end

  initial begin
    random = new(seed);
    hsel_q = 0;
    htrans_q = IDLE;
    haddr = '0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Address and control of an IDLE cycle carry random values, which the
  // slave must ignore, and so does HWDATA outside the data phase of a write.
  function automatic void scramble(bit keep_wdata);
    hsel_q = random.chance(50);
    htrans_q = IDLE;
    haddr = 12'(random.next());
    hwrite = random.chance(50);
    hsize = random.chance(50) ? 3'd2 : 3'(random.next());
    if (!keep_wdata) begin
      hwdata = random.next();
    end
  endfunction

  function automatic void present(bit write, logic [11:0] address, logic [2:0] size);
    hsel_q = 1;
    htrans_q = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
  endfunction

  always @(negedge clk) begin
    if (!busy) begin
      scramble(0);
    end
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
      while (edges_up < 2) begin
        @(negedge clk);
      end
    end

    // Address phase
    present(write, address, size);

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
    forever begin
      @(negedge clk);
      scramble(write);
      if (write) begin
        hwdata = wdata;
      end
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
    last_wait_states = waited;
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

  // Back-to-back transfers: the address phase of each one overlaps the data
  // phase of the one before and is held while HREADYOUT is low.
  task automatic back_to_back(input bit write[$], input logic [11:0] address[$], input logic [31:0] wdata[$],
                          output logic [31:0] rdata[$], output int result[$]);
    int          count = address.size();
    int          current = -1;
    int          pending = 0;
    int unsigned waited = 0;
    bit          error_cycle = 0;

    busy = 1;
    rdata.delete();
    result.delete();
    for (int i = 0; i < count; i++) begin
      rdata.push_back('0);
      result.push_back(ABANDONED);
    end
    while (!rst_n) begin
      @(posedge sample);
    end
    @(negedge clk);
    while (edges_up < 2) begin
      @(negedge clk);
    end
    present(write[0], address[0], 3'd2);

    forever begin
      @(posedge sample);
      if (!rst_n) begin
        break;
      end

      // Data phase still waiting, next address phase held
      if (current >= 0 && !hreadyout) begin
        if (hresp) begin
          error_cycle = 1;
        end else if (error_cycle) begin
          cbc_report::fail("ahb", $sformatf("HRESP fell inside the ERROR response to 0x%03h", address[current]));
        end
        waited++;
        if (waited > timeout) begin
          cbc_report::fail("ahb", $sformatf("back-to-back %s of 0x%03h still waits after %0d cycles",
                                            write[current] ? "write" : "read", address[current], waited));
          break;
        end
        @(negedge clk);
        if (!write[current]) begin
          hwdata = random.next();
        end
        if (pending < 0) begin
          scramble(1);
        end
        continue;
      end

      // Transfer done, the presented one enters its data phase
      if (current >= 0) begin
        accesses++;
        rdata[current] = hrdata;
        if (hresp) begin
          error_responses++;
          result[current] = ERROR;
          if (!error_cycle) begin
            cbc_report::fail("ahb", $sformatf("ERROR response to 0x%03h lasted one cycle, not two", address[current]));
          end
        end else begin
          result[current] = OKAY;
        end
      end
      current = pending;
      pending = -1;
      waited = 0;
      error_cycle = 0;
      data_phase = current >= 0;
      if (current < 0) begin
        break;
      end
      @(negedge clk);
      if (current + 1 < count) begin
        pending = current + 1;
        present(write[pending], address[pending], 3'd2);
      end else begin
        scramble(1);
      end
      hwdata = write[current] ? wdata[current] : random.next();
    end
    data_phase = 0;
    busy = 0;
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
