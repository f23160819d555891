// -----------------------------------------------------------------------------
// cbc_egress_staging.sv
// NoC read staging, stream output bus and eviction beats
// -----------------------------------------------------------------------------
module cbc_egress_staging
  import cbc_pkg::*;
#(
  parameter int LINK_DEPTH  = 7,
  parameter int EVICT_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // NoC read data
  input  logic          noc_rvalid,
  input  logic [255:0]  noc_rdata,

  // Drain head from dispatch
  input  logic          drain_valid,
  input  logic          drain_evict,
  input  logic [1:0]    drain_slice,
  input  logic [8:0]    drain_beats_m1,
  input  logic [40:0]   drain_payload,
  output logic          drain_done,

  // Writeback ring
  input  logic [17:0]   ring_base,
  input  logic [26:0]   ring_desc_base,
  input  logic [7:0]    ring_slot,
  output logic          ring_start,

  // Eviction bursts towards the write channel
  output logic          evict_burst_valid,
  output logic [39:0]   evict_burst_addr,
  output logic [5:0]    evict_burst_len_m1,
  output logic          evict_burst_descriptor,
  output logic [1:0]    evict_burst_slice,
  input  logic          evict_burst_ready,
  output logic          evict_data_valid,
  output logic [255:0]  evict_data,
  input  logic          evict_data_pop,

  // Westbound stream bus
  output logic          link_valid,
  output logic          link_last,
  output logic [11:0]   link_id,
  output logic [255:0]  link_data,
  input  logic          link_credit,

  // Occupancy
  output logic          read_beat,
  output logic [9:0]    held_beats
);

  localparam int CREDIT_BITS = $clog2(LINK_DEPTH + 1);
  localparam int EVICT_BITS  = $clog2(EVICT_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Writer
  logic                    write_valid;
  logic [255:0]            write_data;
  logic                    write_clk;
  logic [9:0]              write_ptr;
  logic                    write_deferred;
  logic                    deferred_valid;
  logic [7:0]              deferred_addr;
  logic [255:0]            deferred_data;
  logic                    deferred_clk;

  // Reader
  logic [9:0]              read_ptr;
  logic [9:0]              staged_beats;
  logic [9:0]              sram_beats;
  logic [8:0]              drain_index;
  logic [2:0]              drain_unit;
  logic                    drain_last;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    stream_go;

  // Eviction
  logic                    burst_active;
  logic                    descriptor_phase;
  logic [7:0]              slot;
  logic [7:0]              current_slot;
  logic [5:0]              burst_len_m1;
  logic                    burst_end;
  logic                    evict_room;
  logic                    evict_go;
  logic                    descriptor_go;
  logic [EVICT_BITS-1:0]   evict_count;
  logic [1:0]              block_low;
  logic [42:0]             block;
  logic [53:0]             descriptor;
  logic                    descriptor_clk;

  // Read pipeline
  logic                    read_valid;
  logic                    read_bank;
  logic                    read_evict;
  logic                    read_descriptor;
  logic                    read_last;
  logic [11:0]             read_id;
  logic [1:0][255:0]       bank_read_data;
  logic [255:0]            sram_data;
  logic                    link_clk;

  // ---------------------------------------------------------------------------
  // Read data register and writer
  // ---------------------------------------------------------------------------
  // Space for every burst is reserved when it is asked for, so R beats are
  // always taken. The write pointer counts them, including one deferred beat
  // that the SRAM does not hold yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_ptr   <= '0;
    end else begin
      write_valid <= noc_rvalid;
      if (write_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  cbc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (noc_rvalid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= noc_rdata;
  end

  // A beat whose bank the reader takes is written in the next cycle, when
  // the reader has moved to the other bank.
  assign write_deferred = write_valid && (stream_go || evict_go) && read_ptr[0] == write_ptr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= write_deferred;
    end
  end

  cbc_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (write_deferred),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_addr <= write_ptr[8:1];
    deferred_data <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  assign staged_beats  = write_ptr - read_ptr;
  assign sram_beats    = staged_beats - 10'(deferred_valid);
  assign drain_unit    = drain_index[8:6];
  assign drain_last    = drain_index == drain_beats_m1;

  // READ beats go west as soon as they are held
  assign stream_go = drain_valid && !drain_evict
                  && sram_beats != '0
                  && credits != '0;

  // An eviction burst is asked for only once all its beats are held, then
  // its beats are read into the eviction buffer. The descriptor follows the
  // last burst as a burst of its own.
  assign burst_len_m1 = (drain_unit == units_of(drain_beats_m1)) ? drain_beats_m1[5:0] : 6'd63;
  assign burst_end    = drain_last || drain_index[5:0] == 6'd63;
  assign evict_room   = (evict_count + EVICT_BITS'(read_valid && read_evict)) < EVICT_BITS'(EVICT_DEPTH);
  assign slot         = (drain_index == '0) ? ring_slot : current_slot;

  assign evict_go = drain_valid && drain_evict && burst_active
                 && sram_beats != '0
                 && evict_room;

  assign evict_burst_valid      = drain_valid && drain_evict && !burst_active
                               && (descriptor_phase ? evict_room : sram_beats > 10'(burst_len_m1));
  assign evict_burst_descriptor = descriptor_phase;
  assign evict_burst_len_m1     = descriptor_phase ? 6'd0 : burst_len_m1;
  assign evict_burst_slice      = drain_slice;
  assign evict_burst_addr       = descriptor_phase ? {ring_desc_base, current_slot, 5'b0}
                                                   : {ring_base, slot, drain_unit, 11'b0};

  assign descriptor_go = evict_burst_valid && evict_burst_ready && descriptor_phase;
  assign ring_start    = evict_burst_valid && evict_burst_ready && !descriptor_phase && drain_index == '0;

  assign drain_done = (stream_go && drain_last) || descriptor_go;
  assign read_beat  = stream_go || evict_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr         <= '0;
      drain_index      <= '0;
      credits          <= CREDIT_BITS'(LINK_DEPTH);
      burst_active     <= 1'b0;
      descriptor_phase <= 1'b0;
    end else begin
      if (stream_go || evict_go) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (drain_done) begin
        drain_index <= '0;
      end else if (stream_go || evict_go) begin
        drain_index <= drain_index + 1'b1;
      end
      credits <= credits - CREDIT_BITS'(stream_go) + CREDIT_BITS'(link_credit);
      if (evict_burst_valid && evict_burst_ready && !descriptor_phase) begin
        burst_active <= 1'b1;
      end else if (evict_go && burst_end) begin
        burst_active <= 1'b0;
      end
      if (evict_go && drain_last) begin
        descriptor_phase <= 1'b1;
      end else if (descriptor_go) begin
        descriptor_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_start) begin
      current_slot <= ring_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------
  // The slice keeps tag and set only. The low two block bits are recovered
  // from the slice number, which is the XOR of all 2-bit fields.
  always_comb begin
    block_low = drain_slice;
    for (int i = 0; i < 40; i += 2) begin
      block_low ^= drain_payload[i +: 2];
    end
    block_low[0] ^= drain_payload[40];
  end

  assign block = {drain_payload, block_low};

  cbc_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_go),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= {drain_slice, drain_beats_m1, block};
  end

  // ---------------------------------------------------------------------------
  // Staging banks, alternating by beat
  // ---------------------------------------------------------------------------
  // The reader has the bank first, so it never waits on the writer whatever
  // their phase. A deferred beat lies in the bank that the reader left.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         deferred_write;
    logic         direct_write;
    logic         bank_write;
    logic         bank_read;
    logic [7:0]   bank_addr;
    logic [255:0] bank_data;

    assign deferred_write = deferred_valid && write_ptr[0] != 1'(b);
    assign direct_write   = write_valid && !write_deferred && write_ptr[0] == 1'(b);
    assign bank_write     = deferred_write || direct_write;
    assign bank_read      = (stream_go || evict_go) && read_ptr[0] == 1'(b);
    assign bank_addr      = bank_read ? read_ptr[8:1] : deferred_write ? deferred_addr : write_ptr[8:1];
    assign bank_data      = deferred_write ? deferred_data : write_data;

    for (genvar h = 0; h < 2; h++) begin : g_half
      cbc_sram_256x128 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (bank_write || bank_read),
        .write       (bank_write),
        .addr        (bank_addr),
        .write_data  (bank_data[h*128 +: 128]),
        .read_data   (bank_read_data[b][h*128 +: 128])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      read_valid <= stream_go || evict_go || descriptor_go;
      link_valid <= read_valid && !read_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_go || evict_go || descriptor_go) begin
      read_bank       <= read_ptr[0];
      read_evict      <= drain_evict;
      read_descriptor <= descriptor_go;
      read_last       <= drain_last;
      read_id         <= drain_payload[11:0];
    end
  end

  assign sram_data = bank_read_data[read_bank];

  // Westbound bus register
  cbc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (read_valid && !read_evict),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_last <= read_last;
    link_id   <= read_id;
    link_data <= sram_data;
  end

  // Eviction beats for the write channel
  cbc_payload_buffer #(
    .WIDTH (256),
    .DEPTH (EVICT_DEPTH)
  ) u_evict_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (read_valid && read_evict),
    .push_data (read_descriptor ? 256'(descriptor) : sram_data),
    .pop       (evict_data_pop),
    .head_data (evict_data),
    .empty     (),
    .count     (evict_count)
  );

  assign evict_data_valid = evict_count != '0;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beats <= '0;
    end else begin
      held_beats <= staged_beats + 10'(write_valid);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) deferred_valid |-> !((stream_go || evict_go) && read_ptr[0] != write_ptr[0]));

endmodule
