// -----------------------------------------------------------------------------
// cbc_slice.sv
// Slice partition: tags, frame allocator, control
// -----------------------------------------------------------------------------
module cbc_slice
  import cbc_pkg::*;
#(
  parameter int IN_FLIGHT_ENTRIES = 12,
  parameter int SCAN_CHAINS       = 9
) (
  input  logic                         core_clk,
  input  logic                         rst_n,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,

  // Status
  output logic                         ready,

  // Requests from the router
  input  logic [1:0]                   lane_valid,
  input  logic [1:0][64:0]             lane_data,
  output logic [REQ_USED_BITS-1:0]     queue_used,

  // Responses to the router, never stalled
  output logic                         rsp_valid,
  output logic [30:0]                  rsp_data,

  // Payload commands to the command arbiter
  output logic                         cmd_valid,
  input  logic                         cmd_ready,
  output logic [79:0]                  cmd_data,
  input  logic                         free_ack,
  input  logic                         evict_ack,

  // Register link
  input  logic                         reg_req_valid,
  input  logic [3:0]                   reg_req_data,
  output logic                         reg_rsp_valid,
  output logic [3:0]                   reg_rsp_data,

  // Statistics events
  output logic [EVENTS-1:0]            events
);

  localparam int SLOT_BITS     = $clog2(IN_FLIGHT_ENTRIES);
  localparam int ORDER_BITS    = 4;
  localparam int COMMAND_DEPTH = 8;
  localparam int FREE_DEPTH    = 16;
  localparam int COMMAND_WIDTH = $bits(slice_cmd_t) + SLOT_BITS;
  localparam int QUEUE_COUNT   = $clog2(COMMAND_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Tag ways
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0]                way_enable;
  logic [WAYS-1:0]                way_write;
  logic [SET_BITS-1:0]            way_addr;
  logic [WAYS-1:0][CODE_BITS-1:0] way_write_data;
  logic [WAYS-1:0][CODE_BITS-1:0] way_read_data;

  cbc_sram_256x64 u_way0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (way_enable[0]),
    .write       (way_write[0]),
    .addr        (way_addr),
    .write_data  (way_write_data[0]),
    .read_data   (way_read_data[0])
  );

  cbc_sram_256x64 u_way1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (way_enable[1]),
    .write       (way_write[1]),
    .addr        (way_addr),
    .write_data  (way_write_data[1]),
    .read_data   (way_read_data[1])
  );

  cbc_sram_256x64 u_way2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (way_enable[2]),
    .write       (way_write[2]),
    .addr        (way_addr),
    .write_data  (way_write_data[2]),
    .read_data   (way_read_data[2])
  );

  cbc_sram_256x64 u_way3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (way_enable[3]),
    .write       (way_write[3]),
    .addr        (way_addr),
    .write_data  (way_write_data[3]),
    .read_data   (way_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Readiness
  // ---------------------------------------------------------------------------
  logic alloc_busy;
  logic clear_done;
  logic rebuilding;
  logic ready_seen;
  logic run;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else if (clear_done && !alloc_busy) begin
      ready_seen <= 1'b1;
    end
  end

  assign ready = ready_seen;
  assign run   = ready_seen && !alloc_busy && !rebuilding;

  // ---------------------------------------------------------------------------
  // Issue conditions at S0
  // ---------------------------------------------------------------------------
  slice_req_t            s0_request;
  logic                  issue;
  logic                  issue_permit;
  logic                  s0_entry;
  logic                  s0_command;
  logic                  s0_frees;
  logic                  free_claim;
  logic                  free_unclaimed;
  logic                  free_unused;
  logic                  free_room;
  logic                  set_wait;
  logic                  entry_free;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [2:0]            commands_reserved;
  logic [QUEUE_COUNT-1:0] command_count;
  logic                  command_room;
  logic                  entry_command_room;
  logic                  entry_command_blocked;
  logic                  order_full;
  logic [ORDER_BITS-1:0] order_tail;
  logic                  event_backlog;

  assign s0_entry   = (s0_request.op == OP_WRITE) || (s0_request.op == OP_FILL);
  assign s0_command = (s0_request.op == OP_READ) || (s0_request.op == OP_INVALIDATE);
  assign s0_frees   = (s0_request.op != OP_READ);

  // Every READ and INVALIDATE in S1 to S4 holds a place in the command queue.
  // An entry command may take a place only while one is left for S0, and a
  // blocked entry command holds S0 back for a cycle so that it cannot starve.
  assign command_room       = (32'(command_count) + 32'(commands_reserved) + 32'(entry_command_blocked))
                              <= (COMMAND_DEPTH - 1);
  assign entry_command_room = (32'(command_count) + 32'(commands_reserved)) <= (COMMAND_DEPTH - 2);

  assign issue_permit = !set_wait
                        && (!s0_entry || entry_free)
                        && (!s0_command || command_room)
                        && (!s0_frees || free_room)
                        && !order_full
                        && !event_backlog;

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------
  logic                            decide;
  logic [SLOT_BITS-1:0]            decide_slot;
  logic                            decide_alloc;
  logic                            decide_hit;
  logic                            decide_keep;
  logic                            decide_fill;
  logic [TAG_BITS-1:0]             decide_tag;
  logic [BEAT_BITS-1:0]            decide_beats_m1;
  logic [WAYS-1:0][ENTRY_BITS-1:0] decide_words;
  logic [1:0]                      decide_way;
  logic                            decide_aging;
  logic                            decide_fallback;
  logic [1:0]                      decide_fallback_way;
  logic [ORDER_BITS-1:0]           decide_order;

  logic                            pipe_rsp_write;
  logic [ORDER_BITS-1:0]           pipe_rsp_order;
  logic                            pipe_rsp_port;
  logic [ID_BITS-1:0]              pipe_rsp_id;
  logic                            pipe_rsp_final;
  status_t                         pipe_rsp_status;
  logic [FRAME_BITS-1:0]           pipe_rsp_frame;
  logic [UNIT_BITS-1:0]            pipe_rsp_units_m1;
  logic                            pipe_command_valid;
  slice_cmd_t                      pipe_command;

  logic                            entry_write_valid;
  logic [SET_BITS-1:0]             entry_write_set;
  logic [WAYS-1:0]                 entry_write_mask;
  logic [WAYS-1:0][ENTRY_BITS-1:0] entry_write_words;
  logic [WAYS-1:0]                 entry_write_old_valid;
  logic                            entry_write_remove;
  logic                            entry_write_grant;

  logic [CODE_BITS-1:0]            inject_mask;
  logic                            inject_armed;
  logic                            inject_one;
  logic                            inject_many;
  logic                            inject_consumed;

  logic                            pipeline_busy;
  logic                            empty;
  logic                            hit_event;
  logic                            miss_event;
  logic                            corrected_event;
  logic                            uncorrected_event;
  logic                            tag_write_event;

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  logic       req_valid;
  logic       req_ready;
  slice_req_t req_data;

  cbc_req_queue #(
    .DEPTH (REQ_QUEUE_DEPTH)
  ) u_req_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid),
    .in_data   (lane_data),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (req_data),
    .used      (queue_used)
  );

  cbc_tag_pipe #(
    .SLOT_BITS  (SLOT_BITS),
    .ORDER_BITS (ORDER_BITS)
  ) u_tag_pipe (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_data              (req_data),
    .run                   (run),
    .issue_permit          (issue_permit),
    .s0_request            (s0_request),
    .issue                 (issue),
    .issue_slot            (free_slot),
    .issue_order           (order_tail),
    .commands_reserved     (commands_reserved),
    .free_claim            (free_claim),
    .free_unclaimed        (free_unclaimed),
    .pipeline_busy         (pipeline_busy),
    .way_enable            (way_enable),
    .way_write             (way_write),
    .way_addr              (way_addr),
    .way_write_data        (way_write_data),
    .way_read_data         (way_read_data),
    .clear_done            (clear_done),
    .empty                 (empty),
    .decide                (decide),
    .decide_slot           (decide_slot),
    .decide_alloc          (decide_alloc),
    .decide_hit            (decide_hit),
    .decide_keep           (decide_keep),
    .decide_fill           (decide_fill),
    .decide_tag            (decide_tag),
    .decide_beats_m1       (decide_beats_m1),
    .decide_words          (decide_words),
    .decide_way            (decide_way),
    .decide_aging          (decide_aging),
    .decide_fallback       (decide_fallback),
    .decide_fallback_way   (decide_fallback_way),
    .decide_order          (decide_order),
    .rsp_write             (pipe_rsp_write),
    .rsp_order             (pipe_rsp_order),
    .rsp_port              (pipe_rsp_port),
    .rsp_id                (pipe_rsp_id),
    .rsp_final             (pipe_rsp_final),
    .rsp_status            (pipe_rsp_status),
    .rsp_frame             (pipe_rsp_frame),
    .rsp_units_m1          (pipe_rsp_units_m1),
    .command_valid         (pipe_command_valid),
    .command               (pipe_command),
    .entry_write_valid     (entry_write_valid),
    .entry_write_set       (entry_write_set),
    .entry_write_mask      (entry_write_mask),
    .entry_write_words     (entry_write_words),
    .entry_write_old_valid (entry_write_old_valid),
    .entry_write_remove    (entry_write_remove),
    .entry_write_grant     (entry_write_grant),
    .inject_mask           (inject_mask),
    .inject_armed          (inject_armed),
    .inject_one            (inject_one),
    .inject_many           (inject_many),
    .inject_consumed       (inject_consumed),
    .hit_event             (hit_event),
    .miss_event            (miss_event),
    .corrected_event       (corrected_event),
    .uncorrected_event     (uncorrected_event),
    .tag_write_event       (tag_write_event),
    .event_backlog         (event_backlog)
  );

  // ---------------------------------------------------------------------------
  // In-flight entries
  // ---------------------------------------------------------------------------
  logic                  any_reserved;
  logic                  alloc_valid;
  logic [UNIT_BITS-1:0]  alloc_units_m1;
  logic                  alloc_done;
  logic                  alloc_ok;
  logic [FRAME_BITS-1:0] alloc_frame;
  logic                  entry_rsp_valid;
  logic [ORDER_BITS-1:0] entry_rsp_order;
  status_t               entry_rsp_status;
  logic [FRAME_BITS-1:0] entry_rsp_frame;
  logic [UNIT_BITS-1:0]  entry_rsp_units_m1;
  logic                  entry_command_valid;
  slice_cmd_t            entry_command;
  logic [SLOT_BITS-1:0]  entry_command_slot;
  logic                  entry_command_grant;
  logic                  depart;
  slice_cmd_t            head_command;
  logic [SLOT_BITS-1:0]  head_slot;
  logic                  install_event;
  logic                  eviction_event;
  logic                  alloc_fail_event;

  cbc_inflight_table #(
    .IN_FLIGHT_ENTRIES (IN_FLIGHT_ENTRIES),
    .SLOT_BITS         (SLOT_BITS),
    .ORDER_BITS        (ORDER_BITS)
  ) u_inflight_table (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .probe_set           (s0_request.set),
    .set_wait            (set_wait),
    .entry_free          (entry_free),
    .free_slot           (free_slot),
    .reserve             (issue && s0_entry),
    .any_reserved        (any_reserved),
    .decide              (decide),
    .decide_slot         (decide_slot),
    .decide_alloc        (decide_alloc),
    .decide_hit          (decide_hit),
    .decide_keep         (decide_keep),
    .decide_fill         (decide_fill),
    .decide_tag          (decide_tag),
    .decide_beats_m1     (decide_beats_m1),
    .decide_words        (decide_words),
    .decide_way          (decide_way),
    .decide_aging        (decide_aging),
    .decide_fallback     (decide_fallback),
    .decide_fallback_way (decide_fallback_way),
    .decide_order        (decide_order),
    .alloc_valid         (alloc_valid),
    .alloc_units_m1      (alloc_units_m1),
    .alloc_done          (alloc_done),
    .alloc_ok            (alloc_ok),
    .alloc_frame         (alloc_frame),
    .write_valid         (entry_write_valid),
    .write_set           (entry_write_set),
    .write_mask          (entry_write_mask),
    .write_words         (entry_write_words),
    .write_old_valid     (entry_write_old_valid),
    .write_remove        (entry_write_remove),
    .write_grant         (entry_write_grant),
    .rsp_valid           (entry_rsp_valid),
    .rsp_order           (entry_rsp_order),
    .rsp_status          (entry_rsp_status),
    .rsp_frame           (entry_rsp_frame),
    .rsp_units_m1        (entry_rsp_units_m1),
    .command_valid       (entry_command_valid),
    .command             (entry_command),
    .command_slot        (entry_command_slot),
    .command_grant       (entry_command_grant),
    .depart_valid        (depart),
    .depart_kind         (head_command.kind),
    .depart_slot         (head_slot),
    .evict_ack           (evict_ack),
    .install_event       (install_event),
    .eviction_event      (eviction_event),
    .alloc_fail_event    (alloc_fail_event),
    .free_unused         (free_unused)
  );

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  logic       order_empty;
  slice_rsp_t response;

  cbc_response_order #(
    .ORDER_BITS (ORDER_BITS)
  ) u_response_order (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (issue),
    .tail           (order_tail),
    .full           (order_full),
    .empty          (order_empty),
    .pipe_write     (pipe_rsp_write),
    .pipe_order     (pipe_rsp_order),
    .pipe_port      (pipe_rsp_port),
    .pipe_id        (pipe_rsp_id),
    .pipe_final     (pipe_rsp_final),
    .pipe_status    (pipe_rsp_status),
    .pipe_frame     (pipe_rsp_frame),
    .pipe_units_m1  (pipe_rsp_units_m1),
    .entry_write    (entry_rsp_valid),
    .entry_order    (entry_rsp_order),
    .entry_status   (entry_rsp_status),
    .entry_frame    (entry_rsp_frame),
    .entry_units_m1 (entry_rsp_units_m1),
    .rsp_valid      (rsp_valid),
    .rsp_data       (response)
  );

  assign rsp_data = response;

  // ---------------------------------------------------------------------------
  // Payload commands
  // ---------------------------------------------------------------------------
  logic                     command_empty;
  logic [COMMAND_WIDTH-1:0] command_head;
  logic                     free_empty;
  logic [12:0]              acked_units;

  assign entry_command_grant = entry_command_valid && entry_command_room;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      entry_command_blocked <= 1'b0;
    end else begin
      entry_command_blocked <= entry_command_valid && !entry_command_room;
    end
  end

  cbc_command_queue #(
    .WIDTH (COMMAND_WIDTH),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (entry_command_grant),
    .first_data  ({entry_command, entry_command_slot}),
    .push_second (pipe_command_valid),
    .second_data ({pipe_command, SLOT_BITS'(0)}),
    .pop         (depart),
    .head_data   (command_head),
    .empty       (command_empty),
    .count       (command_count)
  );

  assign {head_command, head_slot} = command_head;

  // A FREE needs no check here, because its free queue place was claimed at issue
  assign cmd_valid = !command_empty;
  assign cmd_data  = head_command;
  assign depart    = cmd_valid && cmd_ready;

  // ---------------------------------------------------------------------------
  // Frees and the frame allocator
  // ---------------------------------------------------------------------------
  logic                  push_valid;
  logic [FRAME_BITS-1:0] push_frame;
  logic [UNIT_BITS-1:0]  push_units_m1;
  logic                  push_ready;
  logic [12:0]           free_units;
  logic                  push_pending;
  logic                  parity_error;
  logic                  rebuild;

  cbc_free_queue #(
    .DEPTH (FREE_DEPTH)
  ) u_free_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .claim         (free_claim),
    .unclaim       (2'(free_unclaimed) + 2'(free_unused)),
    .claim_room    (free_room),
    .push          (depart && (head_command.kind == CMD_FREE)),
    .push_frame    (head_command.frame),
    .push_units_m1 (head_command.units_m1),
    .free_ack      (free_ack),
    .empty         (free_empty),
    .acked_units   (acked_units),
    .out_valid     (push_valid),
    .out_frame     (push_frame),
    .out_units_m1  (push_units_m1),
    .out_ready     (push_ready)
  );

  cbc_frame_alloc u_frame_alloc (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .busy           (alloc_busy),
    .free_units     (free_units),
    .push_pending   (push_pending),
    .parity_error   (parity_error),
    .rebuild        (rebuild),
    .alloc_valid    (alloc_valid),
    .alloc_units_m1 (alloc_units_m1),
    .alloc_done     (alloc_done),
    .alloc_ok       (alloc_ok),
    .alloc_frame    (alloc_frame),
    .push_valid     (push_valid),
    .push_frame     (push_frame),
    .push_units_m1  (push_units_m1),
    .push_ready     (push_ready)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                      reg_valid;
  logic                      reg_write;
  logic [SREG_ADDR_BITS-1:0] reg_addr;
  logic [31:0]               reg_wdata;
  logic                      reg_ack;
  logic [31:0]               reg_rdata;
  logic                      busy;
  logic                      idle;

  cbc_reg_target #(
    .ADDR_BITS  (SREG_ADDR_BITS),
    .WRITE_BITS (32)
  ) u_reg_target (
    .clk       (core_clk),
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

  assign busy = !clear_done || alloc_busy || rebuilding;
  assign idle = !pipeline_busy && order_empty && !any_reserved && command_empty
                && free_empty && !push_pending;

  cbc_slice_regs u_slice_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .free_units      (free_units + acked_units),
    .busy            (busy),
    .empty           (empty),
    .idle            (idle),
    .parity_error    (parity_error),
    .ready           (ready_seen),
    .inject_mask     (inject_mask),
    .inject_armed    (inject_armed),
    .inject_one      (inject_one),
    .inject_many     (inject_many),
    .inject_consumed (inject_consumed),
    .alloc_busy      (alloc_busy),
    .rebuild         (rebuild),
    .rebuilding      (rebuilding)
  );

  // ---------------------------------------------------------------------------
  // Statistics events
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[EV_LOOKUP]      <= req_valid && req_ready;
      events[EV_HIT]         <= hit_event;
      events[EV_MISS]        <= miss_event;
      events[EV_INSTALL]     <= install_event;
      events[EV_EVICTION]    <= eviction_event;
      events[EV_ALLOC_FAIL]  <= alloc_fail_event;
      events[EV_CORRECTED]   <= corrected_event;
      events[EV_UNCORRECTED] <= uncorrected_event;
      events[EV_TAG_WRITE]   <= tag_write_event;
      events[EV_WAIT]        <= req_valid;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
