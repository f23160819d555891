// -----------------------------------------------------------------------------
// frame_alloc_cycles_tb.sv
// Pop, split and head update cycles of cbc_frame_alloc
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module frame_alloc_cycles_tb;

  import cbc_pkg::*;

  localparam real PERIOD       = 1.25;
  localparam int  RESET_CYCLES = 4;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  BURST        = 16;
  localparam int  TIMEOUT      = 64;
  localparam int  FULL_CLASS   = CLASSES - 1;
  localparam int  FULL_UNITS   = CLASSES;

  // Figures of the specification
  localparam int POP_LATENCY     = 1;
  localparam int POP_INTERVAL    = 2;
  localparam int SPLIT_ADDED     = 1;
  localparam int HEAD_AFTER_READ = 1;

  // ===========================================================================
  // Clock
  // ===========================================================================
  logic clk    = 1'b0;
  logic sample = 1'b0;
  int   cycle;

  // Inputs change on the falling edge, outputs are read at 0.9 of the period
  initial begin
    #(PERIOD * 0.5);
    forever begin
      clk = 1'b1;
      cycle++;
      #(PERIOD * 0.5);
      clk = 1'b0;
      #(PERIOD * 0.4);
      sample = 1'b1;
      #(PERIOD * 0.1);
      sample = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                  rst_n          = 1'b0;
  logic                  rebuild        = 1'b0;
  logic                  alloc_valid    = 1'b0;
  logic [UNIT_BITS-1:0]  alloc_units_m1 = '0;
  logic                  push_valid     = 1'b0;
  logic [FRAME_BITS-1:0] push_frame     = '0;
  logic [UNIT_BITS-1:0]  push_units_m1  = '0;

  logic                  busy;
  logic [12:0]           free_units;
  logic                  push_pending;
  logic                  parity_error;
  logic                  alloc_done;
  logic                  alloc_ok;
  logic [FRAME_BITS-1:0] alloc_frame;
  logic                  push_ready;

  cbc_frame_alloc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .busy           (busy),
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

  // Class heads and link bank pins
  logic [FRAME_BITS-1:0] head_register [CLASSES];
  logic [1:0]            link_enable;
  logic [1:0]            link_write;
  logic [7:0]            link_address [2];

  for (genvar c = 0; c < CLASSES; c++) begin : gen_head
    assign head_register[c] = dut.gen_class[c].head_frame;
  end

  assign link_enable     = {dut.u_link_bank1.enable, dut.u_link_bank0.enable};
  assign link_write      = {dut.u_link_bank1.write, dut.u_link_bank0.write};
  assign link_address[0] = dut.u_link_bank0.addr;
  assign link_address[1] = dut.u_link_bank1.addr;

  // ===========================================================================
  // Checks
  // ===========================================================================
  int errors;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void figure(string name, int value, int expected);
    $display("FIGURE %s %0d", name, value);
    if (value != expected) begin
      fail($sformatf("%s is %0d, the specification gives %0d", name, value, expected));
    end
  endfunction

  function automatic int min(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max(int a, int b);
    return a > b ? a : b;
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  // Units handed out
  bit handed_out [UNITS];
  int units_out;

  function automatic void take_frame(string what, logic [FRAME_BITS-1:0] frame, int units, logic ok);
    if (ok !== 1'b1) begin
      fail($sformatf("%s ended without a frame", what));
      return;
    end
    if ($isunknown(frame)) begin
      fail($sformatf("%s gave frame %h", what, frame));
      return;
    end
    if (int'(frame) + units > UNITS) begin
      fail($sformatf("%s gave frame %0d, whose %0d units pass the last unit", what, frame, units));
      return;
    end
    for (int unit = int'(frame); unit < int'(frame) + units; unit++) begin
      if (handed_out[unit]) begin
        fail($sformatf("%s gave frame %0d, whose unit %0d is already out", what, frame, unit));
        break;
      end
    end
    for (int unit = int'(frame); unit < int'(frame) + units; unit++) begin
      handed_out[unit] = 1'b1;
    end
    units_out += units;
  endfunction

  // ===========================================================================
  // Head update monitor
  // ===========================================================================
  // A read of the class 8 head's link word seen in cycle k is clocked into the
  // bank at edge k + 1. A head change first seen in cycle k was loaded at edge
  // k. The distance is taken between those two edges.
  bit                    watching;
  int                    read_edge = -1;
  int                    head_distances [$];
  logic [FRAME_BITS-1:0] watched_head;

  always @(posedge sample) begin
    logic [FRAME_BITS-1:0] head;
    head = head_register[FULL_CLASS];

    if (watching && head !== watched_head) begin
      if (read_edge < 0) begin
        fail($sformatf("class 8 head moved from %0d to %0d without a link read", watched_head, head));
      end else begin
        head_distances.push_back(cycle - read_edge);
      end
      read_edge = -1;
    end
    watched_head = head;

    if (watching && link_enable[head[3]] && !link_write[head[3]] && link_address[head[3]] == head[11:4]) begin
      read_edge = cycle + 1;
    end
  end

  // ===========================================================================
  // Requests
  // ===========================================================================
  // One request from idle, held until done
  task automatic request(input int units, output int latency, output logic [FRAME_BITS-1:0] frame,
                         output logic ok);
    int start;
    @(negedge clk);
    alloc_valid    = 1'b1;
    alloc_units_m1 = UNIT_BITS'(units - 1);
    start          = cycle;
    do begin
      @(posedge sample);
      if (cycle - start > TIMEOUT) begin
        fail($sformatf("no alloc_done for %0d units after %0d cycles", units, TIMEOUT));
        finish();
      end
    end while (alloc_done !== 1'b1);
    latency = cycle - start;
    frame   = alloc_frame;
    ok      = alloc_ok;
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  task automatic wait_pushes();
    int start;
    start = cycle;
    do begin
      @(posedge sample);
      if (cycle - start > TIMEOUT) begin
        fail("the split remainder was not pushed");
        finish();
      end
    end while (push_pending !== 1'b0);
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================
  initial begin
    int                    clear_cycles;
    int                    start;
    int                    done_cycles [$];
    int                    interval_min;
    int                    interval_max;
    int                    direct_latency;
    int                    split_latency;
    int                    latency;
    int                    head_min;
    int                    head_max;
    int                    class_pops;
    logic [FRAME_BITS-1:0] frame;
    logic [FRAME_BITS-1:0] split_frame;
    logic [FRAME_BITS-1:0] remainder_frame;
    logic                  ok;

    // Reset and link clear
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    do begin
      @(posedge sample);
    end while (busy !== 1'b0 && cycle - start <= 2 * CLEAR_CYCLES);
    clear_cycles = cycle - start;
    figure("link_clear_cycles", clear_cycles, CLEAR_CYCLES);
    if (busy !== 1'b0) begin
      finish();
    end
    watched_head = head_register[FULL_CLASS];
    watching     = 1'b1;

    // Back-to-back pops of class 8
    @(negedge clk);
    alloc_valid    = 1'b1;
    alloc_units_m1 = UNIT_BITS'(FULL_UNITS - 1);
    start          = cycle;
    while (done_cycles.size() < BURST) begin
      @(posedge sample);
      if (cycle - start > BURST * TIMEOUT) begin
        fail($sformatf("%0d of %0d pops done", done_cycles.size(), BURST));
        finish();
      end
      if (alloc_done === 1'b1) begin
        done_cycles.push_back(cycle);
        take_frame("class 8 pop", alloc_frame, FULL_UNITS, alloc_ok);
        if (alloc_frame % FULL_UNITS != 0) begin
          fail($sformatf("class 8 pop gave frame %0d, not a multiple of 8", alloc_frame));
        end
      end
    end
    @(negedge clk);
    alloc_valid = 1'b0;

    figure("pop_latency_cycles", done_cycles[0] - start, POP_LATENCY);
    interval_min = done_cycles[1] - done_cycles[0];
    interval_max = interval_min;
    for (int index = 2; index < BURST; index++) begin
      interval_min = min(interval_min, done_cycles[index] - done_cycles[index - 1]);
      interval_max = max(interval_max, done_cycles[index] - done_cycles[index - 1]);
    end
    figure("class_pop_interval_cycles", interval_max, POP_INTERVAL);
    if (interval_min != interval_max) begin
      fail($sformatf("pop intervals range from %0d to %0d cycles", interval_min, interval_max));
    end
    repeat (4) @(negedge clk);

    // Direct pop and split, each from idle
    request(FULL_UNITS, direct_latency, frame, ok);
    take_frame("single class 8 pop", frame, FULL_UNITS, ok);
    if (frame % FULL_UNITS != 0) begin
      fail($sformatf("single class 8 pop gave frame %0d, not a multiple of 8", frame));
    end
    repeat (4) @(negedge clk);

    request(1, split_latency, split_frame, ok);
    take_frame("class 1 split", split_frame, 1, ok);
    figure("split_latency_cycles", split_latency, POP_LATENCY + SPLIT_ADDED);
    figure("split_added_cycles", split_latency - direct_latency, SPLIT_ADDED);

    // Either end of an 8-unit frame may be handed out, and the rest is its remainder
    case (split_frame % FULL_UNITS)
      0:                 remainder_frame = split_frame + 1'b1;
      FULL_UNITS - 1:    remainder_frame = split_frame - FRAME_BITS'(FULL_UNITS - 1);
      default: begin
        fail($sformatf("class 1 split gave frame %0d, at neither end of an 8-unit frame", split_frame));
        remainder_frame = 'x;
      end
    endcase

    // Remainder back on class 7
    wait_pushes();
    request(FULL_UNITS - 1, latency, frame, ok);
    take_frame("class 7 pop", frame, FULL_UNITS - 1, ok);
    figure("class7_pop_latency_cycles", latency, POP_LATENCY);
    if (frame !== remainder_frame) begin
      fail($sformatf("class 7 pop gave frame %0d, the split remainder is %0d", frame, remainder_frame));
    end
    repeat (4) @(posedge sample);

    // Head updates of every class 8 pop
    watching   = 1'b0;
    class_pops = BURST + 2;
    if (head_distances.size() != class_pops) begin
      fail($sformatf("%0d class 8 head updates seen for %0d pops", head_distances.size(), class_pops));
    end
    if (head_distances.size() > 0) begin
      head_min = head_distances.min()[0];
      head_max = head_distances.max()[0];
      figure("head_update_after_link_read_cycles", head_max, HEAD_AFTER_READ);
      if (head_min != head_max) begin
        fail($sformatf("head updates come %0d to %0d cycles after the link read", head_min, head_max));
      end
    end

    // Status
    if (free_units !== 13'(UNITS - units_out)) begin
      fail($sformatf("free_units is %0d with %0d units out", free_units, units_out));
    end
    if (parity_error !== 1'b0) begin
      fail("parity_error is set");
    end
    $display("NOTE %0d frames, %0d units handed out", BURST + 3, units_out);

    finish();
  end

endmodule
