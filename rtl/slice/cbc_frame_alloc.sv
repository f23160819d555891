// -----------------------------------------------------------------------------
// cbc_frame_alloc.sv
// Size-class free lists with SRAM link banks
// -----------------------------------------------------------------------------
module cbc_frame_alloc
  import cbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Status
  output logic                  busy,
  output logic [12:0]           free_units,
  output logic                  push_pending,
  output logic                  parity_error,
  input  logic                  rebuild,

  // Allocation
  input  logic                  alloc_valid,
  input  logic [UNIT_BITS-1:0]  alloc_units_m1,
  output logic                  alloc_done,
  output logic                  alloc_ok,
  output logic [FRAME_BITS-1:0] alloc_frame,

  // Frees and split remainders
  input  logic                  push_valid,
  input  logic [FRAME_BITS-1:0] push_frame,
  input  logic [UNIT_BITS-1:0]  push_units_m1,
  output logic                  push_ready
);

  localparam int LANES             = 8;
  localparam int LANE_BITS         = 16;
  localparam int WORD_BITS         = LANES * LANE_BITS;
  localparam int WORD_ADDRESS_BITS = 8;
  localparam int BANKS             = 2;
  localparam int QUEUE_DEPTH       = 4;
  localparam int QUEUE_ENTRY_BITS  = FRAME_BITS + UNIT_BITS;

  localparam logic [FRAME_BITS-1:0] INITIAL_TAIL = FRAME_BITS'(UNITS - CLASSES);

  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_POP,
    ALLOC_SEARCH,
    ALLOC_SPLIT
  } alloc_state_t;

  typedef enum logic [2:0] {
    PUSH_IDLE,
    PUSH_LOOKUP,
    PUSH_CAPTURE,
    PUSH_WRITE,
    PUSH_LINKED
  } push_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic [FRAME_BITS-1:0]         head [CLASSES];
  logic [FRAME_BITS-1:0]         tail [CLASSES];
  logic [CLASSES-1:0]            nonempty;
  logic [CLASSES-1:0]            last_frame;

  logic                          clearing;
  logic [WORD_ADDRESS_BITS-1:0]  clear_address;

  alloc_state_t                  alloc_state;
  logic                          accept;
  logic                          direct_pop;
  logic                          search_cycle;
  logic                          search_found;
  logic [UNIT_BITS-1:0]          search_class;
  logic                          split_read;
  logic                          update_cycle;
  logic                          pop_read;
  logic                          pop_window;
  logic [UNIT_BITS-1:0]          pop_select;
  logic [FRAME_BITS-1:0]         pop_head;
  logic [UNIT_BITS-1:0]          asked_class;
  logic [UNIT_BITS-1:0]          pop_class;
  logic [FRAME_BITS-1:0]         pop_frame;

  logic [WORD_BITS-1:0]          pop_word;
  logic [FRAME_BITS:0]           pop_lane;
  logic [FRAME_BITS-1:0]         next_head;

  logic                          remainder_valid;
  logic [FRAME_BITS-1:0]         remainder_frame;
  logic [UNIT_BITS-1:0]          remainder_class;

  logic                          push_accept;
  logic                          queue_take;
  logic                          queue_empty;
  logic                          queue_full;
  logic [QUEUE_ENTRY_BITS-1:0]   queue_head;

  push_state_t                   push_state;
  logic                          push_free;
  logic                          push_take;
  logic                          push_to_tail;
  logic                          push_read;
  logic                          push_write;
  logic                          push_commit;
  logic [FRAME_BITS-1:0]         push_entry_frame;
  logic [UNIT_BITS-1:0]          push_entry_class;
  logic                          push_bank;
  logic [WORD_ADDRESS_BITS-1:0]  push_word_address;
  logic [FRAME_BITS-1:0]         tail_unit;
  logic [LANE_BITS-1:0]          new_lane;
  logic [WORD_BITS-1:0]          tail_word;
  logic [WORD_BITS-1:0]          merged_word;
  logic                          link_word_clk;
  logic [WORD_BITS-1:0]          link_word;

  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [WORD_ADDRESS_BITS-1:0]  bank_address [BANKS];
  logic [WORD_BITS-1:0]          bank_write_data [BANKS];
  logic [WORD_BITS-1:0]          bank_read_data [BANKS];

  // ---------------------------------------------------------------------------
  // Link bank clear
  // ---------------------------------------------------------------------------
  // Both banks are written at one address per cycle. Bank 0 word w holds
  // frame 16w, which links to 16w + 8 in bank 1, and that one links to
  // 16w + 16. Every other lane is zero, which has good parity.
  always_ff @(posedge clk) begin
    if (!rst_n || rebuild) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != '1;
      clear_address <= clear_address + 1'b1;
    end
  end

  assign busy = clearing;

  // ---------------------------------------------------------------------------
  // Class lists
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CLASSES; c++) begin : gen_class
    localparam int COUNT_BITS = $clog2(UNITS / (c + 1) + 1);
    localparam bit FULL_CLASS = c == CLASSES - 1;

    logic                  popped;
    logic                  pushed;
    logic                  occupied;
    logic [COUNT_BITS-1:0] count;
    logic [FRAME_BITS-1:0] head_frame;
    logic [FRAME_BITS-1:0] tail_frame;

    assign popped = update_cycle && pop_class == UNIT_BITS'(c);
    assign pushed = push_commit && push_entry_class == UNIT_BITS'(c);

    // Count and empty test
    always_ff @(posedge clk) begin
      if (!rst_n || rebuild) begin
        count    <= FULL_CLASS ? COUNT_BITS'(UNITS / CLASSES) : '0;
        occupied <= FULL_CLASS;
      end else if (popped) begin
        count    <= count - 1'b1;
        occupied <= !last_frame[c];
      end else if (pushed) begin
        count    <= count + 1'b1;
        occupied <= 1'b1;
      end
    end

    // Head and tail
    always_ff @(posedge clk) begin
      if (FULL_CLASS && (!rst_n || rebuild)) begin
        head_frame <= '0;
        tail_frame <= INITIAL_TAIL;
      end else begin
        if (pushed && !occupied) begin
          head_frame <= push_entry_frame;
        end else if (popped) begin
          head_frame <= next_head;
        end
        if (pushed) begin
          tail_frame <= push_entry_frame;
        end
      end
    end

    // A pop never meets a push to its class. An empty class has no pop in
    // flight, and a linked push commits one cycle after its tail write, in
    // which no link read was made.
    pop_push_apart : assert property (@(posedge clk) disable iff (!rst_n) !(popped && pushed));

    assign head[c]       = head_frame;
    assign tail[c]       = tail_frame;
    assign nonempty[c]   = occupied;
    assign last_frame[c] = count == COUNT_BITS'(1);
  end

  // ---------------------------------------------------------------------------
  // Allocation control
  // ---------------------------------------------------------------------------
  assign accept       = alloc_state == ALLOC_IDLE && alloc_valid && !clearing;
  assign direct_pop   = nonempty[alloc_units_m1];
  assign update_cycle = alloc_state == ALLOC_POP || alloc_state == ALLOC_SPLIT;

  // The search waits while the last remainder still holds the slot
  assign search_cycle = alloc_state == ALLOC_SEARCH && !remainder_valid;

  // Class search, from flops only
  cbc_alloc_class_search u_class_search (
    .nonempty    (nonempty),
    .asked_class (asked_class),
    .found       (search_found),
    .split_class (search_class)
  );

  assign split_read = search_cycle && search_found;

  // Link read
  assign pop_read   = (accept && direct_pop) || split_read;
  assign pop_select = alloc_state == ALLOC_IDLE ? alloc_units_m1 : search_class;
  assign pop_head   = head[pop_select];

  // The push engine stays off both banks in any cycle that may hold a link read
  assign pop_window = (alloc_state == ALLOC_IDLE && alloc_valid && direct_pop) || search_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_state <= ALLOC_IDLE;
    end else begin
      case (alloc_state)
        ALLOC_IDLE: begin
          if (accept) begin
            alloc_state <= direct_pop ? ALLOC_POP : ALLOC_SEARCH;
          end
        end
        ALLOC_SEARCH: begin
          if (search_cycle) begin
            alloc_state <= search_found ? ALLOC_SPLIT : ALLOC_IDLE;
          end
        end
        default: begin
          alloc_state <= ALLOC_IDLE;
        end
      endcase
    end
  end

  // Request and popped frame
  always_ff @(posedge clk) begin
    if (accept) begin
      asked_class <= alloc_units_m1;
    end
    if (pop_read) begin
      pop_class <= pop_select;
      pop_frame <= pop_head;
    end
  end

  // Head update
  assign pop_word  = bank_read_data[pop_frame[3]];
  assign pop_lane  = pop_word[pop_frame[2:0] * LANE_BITS +: FRAME_BITS + 1];
  assign next_head = pop_lane[FRAME_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else if (update_cycle && ^pop_lane) begin
      parity_error <= 1'b1;
    end
  end

  assign alloc_done  = update_cycle || (search_cycle && !search_found);
  assign alloc_ok    = update_cycle;
  assign alloc_frame = pop_frame;

  // Split remainder slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder_valid <= 1'b0;
    end else if (alloc_state == ALLOC_SPLIT && pop_class != asked_class) begin
      remainder_valid <= 1'b1;
    end else if (push_take && remainder_valid) begin
      remainder_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_state == ALLOC_SPLIT) begin
      remainder_frame <= pop_frame + FRAME_BITS'(asked_class) + 1'b1;
      remainder_class <= pop_class - asked_class - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Push queue
  // ---------------------------------------------------------------------------
  assign push_ready  = !queue_full && !clearing;
  assign push_accept = push_valid && push_ready;

  cbc_fifo #(
    .WIDTH (QUEUE_ENTRY_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_push_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push_accept),
    .push_data ({push_units_m1, push_frame}),
    .pop       (queue_take),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ---------------------------------------------------------------------------
  // Push engine
  // ---------------------------------------------------------------------------
  // One push at a time. An empty class takes the frame as head and tail. Any
  // other class gets the frame after its tail by a read-modify-write of the
  // tail's link word, done in cycles outside the pop window.
  assign push_to_tail = nonempty[push_entry_class];
  assign push_read    = push_state == PUSH_LOOKUP && push_to_tail && !pop_window;
  assign push_write   = push_state == PUSH_WRITE && push_to_tail && !pop_window;

  // The lists take a linked push in the cycle after its write. The pop window
  // depends on alloc_valid, and a commit in the write cycle would put that
  // input in front of every head, tail and count register.
  assign push_commit  = ((push_state == PUSH_LOOKUP || push_state == PUSH_WRITE) && !push_to_tail)
                      || push_state == PUSH_LINKED;

  assign push_free  = push_state == PUSH_IDLE || push_commit;
  assign push_take  = push_free && (remainder_valid || !queue_empty) && !clearing;
  assign queue_take = push_take && !remainder_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_state <= PUSH_IDLE;
    end else if (push_take) begin
      push_state <= PUSH_LOOKUP;
    end else if (push_commit) begin
      push_state <= PUSH_IDLE;
    end else if (push_read) begin
      push_state <= PUSH_CAPTURE;
    end else if (push_state == PUSH_CAPTURE) begin
      push_state <= PUSH_WRITE;
    end else if (push_write) begin
      push_state <= PUSH_LINKED;
    end
  end

  // Entry, remainders first
  always_ff @(posedge clk) begin
    if (push_take) begin
      push_entry_frame <= remainder_valid ? remainder_frame : queue_head[FRAME_BITS-1:0];
      push_entry_class <= remainder_valid ? remainder_class : queue_head[QUEUE_ENTRY_BITS-1:FRAME_BITS];
    end
  end

  // Only this engine moves tails, so the tail holds while its push is in flight
  always_ff @(posedge clk) begin
    if (push_read) begin
      tail_unit <= tail[push_entry_class];
    end
  end

  assign push_bank         = push_state == PUSH_LOOKUP ? tail[push_entry_class][3] : tail_unit[3];
  assign push_word_address = push_state == PUSH_LOOKUP ? tail[push_entry_class][FRAME_BITS-1:4]
                                                       : tail_unit[FRAME_BITS-1:4];

  // Link word merge
  assign new_lane  = {3'b000, ^push_entry_frame, push_entry_frame};
  assign tail_word = bank_read_data[tail_unit[3]];

  // Each lane is chosen by a compare with a constant position, so that the
  // merge reads the same in every tool: a part-select written at a computed
  // offset became a shift by a negative amount in the sign-off reader's
  // netlist, which simulated as a merge that wrote nothing.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged_word[lane * LANE_BITS +: LANE_BITS] = tail_unit[2:0] == lane[2:0] ? new_lane
                                                                              : tail_word[lane * LANE_BITS +: LANE_BITS];
    end
  end

  cbc_clock_gate u_link_word_gate (
    .clk         (clk),
    .enable      (push_state == PUSH_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (link_word_clk)
  );

  always_ff @(posedge link_word_clk) begin
    link_word <= merged_word;
  end

  // ---------------------------------------------------------------------------
  // Link banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_port
    logic [FRAME_BITS-1:0] first_link;

    assign first_link = b == 0 ? {clear_address, 4'b1000} : {clear_address + 1'b1, 4'b0000};

    assign bank_enable[b] = clearing
                         || (pop_read && pop_head[3] == b[0])
                         || ((push_read || push_write) && push_bank == b[0]);
    assign bank_write[b]  = clearing || push_write;

    always_comb begin
      if (clearing) begin
        bank_address[b]    = clear_address;
        bank_write_data[b] = {{(WORD_BITS - LANE_BITS){1'b0}}, 3'b000, ^first_link, first_link};
      end else begin
        bank_address[b]    = pop_window ? pop_head[FRAME_BITS-1:4] : push_word_address;
        bank_write_data[b] = link_word;
      end
    end
  end

  cbc_sram_256x128 u_link_bank0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_address[0]),
    .write_data  (bank_write_data[0]),
    .read_data   (bank_read_data[0])
  );

  cbc_sram_256x128 u_link_bank1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_address[1]),
    .write_data  (bank_write_data[1]),
    .read_data   (bank_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || rebuild) begin
      free_units <= 13'(UNITS);
    end else begin
      free_units <= free_units
                  + (push_accept ? 13'(push_units_m1) + 13'd1 : 13'd0)
                  - (update_cycle ? 13'(asked_class) + 13'd1 : 13'd0);
    end
  end

  assign push_pending = !queue_empty || remainder_valid || push_state != PUSH_IDLE;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  rebuild_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    rebuild |-> alloc_state == ALLOC_IDLE && !alloc_valid && !push_pending);

  no_free_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    free_units <= 13'(UNITS));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      push_queue_room : assert (!(push_accept && queue_full))
        else $error("push into a full push queue");
    end
  end

endmodule
