// -----------------------------------------------------------------------------
// cbc_stream_sink.sv
// Compression engine side of stream_out
// -----------------------------------------------------------------------------
module cbc_stream_sink
  import cbc_pkg::*;
  import cbc_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 sample,
  input  logic                 rst_n,
  input  logic [DATA_BITS-1:0] tdata,
  input  logic [KEEP_BITS-1:0] tkeep,
  input  logic                 tlast,
  input  logic [ID_BITS-1:0]   tid,
  input  logic                 tvalid,
  output logic                 tready
);

  int unsigned      ready_percent = 100;
  bit               stall;
  longint unsigned  seed = 7;

  cbc_stream_packet current;
  cbc_stream_packet done[$];
  longint unsigned  beats_taken;
  bit               record_beats;
  longint unsigned  beat_cycles[$];

  cbc_random            random;
  logic                 tready_q;
  logic                 last_tvalid;
  logic                 last_tready;
  logic [DATA_BITS-1:0] last_tdata;
  logic                 last_tlast;
  logic [ID_BITS-1:0]   last_tid;

  initial begin
    random = new(seed);
  end

  assign tready = tready_q & rst_n;

  function automatic bit idle();
    return current == null;
  endfunction

  always @(posedge sample) begin
    if (!rst_n) begin
      current = null;
      last_tvalid = 0;
    end else begin
      if (last_tvalid && !last_tready
          && (!tvalid || tdata !== last_tdata || tlast !== last_tlast || tid !== last_tid)) begin
        cbc_report::fail("stream_out", "a beat changed or fell before it was accepted");
      end
      if (tvalid && tkeep !== '1) begin
        cbc_report::fail("stream_out", $sformatf("TKEEP is 0x%08h, not all ones", tkeep));
      end
      last_tvalid = tvalid;
      last_tready = tready;
      last_tdata = tdata;
      last_tlast = tlast;
      last_tid = tid;

      if (tvalid && tready) begin
        beats_taken++;
        if (record_beats) begin
          beat_cycles.push_back(core_cycle);
        end
        if (current == null) begin
          current = new();
          current.tid = tid;
        end else if (tid != current.tid) begin
          cbc_report::fail("stream_out", $sformatf("TID changes from %0d to %0d inside a packet", current.tid, tid));
        end
        current.beats.push_back(tdata);
        if (tlast) begin
          current.cycle = core_cycle;
          done.push_back(current);
          current = null;
        end
      end
    end
  end

  always @(negedge clk) begin
    tready_q <= !stall && random.chance(ready_percent);
  end

endmodule
