// -----------------------------------------------------------------------------
// cbc_noc_master.sv
// AXI4 master for install, eviction and read bursts
// -----------------------------------------------------------------------------
module cbc_noc_master
  import cbc_pkg::*;
#(
  parameter int LINK_DEPTH   = 7,
  parameter int EGRESS_BEATS = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Write address
  output logic [39:0]      noc_awaddr,
  output logic [7:0]       noc_awlen,
  output logic [3:0]       noc_awqos,
  output logic             noc_awvalid,
  input  logic             noc_awready,

  // Write data
  output logic [255:0]     noc_wdata,
  output logic             noc_wlast,
  output logic             noc_wvalid,
  input  logic             noc_wready,

  // Write response
  input  logic [1:0]       noc_bresp,
  input  logic             noc_bvalid,
  output logic             noc_bready,

  // Read address
  output logic [39:0]      noc_araddr,
  output logic [7:0]       noc_arlen,
  output logic [3:0]       noc_arqos,
  output logic             noc_arvalid,
  input  logic             noc_arready,

  // Read data, beats go to egress staging
  input  logic [1:0]       noc_rresp,
  input  logic             noc_rlast,
  input  logic             noc_rvalid,
  output logic             noc_rready,

  // Install bus from ingress staging
  input  logic             install_beat_valid,
  input  logic             install_beat_first,
  input  logic [1:0]       install_beat_slice,
  input  logic             install_data_valid,
  input  logic [255:0]     install_data,
  output logic             install_data_pop,

  // Install pairing
  input  logic [3:0]       pair_valid,
  input  logic [3:0][11:0] pair_frame,
  input  logic [3:0][8:0]  pair_beats_m1,
  output logic [3:0]       pair_take,
  output logic [3:0]       install_done,

  // Eviction bursts from egress staging
  input  logic             evict_burst_valid,
  input  logic [39:0]      evict_burst_addr,
  input  logic [5:0]       evict_burst_len_m1,
  input  logic             evict_burst_descriptor,
  input  logic [1:0]       evict_burst_slice,
  output logic             evict_burst_ready,
  input  logic             evict_data_valid,
  input  logic [255:0]     evict_data,
  output logic             evict_data_pop,
  output logic             evict_done,
  output logic [1:0]       evict_done_slice,

  // Reads
  input  logic             issue_valid,
  input  logic [1:0]       issue_slice,
  input  logic [11:0]      issue_frame,
  input  logic [8:0]       issue_beats_m1,
  output logic             issue_done,
  output logic             read_burst_done,
  input  logic             egress_read_beat,

  // Configuration and error count
  input  logic [3:0][16:0] region_base,
  input  logic [11:0]      qos,
  output logic [1:0]       error_count
);

  localparam int BALANCE_BITS = 8;
  localparam int SPACE_BITS   = $clog2(EGRESS_BEATS + 1);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Read issue
  logic [2:0]              read_unit;
  logic [5:0]              read_len_m1;
  logic [SPACE_BITS-1:0]   egress_free;
  logic                    read_room;
  logic                    ar_push;
  logic                    ar_empty;
  logic                    ar_full;
  logic [47:0]             ar_head;

  // Response registers
  logic                    r_valid;
  logic                    r_last;
  logic [1:0]              r_resp;
  logic                    b_valid;
  logic [1:0]              b_resp;

  // Install planning
  logic [1:0]              announce_slice;
  logic                    announce_empty;
  logic signed [BALANCE_BITS-1:0] balance;
  logic                    packet_valid;
  logic [1:0]              packet_slice;
  logic [11:0]             packet_frame;
  logic [8:0]              packet_beats_m1;
  logic [2:0]              packet_unit;
  logic                    packet_start;
  logic [1:0]              plan_slice;
  logic [11:0]             plan_frame;
  logic [8:0]              plan_beats_m1;
  logic [2:0]              plan_unit;
  logic                    plan_last;
  logic [5:0]              plan_len_m1;
  logic [11:0]             plan_unit_number;
  logic                    install_burst_valid;

  // Write burst choice
  logic                    plan_room;
  logic                    evict_priority;
  logic                    grant_install;
  logic                    grant_evict;
  logic                    aw_push;
  logic [51:0]             aw_data;
  logic                    aw_empty;
  logic                    aw_full;
  logic [51:0]             aw_head;
  logic                    w_empty;
  logic                    w_full;
  logic [6:0]              w_head;
  logic [5:0]              w_count;
  logic                    w_source_valid;
  logic                    w_source_last;
  logic                    w_fire;
  logic                    w_clk;
  logic                    b_empty;
  logic                    b_full;
  logic [3:0]              b_head;

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  // One burst per unit. Egress space for the whole burst is taken here and
  // given back beat by beat as egress staging drains.
  assign read_len_m1 = (read_unit == units_of(issue_beats_m1)) ? issue_beats_m1[5:0] : 6'd63;
  assign read_room   = egress_free > SPACE_BITS'(read_len_m1);
  assign ar_push     = issue_valid && !ar_full && read_room;
  assign issue_done  = ar_push && read_unit == units_of(issue_beats_m1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_unit   <= '0;
      egress_free <= SPACE_BITS'(EGRESS_BEATS);
    end else begin
      if (issue_done) begin
        read_unit <= '0;
      end else if (ar_push) begin
        read_unit <= read_unit + 1'b1;
      end
      if (ar_push) begin
        egress_free <= egress_free - SPACE_BITS'(read_len_m1) - 1'b1 + SPACE_BITS'(egress_read_beat);
      end else begin
        egress_free <= egress_free + SPACE_BITS'(egress_read_beat);
      end
    end
  end

  cbc_fifo #(
    .WIDTH (48),
    .DEPTH (2)
  ) u_ar_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_push),
    .push_data ({region_base[issue_slice], issue_frame + 12'(read_unit), 11'b0, 2'b0, read_len_m1}),
    .pop       (noc_arvalid && noc_arready),
    .head_data (ar_head),
    .empty     (ar_empty),
    .full      (ar_full),
    .count     ()
  );

  assign noc_arvalid = !ar_empty;
  assign noc_araddr  = ar_head[47:8];
  assign noc_arlen   = ar_head[7:0];
  assign noc_arqos   = qos[11:8];

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------
  assign noc_rready = 1'b1;
  assign noc_bready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= noc_rvalid;
      b_valid <= noc_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (noc_rvalid) begin
      r_last <= noc_rlast;
      r_resp <= noc_rresp;
    end
    if (noc_bvalid) begin
      b_resp <= noc_bresp;
    end
  end

  assign read_burst_done = r_valid && r_last;
  assign error_count     = 2'(r_valid && r_resp != 2'b00) + 2'(b_valid && b_resp != 2'b00);

  // ---------------------------------------------------------------------------
  // Install planning
  // ---------------------------------------------------------------------------
  // Ingress staging sends only install packets and announces every beat as
  // it reads it, with the slice on the first beat of a packet. A burst is
  // planned once its first beat is announced; the rest of its unit follows
  // at one beat a cycle.
  cbc_fifo #(
    .WIDTH (2),
    .DEPTH (LINK_DEPTH)
  ) u_announce (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (install_beat_valid && install_beat_first),
    .push_data (install_beat_slice),
    .pop       (packet_start && grant_install),
    .head_data (announce_slice),
    .empty     (announce_empty),
    .full      (),
    .count     ()
  );

  assign packet_start = !packet_valid && !announce_empty && pair_valid[announce_slice];

  assign plan_slice       = packet_valid ? packet_slice : announce_slice;
  assign plan_frame       = packet_valid ? packet_frame : pair_frame[announce_slice];
  assign plan_beats_m1    = packet_valid ? packet_beats_m1 : pair_beats_m1[announce_slice];
  assign plan_unit        = packet_valid ? packet_unit : 3'd0;
  assign plan_last        = plan_unit == units_of(plan_beats_m1);
  assign plan_len_m1      = plan_last ? plan_beats_m1[5:0] : 6'd63;
  assign plan_unit_number = plan_frame + 12'(plan_unit);

  assign install_burst_valid = (packet_valid || packet_start) && balance > 0;

  always_comb begin
    pair_take = '0;
    pair_take[announce_slice] = packet_start && grant_install;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance      <= '0;
      packet_valid <= 1'b0;
      packet_unit  <= '0;
    end else begin
      balance <= balance
               + BALANCE_BITS'(install_beat_valid)
               - (grant_install ? BALANCE_BITS'(plan_len_m1) + 1'b1 : '0);
      if (grant_install) begin
        packet_valid <= !plan_last;
        packet_unit  <= plan_unit + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_install && packet_start) begin
      packet_slice    <= announce_slice;
      packet_frame    <= pair_frame[announce_slice];
      packet_beats_m1 <= pair_beats_m1[announce_slice];
    end
  end

  // ---------------------------------------------------------------------------
  // Write burst choice
  // ---------------------------------------------------------------------------
  // Installs and evictions alternate by burst when both are waiting.
  assign plan_room     = !aw_full && !w_full && !b_full;
  assign grant_install = plan_room && install_burst_valid && !(evict_burst_valid && evict_priority);
  assign grant_evict   = plan_room && evict_burst_valid && !grant_install;
  assign evict_burst_ready = grant_evict;
  assign aw_push       = grant_install || grant_evict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_priority <= 1'b0;
    end else if (aw_push) begin
      evict_priority <= grant_install;
    end
  end

  assign aw_data = grant_evict ? {evict_burst_addr, 2'b0, evict_burst_len_m1, qos[7:4]}
                               : {region_base[plan_slice], plan_unit_number, 11'b0, 2'b0, plan_len_m1, qos[3:0]};

  cbc_fifo #(
    .WIDTH (52),
    .DEPTH (2)
  ) u_aw_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data (aw_data),
    .pop       (noc_awvalid && noc_awready),
    .head_data (aw_head),
    .empty     (aw_empty),
    .full      (aw_full),
    .count     ()
  );

  assign noc_awvalid = !aw_empty;
  assign noc_awaddr  = aw_head[51:12];
  assign noc_awlen   = aw_head[11:4];
  assign noc_awqos   = aw_head[3:0];

  // ---------------------------------------------------------------------------
  // Write data channel
  // ---------------------------------------------------------------------------
  // The queue holds the source and length of every burst in address order.
  cbc_fifo #(
    .WIDTH (7),
    .DEPTH (4)
  ) u_w_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data ({grant_evict, grant_evict ? evict_burst_len_m1 : plan_len_m1}),
    .pop       (w_fire && w_source_last),
    .head_data (w_head),
    .empty     (w_empty),
    .full      (w_full),
    .count     ()
  );

  // The channel is driven from an output register, which takes the next
  // beat whenever it is empty or being taken.
  assign w_source_valid = !w_empty && (w_head[6] ? evict_data_valid : install_data_valid);
  assign w_source_last  = w_count == w_head[5:0];
  assign w_fire         = w_source_valid && (!noc_wvalid || noc_wready);

  assign install_data_pop = w_fire && !w_head[6];
  assign evict_data_pop   = w_fire && w_head[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count    <= '0;
      noc_wvalid <= 1'b0;
    end else begin
      if (w_fire) begin
        w_count <= w_source_last ? '0 : w_count + 1'b1;
      end
      if (w_fire) begin
        noc_wvalid <= 1'b1;
      end else if (noc_wready) begin
        noc_wvalid <= 1'b0;
      end
    end
  end

  cbc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    noc_wdata <= w_head[6] ? evict_data : install_data;
    noc_wlast <= w_source_last;
  end

  // ---------------------------------------------------------------------------
  // Write responses
  // ---------------------------------------------------------------------------
  // Responses return in address order. The last burst of an install ends
  // it, and the descriptor burst ends an eviction.
  cbc_fifo #(
    .WIDTH (4),
    .DEPTH (8)
  ) u_b_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data (grant_evict ? {1'b0, evict_burst_descriptor, evict_burst_slice}
                            : {plan_last, 1'b0, plan_slice}),
    .pop       (b_valid),
    .head_data (b_head),
    .empty     (b_empty),
    .full      (b_full),
    .count     ()
  );

  always_comb begin
    install_done = '0;
    install_done[b_head[1:0]] = b_valid && b_head[3];
  end

  assign evict_done       = b_valid && b_head[2];
  assign evict_done_slice = b_head[1:0];

  assert property (@(posedge clk) disable iff (!rst_n) b_valid |-> !b_empty);
  assert property (@(posedge clk) disable iff (!rst_n) noc_awvalid && !noc_awready |=> noc_awvalid && $stable(noc_awaddr));
  assert property (@(posedge clk) disable iff (!rst_n) noc_wvalid && !noc_wready |=> noc_wvalid && $stable(noc_wdata));

endmodule
