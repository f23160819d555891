// -----------------------------------------------------------------------------
// cbc_inflight_table.sv
// In-flight entries, frame requests and installs
// -----------------------------------------------------------------------------
module cbc_inflight_table
  import cbc_pkg::*;
#(
  parameter int IN_FLIGHT_ENTRIES = 8,
  parameter int SLOT_BITS         = $clog2(IN_FLIGHT_ENTRIES),
  parameter int ORDER_BITS        = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Reservation at S0
  input  logic [SET_BITS-1:0]              probe_set,
  output logic                             set_wait,
  output logic                             entry_free,
  output logic [SLOT_BITS-1:0]             free_slot,
  input  logic                             reserve,
  output logic                             any_reserved,

  // Decision at S5
  input  logic                             decide,
  input  logic [SLOT_BITS-1:0]             decide_slot,
  input  logic                             decide_alloc,
  input  logic                             decide_hit,
  input  logic                             decide_keep,
  input  logic                             decide_fill,
  input  logic [TAG_BITS-1:0]              decide_tag,
  input  logic [BEAT_BITS-1:0]             decide_beats_m1,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0]  decide_words,
  input  logic [1:0]                       decide_way,
  input  logic                             decide_aging,
  input  logic                             decide_fallback,
  input  logic [1:0]                       decide_fallback_way,
  input  logic [ORDER_BITS-1:0]            decide_order,

  // Frame allocator
  output logic                             alloc_valid,
  output logic [UNIT_BITS-1:0]             alloc_units_m1,
  input  logic                             alloc_done,
  input  logic                             alloc_ok,
  input  logic [FRAME_BITS-1:0]            alloc_frame,

  // Install: tag write, response and commands
  output logic                             write_valid,
  output logic [SET_BITS-1:0]              write_set,
  output logic [WAYS-1:0]                  write_mask,
  output logic [WAYS-1:0][ENTRY_BITS-1:0]  write_words,
  output logic [WAYS-1:0]                  write_old_valid,
  output logic                             write_remove,
  input  logic                             write_grant,
  output logic                             rsp_valid,
  output logic [ORDER_BITS-1:0]            rsp_order,
  output status_t                          rsp_status,
  output logic [FRAME_BITS-1:0]            rsp_frame,
  output logic [UNIT_BITS-1:0]             rsp_units_m1,
  output logic                             command_valid,
  output slice_cmd_t                       command,
  output logic [SLOT_BITS-1:0]             command_slot,
  input  logic                             command_grant,

  // Commands leaving the slice
  input  logic                             depart_valid,
  input  cmd_kind_t                        depart_kind,
  input  logic [SLOT_BITS-1:0]             depart_slot,
  input  logic                             evict_ack,

  // Events
  output logic                             install_event,
  output logic                             eviction_event,
  output logic                             alloc_fail_event,

  // Free queue place of an entry that ends without a FREE
  output logic                             free_unused
);

  typedef struct packed {
    logic                  referenced;
    logic                  dirty;
    logic                  valid;
    logic [FRAME_BITS-1:0] frame;
    logic [BEAT_BITS-1:0]  length;
    logic [TAG_BITS-1:0]   tag;
  } tag_entry_t;

  typedef struct packed {
    logic                            alloc;
    logic                            hit;
    logic                            keep;
    logic                            fill;
    logic [TAG_BITS-1:0]             tag;
    logic [BEAT_BITS-1:0]            beats_m1;
    logic [WAYS-1:0][ENTRY_BITS-1:0] words;
    logic [1:0]                      way;
    logic                            aging;
    logic                            fallback;
    logic [1:0]                      fallback_way;
    logic [ORDER_BITS-1:0]           order;
  } plan_t;

  localparam int COUNT_BITS = $clog2(IN_FLIGHT_ENTRIES + 1);

  function automatic logic [SLOT_BITS-1:0] next_position(input logic [SLOT_BITS-1:0] position);
    return (position == SLOT_BITS'(IN_FLIGHT_ENTRIES - 1)) ? '0 : position + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  logic [IN_FLIGHT_ENTRIES-1:0] reserved;
  logic [IN_FLIGHT_ENTRIES-1:0] decided;
  logic [IN_FLIGHT_ENTRIES-1:0] installed;
  logic [IN_FLIGHT_ENTRIES-1:0] command_left;
  logic [IN_FLIGHT_ENTRIES-1:0] evict_pending;
  logic [SET_BITS-1:0]          entry_set   [IN_FLIGHT_ENTRIES];
  plan_t                        plan        [IN_FLIGHT_ENTRIES];
  logic                         granted     [IN_FLIGHT_ENTRIES];
  logic [FRAME_BITS-1:0]        frame       [IN_FLIGHT_ENTRIES];

  // Oldest first list of reserved entries
  logic [SLOT_BITS-1:0]  order_slot [IN_FLIGHT_ENTRIES];
  logic [SLOT_BITS-1:0]  order_tail;
  logic [SLOT_BITS-1:0]  alloc_position;
  logic [SLOT_BITS-1:0]  install_position;
  logic [COUNT_BITS-1:0] waiting_alloc;
  logic [COUNT_BITS-1:0] waiting_install;

  // ---------------------------------------------------------------------------
  // Reservation and set check
  // ---------------------------------------------------------------------------
  always_comb begin
    set_wait   = 1'b0;
    entry_free = 1'b0;
    free_slot  = '0;
    for (int slot = IN_FLIGHT_ENTRIES - 1; slot >= 0; slot--) begin
      if (reserved[slot] && (entry_set[slot] == probe_set)) begin
        set_wait = 1'b1;
      end
      if (!reserved[slot]) begin
        entry_free = 1'b1;
        free_slot  = SLOT_BITS'(slot);
      end
    end
  end

  assign any_reserved = |reserved;

  // ---------------------------------------------------------------------------
  // Frame request stage
  // ---------------------------------------------------------------------------
  // The oldest entry that has not asked for its frame is held in registers,
  // so that the allocator sees flops only. The allocator ends a request
  // late in the cycle, so both possible next heads are prepared beforehand.
  logic [SLOT_BITS-1:0]  alloc_slot;
  logic                  alloc_loaded;
  logic                  alloc_decided;
  logic                  alloc_needed;
  logic [UNIT_BITS-1:0]  alloc_units;
  logic                  alloc_ready;
  logic                  alloc_advance;
  logic [SLOT_BITS-1:0]  stay_slot;
  logic [SLOT_BITS-1:0]  step_slot;
  logic                  stay_decide;
  logic                  step_decide;

  assign alloc_ready    = alloc_loaded && alloc_decided;
  assign alloc_valid    = alloc_ready && alloc_needed;
  assign alloc_units_m1 = alloc_units;
  assign alloc_advance  = alloc_ready && (!alloc_needed || alloc_done);

  assign stay_slot   = order_slot[alloc_position];
  assign step_slot   = order_slot[next_position(alloc_position)];
  assign stay_decide = decide && (decide_slot == stay_slot);
  assign step_decide = decide && (decide_slot == step_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_loaded  <= 1'b0;
      alloc_decided <= 1'b0;
    end else if (alloc_advance) begin
      alloc_loaded  <= (waiting_alloc > COUNT_BITS'(1));
      alloc_decided <= decided[step_slot] || step_decide;
    end else begin
      alloc_loaded  <= (waiting_alloc != '0);
      alloc_decided <= decided[stay_slot] || stay_decide;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_advance) begin
      alloc_slot   <= step_slot;
      alloc_needed <= step_decide ? decide_alloc : plan[step_slot].alloc;
      alloc_units  <= units_of(step_decide ? decide_beats_m1 : plan[step_slot].beats_m1);
    end else begin
      alloc_slot   <= stay_slot;
      alloc_needed <= stay_decide ? decide_alloc : plan[stay_slot].alloc;
      alloc_units  <= units_of(stay_decide ? decide_beats_m1 : plan[stay_slot].beats_m1);
    end
  end

  // ---------------------------------------------------------------------------
  // Install stage
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0]  install_slot;
  logic                  install_ready;
  plan_t                 current;
  tag_entry_t            old_word;
  logic                  fail;
  logic                  remove;
  logic                  use_fallback;
  logic [1:0]            way;
  logic [UNIT_BITS-1:0]  units_m1;
  logic [UNIT_BITS-1:0]  old_units_m1;
  logic [FRAME_BITS-1:0] new_frame;
  logic                  need_write;
  logic                  need_evict;
  logic                  partial_free;
  logic                  need_free;
  logic                  installs;
  logic                  wrote;
  logic                  responded;
  logic [1:0]            command_step;
  logic                  evict_now;
  logic                  free_now;
  logic                  last_now;
  logic                  complete;

  assign install_ready = (waiting_install != '0);

  always_ff @(posedge clk) begin
    if (complete) begin
      install_slot <= order_slot[next_position(install_position)];
    end else begin
      install_slot <= order_slot[install_position];
    end
  end
  assign current       = plan[install_slot];

  // Plan resolution
  always_comb begin
    fail         = current.alloc && !granted[install_slot] && (current.hit || !current.fallback);
    remove       = fail && current.hit;
    use_fallback = current.alloc && !granted[install_slot] && !current.hit && current.fallback;
    way          = use_fallback ? current.fallback_way : current.way;
    old_word     = current.words[way];
    units_m1     = units_of(current.beats_m1);
    old_units_m1 = units_of(old_word.length);
    new_frame    = (current.alloc && granted[install_slot]) ? frame[install_slot] : old_word.frame;
    installs     = current.keep || (current.alloc && !fail);
    need_write   = current.alloc && (!fail || remove);
    need_evict   = current.alloc && !current.hit && !fail && old_word.valid && old_word.dirty;
    partial_free = current.keep || use_fallback;
    need_free    = (current.alloc && granted[install_slot] && (current.hit || old_word.valid))
                   || remove
                   || (partial_free && (old_units_m1 > units_m1));
  end

  // Tag write: the new word, and on aging the other ways with their
  // referenced bits cleared
  always_comb begin
    write_set = entry_set[install_slot];
    for (int index = 0; index < WAYS; index++) begin
      tag_entry_t word;
      word                             = current.words[index];
      write_words[index]               = current.words[index];
      write_words[index][ENTRY_BITS-1] = 1'b0;
      write_old_valid[index]           = word.valid;
      write_mask[index]                = (2'(index) == way)
                                      || (current.alloc && !current.hit && granted[install_slot] && current.aging);
      if (2'(index) == way) begin
        write_words[index] = {1'b1, !current.fill, 1'b1, new_frame, current.beats_m1, current.tag};
      end
    end
  end

  assign write_valid  = install_ready && need_write && !wrote;
  assign write_remove = remove;

  // Response
  assign rsp_valid    = install_ready && current.alloc && !responded;
  assign rsp_order    = current.order;
  assign rsp_status   = fail ? ST_ALLOC_FAIL : (current.hit ? ST_UPDATED : ST_INSTALLED);
  assign rsp_frame    = fail ? '0 : new_frame;
  assign rsp_units_m1 = fail ? '0 : units_m1;

  // Commands in the order EVICT, FREE, INSTALL or DROP
  assign evict_now = (command_step == 2'd0) && need_evict;
  assign free_now  = !evict_now && (command_step <= 2'd1) && need_free;
  assign last_now  = !evict_now && !free_now;

  assign command_valid = install_ready && (command_step != 2'd3);
  assign command_slot  = install_slot;

  always_comb begin
    command          = '0;
    command.set      = entry_set[install_slot];
    if (evict_now) begin
      command.kind     = CMD_EVICT;
      command.frame    = old_word.frame;
      command.units_m1 = old_units_m1;
      command.beats_m1 = old_word.length;
      command.tag      = old_word.tag;
    end else if (free_now) begin
      command.kind     = CMD_FREE;
      command.frame    = partial_free ? old_word.frame + FRAME_BITS'(units_m1) + 1'b1 : old_word.frame;
      command.units_m1 = partial_free ? old_units_m1 - units_m1 - 1'b1 : old_units_m1;
    end else begin
      command.kind     = installs ? CMD_INSTALL : CMD_DROP;
      command.frame    = installs ? new_frame : '0;
      command.units_m1 = installs ? units_m1 : '0;
      command.beats_m1 = current.beats_m1;
      command.tag      = current.tag;
    end
  end

  assign complete = install_ready
                    && (!need_write || wrote || write_grant)
                    && ((command_step == 2'd3) || (last_now && command_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote        <= 1'b0;
      responded    <= 1'b0;
      command_step <= 2'd0;
    end else if (complete) begin
      wrote        <= 1'b0;
      responded    <= 1'b0;
      command_step <= 2'd0;
    end else begin
      if (write_valid && write_grant) begin
        wrote <= 1'b1;
      end
      if (rsp_valid) begin
        responded <= 1'b1;
      end
      if (command_valid && command_grant) begin
        command_step <= evict_now ? 2'd1 : (free_now ? 2'd2 : 2'd3);
      end
    end
  end

  assign install_event    = rsp_valid && !fail;
  assign alloc_fail_event = rsp_valid && fail;
  assign eviction_event   = command_valid && command_grant && evict_now;

  // The claim is returned a cycle late, which only delays a later issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_unused <= 1'b0;
    end else begin
      free_unused <= complete && !need_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction acknowledgements, oldest first
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] evict_head;
  logic                 evict_queue_empty;

  cbc_fifo #(
    .WIDTH (SLOT_BITS),
    .DEPTH (IN_FLIGHT_ENTRIES)
  ) u_evict_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (depart_valid && (depart_kind == CMD_EVICT)),
    .push_data (depart_slot),
    .pop       (evict_ack && !evict_queue_empty),
    .head_data (evict_head),
    .empty     (evict_queue_empty),
    .full      (),
    .count     ()
  );

  // ---------------------------------------------------------------------------
  // Entry flags and release
  // ---------------------------------------------------------------------------
  logic depart_last;

  assign depart_last = depart_valid && ((depart_kind == CMD_INSTALL) || (depart_kind == CMD_DROP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved      <= '0;
      decided       <= '0;
      installed     <= '0;
      command_left  <= '0;
      evict_pending <= '0;
    end else begin
      for (int slot = 0; slot < IN_FLIGHT_ENTRIES; slot++) begin
        logic left_next;
        logic evict_next;
        logic installed_next;

        left_next      = command_left[slot] || (depart_last && (depart_slot == SLOT_BITS'(slot)));
        evict_next     = (evict_pending[slot] || (eviction_event && (install_slot == SLOT_BITS'(slot))))
                         && !(evict_ack && !evict_queue_empty && (evict_head == SLOT_BITS'(slot)));
        installed_next = installed[slot] || (complete && (install_slot == SLOT_BITS'(slot)));

        command_left[slot]  <= left_next;
        evict_pending[slot] <= evict_next;
        installed[slot]     <= installed_next;

        if (decide && (decide_slot == SLOT_BITS'(slot))) begin
          decided[slot] <= 1'b1;
        end

        // An entry lives until its install is done, its INSTALL or DROP has
        // left and its victim's copy is in the ring
        if (reserved[slot] && installed_next && left_next && !evict_next) begin
          reserved[slot] <= 1'b0;
        end

        if (reserve && (free_slot == SLOT_BITS'(slot))) begin
          reserved[slot]      <= 1'b1;
          decided[slot]       <= 1'b0;
          installed[slot]     <= 1'b0;
          command_left[slot]  <= 1'b0;
          evict_pending[slot] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage, clocked only when written
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < IN_FLIGHT_ENTRIES; slot++) begin : g_entry
    logic set_clk;
    logic plan_clk;
    logic frame_clk;
    logic set_load;
    logic plan_load;
    logic frame_load;

    assign set_load   = reserve && (free_slot == SLOT_BITS'(slot));
    assign plan_load  = decide && (decide_slot == SLOT_BITS'(slot));
    assign frame_load = alloc_advance && alloc_needed && (alloc_slot == SLOT_BITS'(slot));

    cbc_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_load),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    cbc_clock_gate u_plan_gate (
      .clk         (clk),
      .enable      (plan_load),
      .test_enable (scan_en),
      .gated_clk   (plan_clk)
    );

    cbc_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_load),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    logic [SET_BITS-1:0]   set_value;
    plan_t                 plan_value;
    logic                  granted_value;
    logic [FRAME_BITS-1:0] frame_value;

    always_ff @(posedge set_clk) begin
      set_value <= probe_set;
    end

    always_ff @(posedge plan_clk) begin
      plan_value.alloc        <= decide_alloc;
      plan_value.hit          <= decide_hit;
      plan_value.keep         <= decide_keep;
      plan_value.fill         <= decide_fill;
      plan_value.tag          <= decide_tag;
      plan_value.beats_m1     <= decide_beats_m1;
      plan_value.words        <= decide_words;
      plan_value.way          <= decide_way;
      plan_value.aging        <= decide_aging;
      plan_value.fallback     <= decide_fallback;
      plan_value.fallback_way <= decide_fallback_way;
      plan_value.order        <= decide_order;
    end

    always_ff @(posedge frame_clk) begin
      granted_value <= alloc_ok;
      frame_value   <= alloc_frame;
    end

    assign entry_set[slot] = set_value;
    assign plan[slot]      = plan_value;
    assign granted[slot]   = granted_value;
    assign frame[slot]     = frame_value;
  end

  // ---------------------------------------------------------------------------
  // Order list
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail       <= '0;
      alloc_position   <= '0;
      install_position <= '0;
      waiting_alloc    <= '0;
      waiting_install  <= '0;
    end else begin
      if (reserve) begin
        order_tail <= next_position(order_tail);
      end
      if (alloc_advance) begin
        alloc_position <= next_position(alloc_position);
      end
      if (complete) begin
        install_position <= next_position(install_position);
      end
      waiting_alloc   <= waiting_alloc + COUNT_BITS'(reserve) - COUNT_BITS'(alloc_advance);
      waiting_install <= waiting_install + COUNT_BITS'(alloc_advance) - COUNT_BITS'(complete);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      order_slot[order_tail] <= free_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  claim_when_full : assert property (@(posedge clk) disable iff (!rst_n) !(reserve && !entry_free));

endmodule
