// -----------------------------------------------------------------------------
// cbc_stream_source.sv
// Compression engine side of stream_in
// -----------------------------------------------------------------------------
module cbc_stream_source
  import cbc_pkg::*;
  import cbc_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 sample,
  input  logic                 rst_n,
  output logic [DATA_BITS-1:0] tdata,
  output logic [KEEP_BITS-1:0] tkeep,
  output logic                 tlast,
  output logic                 tvalid,
  input  logic                 tready
);

  int unsigned     valid_percent = 100;
  longint unsigned seed = 5;

  int unsigned     versions[$];
  int unsigned     lengths[$];
  int unsigned     beat;
  longint unsigned beats_sent;
  longint unsigned packets_sent;

  cbc_random       random;
  logic            tvalid_q;
  logic            taken;

  initial begin
    random = new(seed);
  end

  assign tvalid = tvalid_q & rst_n;
  assign tkeep  = '1;

  function automatic void push(int unsigned version, int unsigned beats_m1);
    versions.push_back(version);
    lengths.push_back(beats_m1);
  endfunction

  function automatic bit idle();
    return versions.size() == 0;
  endfunction

  function automatic int unsigned queued_beats();
    int unsigned total = 0;
    foreach (lengths[i]) begin
      total += lengths[i] + 1;
    end
    return total - beat;
  endfunction

  always @(posedge sample) begin
    taken <= 0;
    if (!rst_n) begin
      versions.delete();
      lengths.delete();
      beat = 0;
    end else if (tvalid && tready) begin
      taken <= 1;
      beats_sent++;
      if (beat == lengths[0]) begin
        void'(versions.pop_front());
        void'(lengths.pop_front());
        beat = 0;
        packets_sent++;
      end else begin
        beat++;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 0;
    end else if (!tvalid_q || taken) begin
      if (versions.size() > 0 && random.chance(valid_percent)) begin
        tvalid_q <= 1;
        tdata <= payload_beat(versions[0], beat);
        tlast <= (beat == lengths[0]);
      end else begin
        tvalid_q <= 0;
      end
    end
  end

endmodule
