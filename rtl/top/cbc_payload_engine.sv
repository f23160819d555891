// -----------------------------------------------------------------------------
// cbc_payload_engine.sv
// Payload staging, ordering and NoC master of the top
// -----------------------------------------------------------------------------
module cbc_payload_engine
  import cbc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Slice payload commands
  input  logic [3:0]        cmd_valid,
  output logic [3:0]        cmd_ready,
  input  logic [3:0][79:0]  cmd_data,
  output logic [3:0]        free_ack,
  output logic [3:0]        evict_ack,

  // Order of accepted WRITE and FILL requests
  input  logic [1:0]        order_push,
  input  logic [1:0][1:0]   order_slice,
  output logic              order_full,

  // Compressed stream in
  input  logic [255:0]      stream_in_tdata,
  input  logic              stream_in_tlast,
  input  logic              stream_in_tvalid,
  output logic              stream_in_tready,

  // Compressed stream out
  output logic [255:0]      stream_out_tdata,
  output logic              stream_out_tlast,
  output logic [11:0]       stream_out_tid,
  output logic              stream_out_tvalid,
  input  logic              stream_out_tready,

  // NoC write address
  output logic [39:0]       noc_awaddr,
  output logic [7:0]        noc_awlen,
  output logic [3:0]        noc_awqos,
  output logic              noc_awvalid,
  input  logic              noc_awready,

  // NoC write data
  output logic [255:0]      noc_wdata,
  output logic              noc_wlast,
  output logic              noc_wvalid,
  input  logic              noc_wready,

  // NoC write response
  input  logic [1:0]        noc_bresp,
  input  logic              noc_bvalid,
  output logic              noc_bready,

  // NoC read address
  output logic [39:0]       noc_araddr,
  output logic [7:0]        noc_arlen,
  output logic [3:0]        noc_arqos,
  output logic              noc_arvalid,
  input  logic              noc_arready,

  // NoC read data
  input  logic [255:0]      noc_rdata,
  input  logic [1:0]        noc_rresp,
  input  logic              noc_rlast,
  input  logic              noc_rvalid,
  output logic              noc_rready,

  // Register link
  input  logic              reg_req_valid,
  input  logic [3:0]        reg_req_data,
  output logic              reg_rsp_valid,
  output logic [3:0]        reg_rsp_data
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Bus depths cover the credit loop across the die at one beat a cycle.
  // The payload loops include the channel stage in both directions.
  localparam int QUEUE_DEPTH = 5;
  localparam int KIND_DEPTH  = 4;
  localparam int LINK_DEPTH  = 7;
  localparam int EVICT_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Command bus and acknowledges
  logic                command_valid;
  logic [1:0]          command_slice;
  logic [79:0]         command_data;
  logic [3:0]          command_credit;
  logic [3:0]          east_free_ack;
  logic [3:0]          east_evict_ack;

  // Packet kinds
  logic                kind_valid;
  logic [1:0]          kind_slice;
  logic                kind_drop;
  logic [3:0]          kind_credit;

  // Install bus, west and east of the channel stage
  logic                ingress_beat_valid;
  logic                ingress_beat_first;
  logic [1:0]          ingress_beat_slice;
  logic                ingress_link_valid;
  logic [255:0]        ingress_link_data;
  logic                ingress_link_credit;
  logic                install_beat_valid;
  logic                install_beat_first;
  logic [1:0]          install_beat_slice;
  logic                install_link_valid;
  logic [255:0]        install_link_data;
  logic                install_link_credit;
  logic                install_data_valid;
  logic [255:0]        install_head;
  logic                install_data_pop;

  // Stream bus, east and west of the channel stage
  logic                egress_link_valid;
  logic                egress_link_last;
  logic [11:0]         egress_link_id;
  logic [255:0]        egress_link_data;
  logic                egress_link_credit;
  logic                stream_link_valid;
  logic                stream_link_last;
  logic [11:0]         stream_link_id;
  logic [255:0]        stream_link_data;
  logic                stream_link_credit;

  // Pairing
  logic [3:0]          pair_valid;
  logic [3:0][11:0]    pair_frame;
  logic [3:0][8:0]     pair_beats_m1;
  logic [3:0]          pair_take;
  logic [3:0]          install_done;

  // Reads and drain
  logic                issue_valid;
  logic [1:0]          issue_slice;
  logic [11:0]         issue_frame;
  logic [8:0]          issue_beats_m1;
  logic                issue_done;
  logic                read_burst_done;
  logic                egress_read_beat;
  logic                drain_valid;
  logic                drain_evict;
  logic [1:0]          drain_slice;
  logic [8:0]          drain_beats_m1;
  logic [40:0]         drain_payload;
  logic                drain_done;

  // Evictions
  logic                evict_burst_valid;
  logic [39:0]         evict_burst_addr;
  logic [5:0]          evict_burst_len_m1;
  logic                evict_burst_descriptor;
  logic [1:0]          evict_burst_slice;
  logic                evict_burst_ready;
  logic                evict_data_valid;
  logic [255:0]        evict_data;
  logic                evict_data_pop;
  logic                evict_done;
  logic [1:0]          evict_done_slice;

  // Configuration and status
  logic [3:0][16:0]    region_base;
  logic [17:0]         ring_base;
  logic [26:0]         ring_desc_base;
  logic [11:0]         qos;
  logic                ring_reserve;
  logic                ring_start;
  logic                ring_full;
  logic [7:0]          ring_slot;
  logic [1:0]          error_count;
  logic [9:0]          ingress_beats;
  logic [9:0]          egress_beats;

  // Register access
  logic                reg_valid;
  logic                reg_write;
  logic [3:0]          reg_addr;
  logic [26:0]         reg_wdata;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  // ---------------------------------------------------------------------------
  // Die centre
  // ---------------------------------------------------------------------------
  cbc_cmd_arbiter #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .link_valid     (command_valid),
    .link_slice     (command_slice),
    .link_data      (command_data),
    .link_credit    (command_credit),
    .east_free_ack  (east_free_ack),
    .east_evict_ack (east_evict_ack),
    .free_ack       (free_ack),
    .evict_ack      (evict_ack)
  );

  // ---------------------------------------------------------------------------
  // West end
  // ---------------------------------------------------------------------------
  cbc_ingress_staging #(
    .KIND_DEPTH (KIND_DEPTH),
    .LINK_DEPTH (LINK_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stream_in_tdata  (stream_in_tdata),
    .stream_in_tlast  (stream_in_tlast),
    .stream_in_tvalid (stream_in_tvalid),
    .stream_in_tready (stream_in_tready),
    .order_push       (order_push),
    .order_slice      (order_slice),
    .order_full       (order_full),
    .kind_valid       (kind_valid),
    .kind_slice       (kind_slice),
    .kind_drop        (kind_drop),
    .kind_credit      (kind_credit),
    .beat_valid       (ingress_beat_valid),
    .beat_first       (ingress_beat_first),
    .beat_slice       (ingress_beat_slice),
    .link_valid       (ingress_link_valid),
    .link_data        (ingress_link_data),
    .link_credit      (ingress_link_credit),
    .held_beats       (ingress_beats)
  );

  cbc_payload_receiver #(
    .WIDTH (269),
    .DEPTH (LINK_DEPTH)
  ) u_stream_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_valid  (stream_link_valid),
    .link_data   ({stream_link_id, stream_link_last, stream_link_data}),
    .link_credit (stream_link_credit),
    .head_valid  (stream_out_tvalid),
    .head_data   ({stream_out_tid, stream_out_tlast, stream_out_tdata}),
    .pop         (stream_out_tvalid && stream_out_tready)
  );

  // ---------------------------------------------------------------------------
  // Channel between the slice columns
  // ---------------------------------------------------------------------------
  // Each payload bus is registered once more in the channel at the die
  // centre, which halves its unbuffered run over the slices and keeps its
  // slew within the limit. The beat announcement is staged with the install
  // bus so that it stays one cycle ahead of the data.
  cbc_channel_stage #(
    .WIDTH        (256),
    .CONTROL_BITS (5)
  ) u_ingress_channel_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_control  ({ingress_beat_valid, ingress_beat_first, ingress_beat_slice, ingress_link_valid}),
    .in_load     (ingress_link_valid),
    .in_data     (ingress_link_data),
    .out_control ({install_beat_valid, install_beat_first, install_beat_slice, install_link_valid}),
    .out_data    (install_link_data),
    .in_credit   (install_link_credit),
    .out_credit  (ingress_link_credit)
  );

  cbc_channel_stage #(
    .WIDTH        (269),
    .CONTROL_BITS (1)
  ) u_egress_channel_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_control  (egress_link_valid),
    .in_load     (egress_link_valid),
    .in_data     ({egress_link_id, egress_link_last, egress_link_data}),
    .out_control (stream_link_valid),
    .out_data    ({stream_link_id, stream_link_last, stream_link_data}),
    .in_credit   (stream_link_credit),
    .out_credit  (egress_link_credit)
  );

  // ---------------------------------------------------------------------------
  // East end
  // ---------------------------------------------------------------------------
  cbc_payload_receiver #(
    .WIDTH (256),
    .DEPTH (LINK_DEPTH)
  ) u_install_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_valid  (install_link_valid),
    .link_data   (install_link_data),
    .link_credit (install_link_credit),
    .head_valid  (install_data_valid),
    .head_data   (install_head),
    .pop         (install_data_pop)
  );

  cbc_payload_dispatch #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .KIND_DEPTH  (KIND_DEPTH)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command_slice    (command_slice),
    .command_data     (command_data),
    .command_credit   (command_credit),
    .free_ack         (east_free_ack),
    .evict_ack        (east_evict_ack),
    .kind_valid       (kind_valid),
    .kind_slice       (kind_slice),
    .kind_drop        (kind_drop),
    .kind_credit      (kind_credit),
    .pair_valid       (pair_valid),
    .pair_frame       (pair_frame),
    .pair_beats_m1    (pair_beats_m1),
    .pair_take        (pair_take),
    .install_done     (install_done),
    .issue_valid      (issue_valid),
    .issue_slice      (issue_slice),
    .issue_frame      (issue_frame),
    .issue_beats_m1   (issue_beats_m1),
    .issue_done       (issue_done),
    .read_burst_done  (read_burst_done),
    .drain_valid      (drain_valid),
    .drain_evict      (drain_evict),
    .drain_slice      (drain_slice),
    .drain_beats_m1   (drain_beats_m1),
    .drain_payload    (drain_payload),
    .drain_done       (drain_done),
    .ring_full        (ring_full),
    .ring_reserve     (ring_reserve),
    .evict_done       (evict_done),
    .evict_done_slice (evict_done_slice)
  );

  cbc_egress_staging #(
    .LINK_DEPTH  (LINK_DEPTH),
    .EVICT_DEPTH (EVICT_DEPTH)
  ) u_egress (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .noc_rvalid             (noc_rvalid),
    .noc_rdata              (noc_rdata),
    .drain_valid            (drain_valid),
    .drain_evict            (drain_evict),
    .drain_slice            (drain_slice),
    .drain_beats_m1         (drain_beats_m1),
    .drain_payload          (drain_payload),
    .drain_done             (drain_done),
    .ring_base              (ring_base),
    .ring_desc_base         (ring_desc_base),
    .ring_slot              (ring_slot),
    .ring_start             (ring_start),
    .evict_burst_valid      (evict_burst_valid),
    .evict_burst_addr       (evict_burst_addr),
    .evict_burst_len_m1     (evict_burst_len_m1),
    .evict_burst_descriptor (evict_burst_descriptor),
    .evict_burst_slice      (evict_burst_slice),
    .evict_burst_ready      (evict_burst_ready),
    .evict_data_valid       (evict_data_valid),
    .evict_data             (evict_data),
    .evict_data_pop         (evict_data_pop),
    .link_valid             (egress_link_valid),
    .link_last              (egress_link_last),
    .link_id                (egress_link_id),
    .link_data              (egress_link_data),
    .link_credit            (egress_link_credit),
    .read_beat              (egress_read_beat),
    .held_beats             (egress_beats)
  );

  cbc_noc_master #(
    .LINK_DEPTH (LINK_DEPTH)
  ) u_noc_master (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .noc_awaddr             (noc_awaddr),
    .noc_awlen              (noc_awlen),
    .noc_awqos              (noc_awqos),
    .noc_awvalid            (noc_awvalid),
    .noc_awready            (noc_awready),
    .noc_wdata              (noc_wdata),
    .noc_wlast              (noc_wlast),
    .noc_wvalid             (noc_wvalid),
    .noc_wready             (noc_wready),
    .noc_bresp              (noc_bresp),
    .noc_bvalid             (noc_bvalid),
    .noc_bready             (noc_bready),
    .noc_araddr             (noc_araddr),
    .noc_arlen              (noc_arlen),
    .noc_arqos              (noc_arqos),
    .noc_arvalid            (noc_arvalid),
    .noc_arready            (noc_arready),
    .noc_rresp              (noc_rresp),
    .noc_rlast              (noc_rlast),
    .noc_rvalid             (noc_rvalid),
    .noc_rready             (noc_rready),
    .install_beat_valid     (install_beat_valid),
    .install_beat_first     (install_beat_first),
    .install_beat_slice     (install_beat_slice),
    .install_data_valid     (install_data_valid),
    .install_data           (install_head),
    .install_data_pop       (install_data_pop),
    .pair_valid             (pair_valid),
    .pair_frame             (pair_frame),
    .pair_beats_m1          (pair_beats_m1),
    .pair_take              (pair_take),
    .install_done           (install_done),
    .evict_burst_valid      (evict_burst_valid),
    .evict_burst_addr       (evict_burst_addr),
    .evict_burst_len_m1     (evict_burst_len_m1),
    .evict_burst_descriptor (evict_burst_descriptor),
    .evict_burst_slice      (evict_burst_slice),
    .evict_burst_ready      (evict_burst_ready),
    .evict_data_valid       (evict_data_valid),
    .evict_data             (evict_data),
    .evict_data_pop         (evict_data_pop),
    .evict_done             (evict_done),
    .evict_done_slice       (evict_done_slice),
    .issue_valid            (issue_valid),
    .issue_slice            (issue_slice),
    .issue_frame            (issue_frame),
    .issue_beats_m1         (issue_beats_m1),
    .issue_done             (issue_done),
    .read_burst_done        (read_burst_done),
    .egress_read_beat       (egress_read_beat),
    .region_base            (region_base),
    .qos                    (qos),
    .error_count            (error_count)
  );

  cbc_reg_target #(
    .ADDR_BITS  (4),
    .WRITE_BITS (27)
  ) u_reg_target (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (reg_req_valid),
    .req_data  (reg_req_data),
    .rsp_valid (reg_rsp_valid),
    .rsp_data  (reg_rsp_data),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  cbc_payload_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      ({5'b0, reg_wdata}),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .region_base    (region_base),
    .ring_base      (ring_base),
    .ring_desc_base (ring_desc_base),
    .qos            (qos),
    .ring_reserve   (ring_reserve),
    .ring_start     (ring_start),
    .ring_done      (evict_done),
    .ring_full      (ring_full),
    .ring_slot      (ring_slot),
    .error_count    (error_count),
    .ingress_beats  (ingress_beats),
    .egress_beats   (egress_beats)
  );

endmodule
