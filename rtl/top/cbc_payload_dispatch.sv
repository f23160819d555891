// -----------------------------------------------------------------------------
// cbc_payload_dispatch.sv
// Per-slice command queues and unit range ordering
// -----------------------------------------------------------------------------
module cbc_payload_dispatch
  import cbc_pkg::*;
#(
  parameter int QUEUE_DEPTH   = 5,
  parameter int INSTALL_DEPTH = 6,
  parameter int READ_DEPTH    = 8,
  parameter int FREE_DEPTH    = 4,
  parameter int KIND_DEPTH    = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command bus from the arbiter
  input  logic                  command_valid,
  input  logic [1:0]            command_slice,
  input  logic [79:0]           command_data,
  output logic [3:0]            command_credit,

  // Acknowledges
  output logic [3:0]            free_ack,
  output logic [3:0]            evict_ack,

  // Packet kinds to ingress staging
  output logic                  kind_valid,
  output logic [1:0]            kind_slice,
  output logic                  kind_drop,
  input  logic [3:0]            kind_credit,

  // Install pairing and completion
  output logic [3:0]            pair_valid,
  output logic [3:0][11:0]      pair_frame,
  output logic [3:0][8:0]       pair_beats_m1,
  input  logic [3:0]            pair_take,
  input  logic [3:0]            install_done,

  // Read issue and completion
  output logic                  issue_valid,
  output logic [1:0]            issue_slice,
  output logic [11:0]           issue_frame,
  output logic [8:0]            issue_beats_m1,
  input  logic                  issue_done,
  input  logic                  read_burst_done,

  // Egress drain
  output logic                  drain_valid,
  output logic                  drain_evict,
  output logic [1:0]            drain_slice,
  output logic [8:0]            drain_beats_m1,
  output logic [40:0]           drain_payload,
  input  logic                  drain_done,

  // Writeback ring
  input  logic                  ring_full,
  output logic                  ring_reserve,
  input  logic                  evict_done,
  input  logic [1:0]            evict_done_slice
);

  localparam int QUEUE_PTR_BITS     = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int INSTALL_PTR_BITS   = $clog2(INSTALL_DEPTH);
  localparam int INSTALL_COUNT_BITS = $clog2(INSTALL_DEPTH + 1);
  localparam int READ_PTR_BITS      = $clog2(READ_DEPTH);
  localparam int READ_COUNT_BITS    = $clog2(READ_DEPTH + 1);
  localparam int FREE_PTR_BITS      = $clog2(FREE_DEPTH);
  localparam int FREE_COUNT_BITS    = $clog2(FREE_DEPTH + 1);
  localparam int KIND_COUNT_BITS    = $clog2(KIND_DEPTH + 1);
  localparam int MASK_BITS          = INSTALL_DEPTH + READ_DEPTH;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Slice queues
  logic [3:0]                            queue_empty;
  logic [3:0]                            queue_has_second;
  logic [3:0]                            queue_pop;
  slice_cmd_t [3:0]                      head;
  slice_cmd_t [3:0]                      second;
  logic [3:0][12:0]                      head_last;
  logic [3:0][12:0]                      second_last;
  logic [3:0]                            head_blocked;
  logic [3:0]                            second_blocked;
  logic [3:0]                            head_ok;
  logic [3:0]                            resource_ok;
  logic [3:0]                            dispatch_ready;

  // Install queues
  logic [3:0][INSTALL_DEPTH-1:0]         install_valid;
  logic [3:0][INSTALL_DEPTH-1:0][11:0]   install_frame;
  logic [3:0][INSTALL_DEPTH-1:0][8:0]    install_beats_m1;
  logic [3:0][INSTALL_DEPTH-1:0][12:0]   install_last;
  logic [3:0][INSTALL_DEPTH-1:0]         install_clear;
  logic [3:0]                            install_full;
  logic [3:0][INSTALL_DEPTH-1:0]         overlap_install;
  logic [3:0][INSTALL_DEPTH-1:0]         second_overlap_install;

  // Read list
  logic [READ_DEPTH-1:0]                 read_pending;
  logic [READ_DEPTH-1:0][1:0]            read_slice;
  logic [READ_DEPTH-1:0]                 read_evict;
  logic [READ_DEPTH-1:0][11:0]           read_frame;
  logic [READ_DEPTH-1:0][12:0]           read_last;
  logic [READ_DEPTH-1:0][8:0]            read_beats_m1;
  logic [READ_DEPTH-1:0][40:0]           read_payload;
  logic [READ_DEPTH-1:0]                 read_clear;
  logic [READ_DEPTH-1:0]                 read_overlap;
  logic [3:0][READ_DEPTH-1:0]            overlap_read;
  logic [READ_DEPTH-1:0]                 second_read_overlap;
  logic [3:0][READ_DEPTH-1:0]            second_overlap_read;
  logic [READ_PTR_BITS-1:0]              read_write_ptr;
  logic [READ_PTR_BITS-1:0]              read_issue_ptr;
  logic [READ_PTR_BITS-1:0]              read_receive_ptr;
  logic [READ_PTR_BITS-1:0]              read_drain_ptr;
  logic [READ_COUNT_BITS-1:0]            read_count;
  logic [READ_COUNT_BITS-1:0]            read_unissued;
  logic [2:0]                            receive_bursts;
  logic                                  receive_complete;
  logic                                  read_full;
  logic                                  read_push;

  // Free queues
  logic [3:0]                            free_full;

  // Packet kind credits towards ingress staging
  logic [3:0][KIND_COUNT_BITS-1:0]       kind_credits;

  // Dispatch choice
  logic [1:0]                            last_winner;
  logic [1:0]                            winner;
  logic                                  dispatch;
  cmd_kind_t                             winner_kind;

  // ---------------------------------------------------------------------------
  // Slice command queues
  // ---------------------------------------------------------------------------
  // The queues show their second entry as well as the head, so that the
  // entry behind a dispatch is checked in the same cycle.
  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic                                push;
    logic [QUEUE_PTR_BITS-1:0]           write_ptr;
    logic [QUEUE_DEPTH-1:0]              read_select;
    logic [QUEUE_DEPTH-1:0]              second_select;
    logic [QUEUE_COUNT_BITS-1:0]         count;
    logic [QUEUE_DEPTH-1:0][79:0]        words;
    logic [79:0]                         head_word;
    logic [79:0]                         second_word;

    assign push                = command_valid && command_slice == 2'(s);
    assign second_select       = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
    assign queue_empty[s]      = count == '0;
    assign queue_has_second[s] = count > QUEUE_COUNT_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr   <= '0;
        read_select <= QUEUE_DEPTH'(1);
        count       <= '0;
      end else begin
        if (push) begin
          write_ptr <= (write_ptr == QUEUE_PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (queue_pop[s]) begin
          read_select <= second_select;
        end
        count <= count + QUEUE_COUNT_BITS'(push) - QUEUE_COUNT_BITS'(queue_pop[s]);
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_word
      logic        word_clk;
      logic [79:0] word;

      cbc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_ptr == QUEUE_PTR_BITS'(i)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= command_data;
      end

      assign words[i] = word;
    end

    always_comb begin
      head_word = '0;
      second_word = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_word |= words[i] & {80{read_select[i]}};
        second_word |= words[i] & {80{second_select[i]}};
      end
    end

    assign head[s] = slice_cmd_t'(head_word);
    assign second[s] = slice_cmd_t'(second_word);

    assert property (@(posedge clk) disable iff (!rst_n) push |-> count < QUEUE_COUNT_BITS'(QUEUE_DEPTH) || queue_pop[s]);
  end

  // ---------------------------------------------------------------------------
  // Unit range checks
  // ---------------------------------------------------------------------------
  // A FREE names its units directly; READ, EVICT and INSTALL take theirs from
  // the beat count. Ends are kept to 13 bits so that a range never wraps.
  for (genvar s = 0; s < 4; s++) begin : g_range
    logic [12:0] head_first;
    logic [2:0]  head_units_m1;
    logic [12:0] second_first;
    logic [2:0]  second_units_m1;
    logic        pair_overlap;

    assign head_units_m1   = (head[s].kind == CMD_FREE) ? head[s].units_m1 : units_of(head[s].beats_m1);
    assign head_first      = {1'b0, head[s].frame};
    assign head_last[s]    = head_first + 13'(head_units_m1);

    assign second_units_m1 = (second[s].kind == CMD_FREE) ? second[s].units_m1 : units_of(second[s].beats_m1);
    assign second_first    = {1'b0, second[s].frame};
    assign second_last[s]  = second_first + 13'(second_units_m1);

    assign pair_overlap    = head_first <= second_last[s] && second_first <= head_last[s];

    for (genvar i = 0; i < INSTALL_DEPTH; i++) begin : g_install
      assign overlap_install[s][i] = install_valid[s][i]
                                  && head_first <= install_last[s][i]
                                  && {1'b0, install_frame[s][i]} <= head_last[s];

      assign second_overlap_install[s][i] = install_valid[s][i]
                                         && second_first <= install_last[s][i]
                                         && {1'b0, install_frame[s][i]} <= second_last[s];
    end

    for (genvar j = 0; j < READ_DEPTH; j++) begin : g_read
      assign overlap_read[s][j]        = read_overlap[j] && read_slice[j] == 2'(s);
      assign second_overlap_read[s][j] = second_read_overlap[j] && read_slice[j] == 2'(s);
    end

    always_comb begin
      case (head[s].kind)
        CMD_READ,
        CMD_EVICT:   head_blocked[s] = |overlap_install[s];
        CMD_INSTALL: head_blocked[s] = |overlap_read[s];
        default:     head_blocked[s] = 1'b0;
      endcase
    end

    // The second entry is also held back by the head, which enters the
    // lists when it is dispatched.
    always_comb begin
      case (second[s].kind)
        CMD_READ,
        CMD_EVICT:   second_blocked[s] = |second_overlap_install[s] || (head[s].kind == CMD_INSTALL && pair_overlap);
        CMD_INSTALL: second_blocked[s] = |second_overlap_read[s]
                                      || ((head[s].kind == CMD_READ || head[s].kind == CMD_EVICT) && pair_overlap);
        default:     second_blocked[s] = 1'b0;
      endcase
    end

    always_comb begin
      case (head[s].kind)
        CMD_READ:    resource_ok[s] = !read_full;
        CMD_EVICT:   resource_ok[s] = !read_full && !ring_full;
        CMD_INSTALL: resource_ok[s] = !install_full[s] && kind_credits[s] != '0;
        CMD_DROP:    resource_ok[s] = kind_credits[s] != '0;
        CMD_FREE:    resource_ok[s] = !free_full[s];
        default:     resource_ok[s] = 1'b1;
      endcase
    end
  end

  // Each read entry is compared with the head and second entry of its own
  // slice only
  for (genvar j = 0; j < READ_DEPTH; j++) begin : g_read_range
    logic [12:0] head_first;
    logic [12:0] second_first;

    assign head_first   = {1'b0, head[read_slice[j]].frame};
    assign second_first = {1'b0, second[read_slice[j]].frame};

    assign read_overlap[j] = read_pending[j]
                          && head_first <= read_last[j]
                          && {1'b0, read_frame[j]} <= head_last[read_slice[j]];

    assign second_read_overlap[j] = read_pending[j]
                                 && second_first <= read_last[j]
                                 && {1'b0, read_frame[j]} <= second_last[read_slice[j]];
  end

  // The check result is registered. After a dispatch the new head takes the
  // result of the second entry, which was also checked against the head
  // being dispatched. A stale pass is otherwise safe, because only a
  // dispatch of the same slice adds entries that it could overlap. An entry
  // that becomes the head as it arrives waits one cycle for its check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        head_ok[s] <= queue_pop[s] ? queue_has_second[s] && !second_blocked[s]
                                   : !queue_empty[s] && !head_blocked[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch, one command a cycle, round-robin between slices
  // ---------------------------------------------------------------------------
  assign dispatch_ready = head_ok & resource_ok;

  always_comb begin
    dispatch = 1'b0;
    winner   = last_winner;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!dispatch && dispatch_ready[2'(last_winner + 2'(offset))]) begin
        dispatch = 1'b1;
        winner   = 2'(last_winner + 2'(offset));
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    queue_pop[winner] = dispatch;
  end

  assign winner_kind  = head[winner].kind;
  assign read_push    = dispatch && (winner_kind == CMD_READ || winner_kind == CMD_EVICT);
  assign ring_reserve = dispatch && winner_kind == CMD_EVICT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner    <= 2'd3;
      command_credit <= '0;
      kind_valid     <= 1'b0;
      kind_slice     <= '0;
      kind_drop      <= 1'b0;
    end else begin
      if (dispatch) begin
        last_winner <= winner;
      end
      command_credit <= queue_pop;
      kind_valid     <= dispatch && (winner_kind == CMD_INSTALL || winner_kind == CMD_DROP);
      kind_slice     <= winner;
      kind_drop      <= winner_kind == CMD_DROP;
    end
  end

  // Packet kind credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        kind_credits[s] <= KIND_COUNT_BITS'(KIND_DEPTH);
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        kind_credits[s] <= kind_credits[s]
                         - KIND_COUNT_BITS'(queue_pop[s] && (head[s].kind == CMD_INSTALL || head[s].kind == CMD_DROP))
                         + KIND_COUNT_BITS'(kind_credit[s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Install queues
  // ---------------------------------------------------------------------------
  // An entry lives from dispatch to the write response of its last burst.
  // Installs of one slice finish in order, so completion retires the oldest.
  for (genvar s = 0; s < 4; s++) begin : g_install
    logic [INSTALL_PTR_BITS-1:0]   write_ptr;
    logic [INSTALL_PTR_BITS-1:0]   pair_ptr;
    logic [INSTALL_PTR_BITS-1:0]   retire_ptr;
    logic [INSTALL_COUNT_BITS-1:0] count;
    logic [INSTALL_COUNT_BITS-1:0] unpaired;
    logic                          push;

    assign push            = queue_pop[s] && head[s].kind == CMD_INSTALL;
    assign install_full[s] = count == INSTALL_COUNT_BITS'(INSTALL_DEPTH);
    assign pair_valid[s]   = unpaired != '0;
    assign pair_frame[s]   = install_frame[s][pair_ptr];
    assign pair_beats_m1[s] = install_beats_m1[s][pair_ptr];

    always_comb begin
      install_clear[s] = '0;
      install_clear[s][retire_ptr] = install_done[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr        <= '0;
        pair_ptr         <= '0;
        retire_ptr       <= '0;
        count            <= '0;
        unpaired         <= '0;
        install_valid[s] <= '0;
      end else begin
        if (push) begin
          write_ptr <= (write_ptr == INSTALL_PTR_BITS'(INSTALL_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (pair_take[s]) begin
          pair_ptr <= (pair_ptr == INSTALL_PTR_BITS'(INSTALL_DEPTH - 1)) ? '0 : pair_ptr + 1'b1;
        end
        if (install_done[s]) begin
          retire_ptr <= (retire_ptr == INSTALL_PTR_BITS'(INSTALL_DEPTH - 1)) ? '0 : retire_ptr + 1'b1;
        end
        count    <= count + INSTALL_COUNT_BITS'(push) - INSTALL_COUNT_BITS'(install_done[s]);
        unpaired <= unpaired + INSTALL_COUNT_BITS'(push) - INSTALL_COUNT_BITS'(pair_take[s]);
        for (int i = 0; i < INSTALL_DEPTH; i++) begin
          if (push && write_ptr == INSTALL_PTR_BITS'(i)) begin
            install_valid[s][i] <= 1'b1;
          end else if (install_clear[s][i]) begin
            install_valid[s][i] <= 1'b0;
          end
        end
      end
    end

    for (genvar i = 0; i < INSTALL_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [11:0] frame;
      logic [8:0]  beats_m1;
      logic [12:0] last;

      cbc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_ptr == INSTALL_PTR_BITS'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        frame    <= head[s].frame;
        beats_m1 <= head[s].beats_m1;
        last     <= head_last[s];
      end

      assign install_frame[s][i]    = frame;
      assign install_beats_m1[s][i] = beats_m1;
      assign install_last[s][i]     = last;
    end

    assert property (@(posedge clk) disable iff (!rst_n) pair_take[s] |-> unpaired != '0);
    assert property (@(posedge clk) disable iff (!rst_n) install_done[s] |-> count > unpaired);
  end

  // ---------------------------------------------------------------------------
  // Read list
  // ---------------------------------------------------------------------------
  // One list for every slice, in dispatch order. An entry is pending for the
  // ordering rules until its last read beat, and is freed once drained.
  assign read_full        = read_count == READ_COUNT_BITS'(READ_DEPTH);
  assign receive_complete = read_burst_done && receive_bursts == units_of(read_beats_m1[read_receive_ptr]);

  always_comb begin
    read_clear = '0;
    read_clear[read_receive_ptr] = receive_complete;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write_ptr   <= '0;
      read_issue_ptr   <= '0;
      read_receive_ptr <= '0;
      read_drain_ptr   <= '0;
      read_count       <= '0;
      read_unissued    <= '0;
      receive_bursts   <= '0;
      read_pending     <= '0;
    end else begin
      if (read_push) begin
        read_write_ptr <= read_write_ptr + 1'b1;
      end
      if (issue_done) begin
        read_issue_ptr <= read_issue_ptr + 1'b1;
      end
      if (receive_complete) begin
        read_receive_ptr <= read_receive_ptr + 1'b1;
        receive_bursts   <= '0;
      end else if (read_burst_done) begin
        receive_bursts <= receive_bursts + 1'b1;
      end
      if (drain_done) begin
        read_drain_ptr <= read_drain_ptr + 1'b1;
      end
      read_count    <= read_count + READ_COUNT_BITS'(read_push) - READ_COUNT_BITS'(drain_done);
      read_unissued <= read_unissued + READ_COUNT_BITS'(read_push) - READ_COUNT_BITS'(issue_done);
      for (int j = 0; j < READ_DEPTH; j++) begin
        if (read_push && read_write_ptr == READ_PTR_BITS'(j)) begin
          read_pending[j] <= 1'b1;
        end else if (read_clear[j]) begin
          read_pending[j] <= 1'b0;
        end
      end
    end
  end

  for (genvar j = 0; j < READ_DEPTH; j++) begin : g_read_entry
    logic        entry_clk;
    logic [1:0]  slice;
    logic        evict;
    logic [11:0] frame;
    logic [12:0] last;
    logic [8:0]  beats_m1;
    logic [40:0] payload;

    cbc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_push && read_write_ptr == READ_PTR_BITS'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // An EVICT keeps tag and set for its descriptor, a READ its id
    always_ff @(posedge entry_clk) begin
      slice    <= winner;
      evict    <= winner_kind == CMD_EVICT;
      frame    <= head[winner].frame;
      last     <= head_last[winner];
      beats_m1 <= head[winner].beats_m1;
      payload  <= (winner_kind == CMD_EVICT) ? {head[winner].tag, head[winner].set} : 41'(head[winner].id);
    end

    assign read_slice[j]    = slice;
    assign read_evict[j]    = evict;
    assign read_frame[j]    = frame;
    assign read_last[j]     = last;
    assign read_beats_m1[j] = beats_m1;
    assign read_payload[j]  = payload;
  end

  assign issue_valid    = read_unissued != '0;
  assign issue_slice    = read_slice[read_issue_ptr];
  assign issue_frame    = read_frame[read_issue_ptr];
  assign issue_beats_m1 = read_beats_m1[read_issue_ptr];

  assign drain_valid    = read_count != '0;
  assign drain_evict    = read_evict[read_drain_ptr];
  assign drain_slice    = read_slice[read_drain_ptr];
  assign drain_beats_m1 = read_beats_m1[read_drain_ptr];
  assign drain_payload  = read_payload[read_drain_ptr];

  assert property (@(posedge clk) disable iff (!rst_n) drain_done |-> !read_pending[read_drain_ptr]);
  assert property (@(posedge clk) disable iff (!rst_n) issue_done |-> read_unissued != '0);

  // ---------------------------------------------------------------------------
  // Free queues
  // ---------------------------------------------------------------------------
  // A FREE records the transfers it overlaps when it is dispatched and is
  // acknowledged, in order, once all of them have finished.
  for (genvar s = 0; s < 4; s++) begin : g_free
    logic [FREE_DEPTH-1:0]                valid;
    logic [FREE_DEPTH-1:0][MASK_BITS-1:0] mask;
    logic [FREE_PTR_BITS-1:0]             write_ptr;
    logic [FREE_PTR_BITS-1:0]             read_ptr;
    logic [FREE_COUNT_BITS-1:0]           count;
    logic [MASK_BITS-1:0]                 clear;
    logic [MASK_BITS-1:0]                 new_mask;
    logic                                 push;
    logic                                 ack;

    assign push         = queue_pop[s] && head[s].kind == CMD_FREE;
    assign clear        = {read_clear, install_clear[s]};
    assign new_mask     = {overlap_read[s], overlap_install[s]} & ~clear;
    assign ack          = valid[read_ptr] && mask[read_ptr] == '0;
    assign free_full[s] = count == FREE_COUNT_BITS'(FREE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid       <= '0;
        write_ptr   <= '0;
        read_ptr    <= '0;
        count       <= '0;
        free_ack[s] <= 1'b0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (ack) begin
          read_ptr <= read_ptr + 1'b1;
        end
        count       <= count + FREE_COUNT_BITS'(push) - FREE_COUNT_BITS'(ack);
        free_ack[s] <= ack;
        for (int k = 0; k < FREE_DEPTH; k++) begin
          if (push && write_ptr == FREE_PTR_BITS'(k)) begin
            valid[k] <= 1'b1;
          end else if (ack && read_ptr == FREE_PTR_BITS'(k)) begin
            valid[k] <= 1'b0;
          end
        end
      end
    end

    // Dependency masks, no reset: an entry's mask is read only while it is valid
    always_ff @(posedge clk) begin
      for (int k = 0; k < FREE_DEPTH; k++) begin
        if (push && write_ptr == FREE_PTR_BITS'(k)) begin
          mask[k] <= new_mask;
        end else begin
          mask[k] <= mask[k] & ~clear;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction acknowledges
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_ack <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        evict_ack[s] <= evict_done && evict_done_slice == 2'(s);
      end
    end
  end

endmodule
