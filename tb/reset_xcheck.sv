// -----------------------------------------------------------------------------
// reset_xcheck.sv
// Four-state check of control outputs across resets
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module reset_xcheck;

  localparam real CORE_PERIOD  = 1.25;
  localparam real FAB_PERIOD   = 2.5;
  localparam real FAB_OFFSET   = 0.37;
  localparam real POWER_ON     = 0.05;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  HOLD_CYCLES  = 10;
  localparam int  WATCH_CYCLES = CLEAR_CYCLES + 64;

  localparam int CORE_PORTS = 11;
  localparam int FAB_PORTS  = 2;
  localparam int PORTS      = CORE_PORTS + FAB_PORTS;

  localparam string PORT_NAMES [PORTS] = '{
    "lookup0_req_ready", "lookup0_rsp_valid", "lookup1_req_ready", "lookup1_rsp_valid",
    "stream_in_tready", "stream_out_tvalid", "noc_awvalid", "noc_wvalid", "noc_bready",
    "noc_arvalid", "noc_rready", "ahb_hreadyout", "ahb_hresp"};

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clk    = 1'b0;
  logic core_sample = 1'b0;
  logic fab_clk     = 1'b0;
  logic fab_sample  = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  // Inputs change on the falling edge, outputs are sampled a tenth of a
  // period ahead of the rising edge
  initial begin
    #(2 * POWER_ON);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD * 0.5);
      core_clk = 1'b0;
      #(CORE_PERIOD * 0.4);
      core_sample = 1'b1;
      #(CORE_PERIOD * 0.1);
      core_sample = 1'b0;
    end
  end

  initial begin
    #(FAB_OFFSET);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD * 0.5);
      fab_clk = 1'b0;
      #(FAB_PERIOD * 0.4);
      fab_sample = 1'b1;
      #(FAB_PERIOD * 0.1);
      fab_sample = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic          lookup0_req_ready;
  logic          lookup0_rsp_valid;
  logic [31:0]   lookup0_rsp_data;
  logic          lookup1_req_ready;
  logic          lookup1_rsp_valid;
  logic [31:0]   lookup1_rsp_data;
  logic          stream_in_tready;
  logic [255:0]  stream_out_tdata;
  logic [31:0]   stream_out_tkeep;
  logic          stream_out_tlast;
  logic [11:0]   stream_out_tid;
  logic          stream_out_tvalid;
  logic [39:0]   noc_awaddr;
  logic [7:0]    noc_awlen;
  logic [3:0]    noc_awqos;
  logic          noc_awvalid;
  logic [255:0]  noc_wdata;
  logic          noc_wlast;
  logic          noc_wvalid;
  logic          noc_bready;
  logic [39:0]   noc_araddr;
  logic [7:0]    noc_arlen;
  logic [3:0]    noc_arqos;
  logic          noc_arvalid;
  logic          noc_rready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [52:0]   scan_out;

  logic          lookup0_req_valid = 1'b0;
  logic [71:0]   lookup0_req_data  = '0;
  logic          ahb_hsel          = 1'b0;
  logic [1:0]    ahb_htrans        = 2'b00;

  // Partners idle apart from one lookup and one register read: every ready
  // high, every other input low
  cbc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .lookup0_req_valid (lookup0_req_valid),
    .lookup0_req_ready (lookup0_req_ready),
    .lookup0_req_data  (lookup0_req_data),
    .lookup0_rsp_valid (lookup0_rsp_valid),
    .lookup0_rsp_ready (1'b1),
    .lookup0_rsp_data  (lookup0_rsp_data),
    .lookup1_req_valid (1'b0),
    .lookup1_req_ready (lookup1_req_ready),
    .lookup1_req_data  ('0),
    .lookup1_rsp_valid (lookup1_rsp_valid),
    .lookup1_rsp_ready (1'b1),
    .lookup1_rsp_data  (lookup1_rsp_data),
    .stream_in_tdata   ('0),
    .stream_in_tkeep   ('0),
    .stream_in_tlast   (1'b0),
    .stream_in_tvalid  (1'b0),
    .stream_in_tready  (stream_in_tready),
    .stream_out_tdata  (stream_out_tdata),
    .stream_out_tkeep  (stream_out_tkeep),
    .stream_out_tlast  (stream_out_tlast),
    .stream_out_tid    (stream_out_tid),
    .stream_out_tvalid (stream_out_tvalid),
    .stream_out_tready (1'b1),
    .noc_awaddr        (noc_awaddr),
    .noc_awlen         (noc_awlen),
    .noc_awqos         (noc_awqos),
    .noc_awvalid       (noc_awvalid),
    .noc_awready       (1'b1),
    .noc_wdata         (noc_wdata),
    .noc_wlast         (noc_wlast),
    .noc_wvalid        (noc_wvalid),
    .noc_wready        (1'b1),
    .noc_bresp         (2'b00),
    .noc_bvalid        (1'b0),
    .noc_bready        (noc_bready),
    .noc_araddr        (noc_araddr),
    .noc_arlen         (noc_arlen),
    .noc_arqos         (noc_arqos),
    .noc_arvalid       (noc_arvalid),
    .noc_arready       (1'b1),
    .noc_rdata         ('0),
    .noc_rresp         (2'b00),
    .noc_rlast         (1'b0),
    .noc_rvalid        (1'b0),
    .noc_rready        (noc_rready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         ('0),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  logic [PORTS-1:0] ports;
  assign ports = {lookup0_req_ready, lookup0_rsp_valid, lookup1_req_ready, lookup1_rsp_valid,
                  stream_in_tready, stream_out_tvalid, noc_awvalid, noc_wvalid, noc_bready,
                  noc_arvalid, noc_rready, ahb_hreadyout, ahb_hresp};

  function automatic logic port(int index);
    return ports[PORTS - 1 - index];
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================
  // Every control output is gated by its reset from the assertion on, so
  // checking starts with the power-on reset and allows no settling cycles.
  string phase    = "";
  bit    armed    = 1'b0;
  int    errors   = 0;
  int    samples  [PORTS];
  int    faults   [PORTS];
  string first_at [PORTS];

  task automatic note(int index, string what);
    errors++;
    if (faults[index]++ == 0) begin
      first_at[index] = $sformatf("%.3f ns, %s", $realtime, phase);
    end
    if (faults[index] <= 3) begin
      $error("reset_xcheck: %s is %b %s, %s", PORT_NAMES[index], port(index), what, phase);
    end
  endtask

  // During reset the core outputs are low, hreadyout high and hresp OKAY
  function automatic logic reset_value(int index);
    return PORT_NAMES[index] == "ahb_hreadyout";
  endfunction

  task automatic sample_ports(int first, int last, bit in_reset);
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if ($isunknown(port(index))) begin
        note(index, "unknown");
      end else if (in_reset && port(index) !== reset_value(index)) begin
        note(index, "during reset");
      end
    end
  endtask

  always @(posedge core_sample) begin
    if (armed) begin
      sample_ports(0, CORE_PORTS - 1, core_rst_n === 1'b0);
      if (stream_out_tvalid === 1'b1 && $isunknown(stream_out_tlast)) begin
        $error("reset_xcheck: stream_out_tlast unknown while stream_out_tvalid is high, %s", phase);
        errors++;
      end
      if (noc_wvalid === 1'b1 && $isunknown(noc_wlast)) begin
        $error("reset_xcheck: noc_wlast unknown while noc_wvalid is high, %s", phase);
        errors++;
      end
    end
  end

  always @(posedge fab_sample) begin
    if (armed) begin
      sample_ports(CORE_PORTS, PORTS - 1, fab_rst_n === 1'b0);
    end
  end

  // The core outputs fall with the reset, clock or no clock
  always @(negedge core_rst_n) begin
    #0.001;
    for (int index = 0; index < CORE_PORTS; index++) begin
      if (port(index) !== 1'b0) begin
        note(index, "1 ps after core_rst_n fell");
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Traffic seen, to show that the resets met a busy design
  int accepted    = 0;
  int responses   = 0;
  int wait_states = 0;

  always @(posedge core_sample) begin
    accepted  += (lookup0_req_valid && lookup0_req_ready === 1'b1);
    responses += (lookup0_rsp_valid === 1'b1);
  end

  always @(posedge fab_sample) begin
    wait_states += (ahb_hreadyout === 1'b0);
  end

  // INVALIDATE of one block, held until accepted
  task automatic send_lookup();
    @(negedge core_clk);
    lookup0_req_valid = 1'b1;
    lookup0_req_data  = {6'd0, 12'h05a, 2'd3, 9'd0, 43'h123};
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge core_sample);
      if (lookup0_req_ready === 1'b1) break;
    end
    @(negedge core_clk);
    lookup0_req_valid = 1'b0;
  endtask

  // Read of the ID register, address phase only
  task automatic start_register_read();
    @(negedge fab_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic report_phase(string name, int errors_before);
    $display("reset_xcheck: %s %s", padded(name, 20), errors == errors_before ? "PASS" : "FAIL");
  endtask

  initial begin
    int errors_at_start;

    // Power-on, as the bench starts every run
    phase = "power-on reset";
    errors_at_start = errors;
    #(POWER_ON);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    armed      = 1'b1;
    core_cycles(HOLD_CYCLES);
    fab_rst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    phase = "after power-on release";
    core_cycles(WATCH_CYCLES);
    report_phase("power-on reset", errors_at_start);

    // Core reset alone, in mid-cycle, with a lookup and a register read in flight
    phase = "core reset alone";
    errors_at_start = errors;
    send_lookup();
    start_register_read();
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    core_cycles(HOLD_CYCLES);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    phase = "after core reset release";
    core_cycles(WATCH_CYCLES);
    report_phase("core_rst_n alone", errors_at_start);

    // Fabric reset alone, with a register read in flight
    phase = "fab reset alone";
    errors_at_start = errors;
    send_lookup();
    start_register_read();
    #(FAB_PERIOD * 0.3);
    fab_rst_n = 1'b0;
    fab_cycles(HOLD_CYCLES);
    #(FAB_PERIOD * 0.3);
    fab_rst_n = 1'b1;
    phase = "after fab reset release";
    core_cycles(WATCH_CYCLES);
    report_phase("fab_rst_n alone", errors_at_start);

    $display("reset_xcheck: traffic %0d lookups accepted, %0d responses, %0d AHB wait states",
             accepted, responses, wait_states);

    // Per port summary
    $display("reset_xcheck: %s %8s %8s  %s", padded("port", 20), "samples", "faults", "first fault");
    for (int index = 0; index < PORTS; index++) begin
      $display("reset_xcheck: %s %8d %8d  %s", padded(PORT_NAMES[index], 20), samples[index], faults[index],
               faults[index] ? first_at[index] : "-");
    end
    if (errors == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $error("reset_xcheck: FAIL, %0d faults", errors);
    end
    $finish;
  end

endmodule
