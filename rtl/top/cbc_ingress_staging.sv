// -----------------------------------------------------------------------------
// cbc_ingress_staging.sv
// Stream input staging, packet pairing and eastbound install bus
// -----------------------------------------------------------------------------
module cbc_ingress_staging
  import cbc_pkg::*;
#(
  parameter int ORDER_DEPTH  = 32,
  parameter int LENGTH_DEPTH = 16,
  parameter int KIND_DEPTH   = 4,
  parameter int LINK_DEPTH   = 7
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Compressed stream in
  input  logic [255:0]    stream_in_tdata,
  input  logic            stream_in_tlast,
  input  logic            stream_in_tvalid,
  output logic            stream_in_tready,

  // Order of accepted WRITE and FILL requests
  input  logic [1:0]      order_push,
  input  logic [1:0][1:0] order_slice,
  output logic            order_full,

  // Packet kinds from dispatch, one credit per queue place
  input  logic            kind_valid,
  input  logic [1:0]      kind_slice,
  input  logic            kind_drop,
  output logic [3:0]      kind_credit,

  // Eastbound install bus, with each beat announced one cycle ahead of it
  output logic            beat_valid,
  output logic            beat_first,
  output logic [1:0]      beat_slice,
  output logic            link_valid,
  output logic [255:0]    link_data,
  input  logic            link_credit,

  // Occupancy for the STAGING register
  output logic [9:0]      held_beats
);

  localparam int BEATS            = 512;
  localparam int ORDER_PTR_BITS   = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);
  localparam int LENGTH_COUNT_BITS = $clog2(LENGTH_DEPTH + 1);
  localparam int CREDIT_BITS      = $clog2(LINK_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Input register and writer
  logic                         input_valid;
  logic                         input_last;
  logic [255:0]                 input_data;
  logic                         input_clk;
  logic                         stream_accept;
  logic [9:0]                   write_ptr;
  logic [8:0]                   write_index;
  logic                         input_deferred;
  logic                         deferred_valid;
  logic [7:0]                   deferred_addr;
  logic [255:0]                 deferred_data;
  logic                         deferred_clk;

  // Packet lengths of complete packets
  logic [8:0]                   length_head;
  logic                         length_empty;
  logic [LENGTH_COUNT_BITS-1:0] length_count;
  logic                         length_pop;

  // Order queue
  logic [ORDER_DEPTH-1:0][1:0]  order_entries;
  logic [ORDER_PTR_BITS-1:0]    order_write_ptr;
  logic [ORDER_PTR_BITS-1:0]    order_read_ptr;
  logic [ORDER_COUNT_BITS-1:0]  order_count;
  logic [1:0]                   order_head;
  logic                         order_pop;

  // Packet kind queues
  logic [3:0]                   kind_head;
  logic [3:0]                   kind_empty;
  logic [3:0]                   kind_pop;

  // Reader
  logic [9:0]                   read_ptr;
  logic [8:0]                   read_index;
  logic [9:0]                   staged_beats;
  logic [9:0]                   sram_beats;
  logic [CREDIT_BITS-1:0]       credits;
  logic                         packet_known;
  logic                         packet_drop;
  logic                         packet_complete;
  logic                         unit_present;
  logic                         forward;
  logic                         forward_last;
  logic                         drop;
  logic [9:0]                   drop_beats;
  logic                         packet_done;

  // Read pipeline
  logic                         read_bank;
  logic [1:0][255:0]            bank_read_data;
  logic                         link_clk;

  // ---------------------------------------------------------------------------
  // Stream input register
  // ---------------------------------------------------------------------------
  // Ready is a register and counts the beat taken in its own cycle as held
  // and as a packet end, so that it is never late. Room that the reader
  // frees in the same cycle shows one cycle later.
  assign staged_beats  = write_ptr - read_ptr;
  assign sram_beats    = staged_beats - 10'(deferred_valid);
  assign stream_accept = stream_in_tvalid && stream_in_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid      <= 1'b0;
      stream_in_tready <= 1'b0;
    end else begin
      input_valid      <= stream_accept;
      stream_in_tready <= (11'(staged_beats) + 11'(input_valid) + 11'(stream_accept)) < 11'(BEATS)
                       && (length_count + LENGTH_COUNT_BITS'(input_valid && input_last) + LENGTH_COUNT_BITS'(stream_accept))
                          < LENGTH_COUNT_BITS'(LENGTH_DEPTH);
    end
  end

  cbc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (stream_accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_last <= stream_in_tlast;
    input_data <= stream_in_tdata;
  end

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  // The write pointer counts beats taken in, including one deferred beat that
  // the SRAM does not hold yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      write_index <= '0;
    end else if (input_valid) begin
      write_ptr   <= write_ptr + 1'b1;
      write_index <= input_last ? '0 : write_index + 1'b1;
    end
  end

  // A beat whose bank the reader takes is written in the next cycle, when
  // the reader has moved to the other bank.
  assign input_deferred = input_valid && forward && read_ptr[0] == write_ptr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= input_deferred;
    end
  end

  cbc_clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (input_deferred),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_addr <= write_ptr[8:1];
    deferred_data <= input_data;
  end

  cbc_fifo #(
    .WIDTH (9),
    .DEPTH (LENGTH_DEPTH)
  ) u_lengths (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid && input_last),
    .push_data (write_index),
    .pop       (length_pop),
    .head_data (length_head),
    .empty     (length_empty),
    .full      (),
    .count     (length_count)
  );

  // ---------------------------------------------------------------------------
  // Order queue, up to two pushes a cycle
  // ---------------------------------------------------------------------------
  assign order_head = order_entries[order_read_ptr];
  assign order_full = order_count > ORDER_COUNT_BITS'(ORDER_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_ptr <= '0;
      order_read_ptr  <= '0;
      order_count     <= '0;
    end else begin
      order_write_ptr <= order_write_ptr + ORDER_PTR_BITS'(order_push[0]) + ORDER_PTR_BITS'(order_push[1]);
      if (order_pop) begin
        order_read_ptr <= order_read_ptr + 1'b1;
      end
      order_count <= order_count
                   + ORDER_COUNT_BITS'(order_push[0])
                   + ORDER_COUNT_BITS'(order_push[1])
                   - ORDER_COUNT_BITS'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push[0]) begin
      order_entries[order_write_ptr] <= order_slice[0];
    end
    if (order_push[1]) begin
      order_entries[order_write_ptr + ORDER_PTR_BITS'(order_push[0])] <= order_slice[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Packet kind queues, one per slice
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_kind
    cbc_fifo #(
      .WIDTH (1),
      .DEPTH (KIND_DEPTH)
    ) u_kinds (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (kind_valid && kind_slice == 2'(s)),
      .push_data (kind_drop),
      .pop       (kind_pop[s]),
      .head_data (kind_head[s]),
      .empty     (kind_empty[s]),
      .full      (),
      .count     ()
    );
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  // The head packet belongs to the next INSTALL or DROP of the slice that the
  // order queue names. Drops only move the read pointer. An install beat is
  // sent once the rest of its 2 KB unit is held, so that a NoC burst, once
  // started, gets a beat every cycle.
  assign packet_known    = (order_count != '0) && !kind_empty[order_head];
  assign packet_drop     = kind_head[order_head];
  assign packet_complete = !length_empty;
  assign unit_present    = packet_complete || sram_beats >= 10'(7'd64 - {1'b0, read_index[5:0]});

  assign forward      = packet_known && !packet_drop
                     && credits != '0
                     && sram_beats != '0
                     && unit_present;
  assign forward_last = packet_complete && read_index == length_head;

  assign drop       = packet_known && packet_drop;
  assign drop_beats = packet_complete ? 10'(length_head) - 10'(read_index) + 10'd1 : sram_beats;

  assign packet_done = (forward && forward_last) || (drop && packet_complete);
  assign length_pop  = packet_done;
  assign order_pop   = packet_done;

  always_comb begin
    kind_pop = '0;
    kind_pop[order_head] = packet_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr    <= '0;
      read_index  <= '0;
      credits     <= CREDIT_BITS'(LINK_DEPTH);
      kind_credit <= '0;
    end else begin
      if (forward) begin
        read_ptr <= read_ptr + 1'b1;
      end else if (drop) begin
        read_ptr <= read_ptr + drop_beats;
      end
      if (packet_done) begin
        read_index <= '0;
      end else if (forward) begin
        read_index <= read_index + 1'b1;
      end else if (drop) begin
        read_index <= read_index + 9'(drop_beats);
      end
      credits     <= credits - CREDIT_BITS'(forward) + CREDIT_BITS'(link_credit);
      kind_credit <= kind_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging banks, alternating by beat
  // ---------------------------------------------------------------------------
  // The reader has the bank first, so it never waits on the writer whatever
  // their phase. A deferred beat lies in the bank that the reader left.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         deferred_write;
    logic         input_write;
    logic         bank_write;
    logic         bank_read;
    logic [7:0]   bank_addr;
    logic [255:0] bank_data;

    assign deferred_write = deferred_valid && write_ptr[0] != 1'(b);
    assign input_write    = input_valid && !input_deferred && write_ptr[0] == 1'(b);
    assign bank_write     = deferred_write || input_write;
    assign bank_read      = forward && read_ptr[0] == 1'(b);
    assign bank_addr      = bank_read ? read_ptr[8:1] : deferred_write ? deferred_addr : write_ptr[8:1];
    assign bank_data      = deferred_write ? deferred_data : input_data;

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
  // Read pipeline and bus register
  // ---------------------------------------------------------------------------
  // The announcement lets the east plan a burst while its first beat is
  // still in the SRAM, so that bursts follow each other without a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      beat_valid <= forward;
      link_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      read_bank  <= read_ptr[0];
      beat_first <= read_index == '0;
      beat_slice <= order_head;
    end
  end

  cbc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= bank_read_data[read_bank];
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beats <= '0;
    end else begin
      held_beats <= staged_beats + 10'(input_valid);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(order_push[1] && order_push[0] && order_count > ORDER_COUNT_BITS'(ORDER_DEPTH - 2)));
  assert property (@(posedge clk) disable iff (!rst_n) order_pop |-> order_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) deferred_valid |-> !(forward && read_ptr[0] != write_ptr[0]));

endmodule
