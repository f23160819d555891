// -----------------------------------------------------------------------------
// cbc_tb.sv
// Self-checking testbench of cbc_top
// -----------------------------------------------------------------------------
module cbc_tb;

  import cbc_pkg::*;
  import cbc_tb_pkg::*;
  import cbc_ref_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_OFFSET = 0.37;
  localparam real POWER_ON   = 0.05;

  real  core_period = 1.25;
  bit   core_clk_run = 1;
  real  core_rise_time;
  int   core_period_ps;
  real  core_stretch;
  logic core_clk = 0;
  logic core_sample = 0;
  logic fab_clk = 0;
  logic fab_sample = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;

  // Power-on: both resets fall shortly after time zero and ahead of the first
  // clock edge, so that the asynchronous assertion of every reset
  // synchronizer is seen from any starting state of the registers.
  initial begin
    #(POWER_ON);
    core_rst_n = 0;
    fab_rst_n = 0;
  end

  // The core logic's reset asserts on a core clock edge, so up to the first
  // edge it holds its unknown starting value and the registers behind it hold
  // theirs. The design's assertions are checked from the second edge on, when
  // the logic reset has been asserted from any starting state.
  initial begin
    $assertoff(0, dut);
    repeat (2) @(posedge core_clk);
    $asserton(0, dut);
  end

  // Inputs change on the falling edge and outputs are sampled a tenth of a
  // period ahead of the rising edge, which keeps the bench free of races on
  // zero-delay netlists whose clock trees add delta cycles.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(2 * POWER_ON);
    forever begin
      core_rise_time = $realtime;
      if (core_clk_run) begin
        core_clk = 1;
        core_cycle++;
      end
      #(core_period * 0.5);
      core_clk = 0;
      #(core_period * 0.4);
      if (core_clk_run) begin
        core_sample = 1;
      end
      #(core_period * 0.1);
      core_sample = 0;
      core_period_ps = int'(($realtime - core_rise_time) * 1000.0);

      // Low phase lengthened to align a timed probe
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  initial begin
    #(FAB_OFFSET);
    forever begin
      fab_clk = 1;
      fab_cycle++;
      #(FAB_PERIOD * 0.5);
      fab_clk = 0;
      #(FAB_PERIOD * 0.4);
      fab_sample = 1;
      #(FAB_PERIOD * 0.1);
      fab_sample = 0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic [52:0]          scan_out;
  logic                 lookup0_req_valid;
  logic                 lookup0_req_ready;
  logic [71:0]          lookup0_req_data;
  logic                 lookup0_rsp_valid;
  logic                 lookup0_rsp_ready;
  logic [31:0]          lookup0_rsp_data;
  logic                 lookup1_req_valid;
  logic                 lookup1_req_ready;
  logic [71:0]          lookup1_req_data;
  logic                 lookup1_rsp_valid;
  logic                 lookup1_rsp_ready;
  logic [31:0]          lookup1_rsp_data;
  logic [255:0]         stream_in_tdata;
  logic [31:0]          stream_in_tkeep;
  logic                 stream_in_tlast;
  logic                 stream_in_tvalid;
  logic                 stream_in_tready;
  logic [255:0]         stream_out_tdata;
  logic [31:0]          stream_out_tkeep;
  logic                 stream_out_tlast;
  logic [11:0]          stream_out_tid;
  logic                 stream_out_tvalid;
  logic                 stream_out_tready;
  logic [39:0]          noc_awaddr;
  logic [7:0]           noc_awlen;
  logic [3:0]           noc_awqos;
  logic                 noc_awvalid;
  logic                 noc_awready;
  logic [255:0]         noc_wdata;
  logic                 noc_wlast;
  logic                 noc_wvalid;
  logic                 noc_wready;
  logic [1:0]           noc_bresp;
  logic                 noc_bvalid;
  logic                 noc_bready;
  logic [39:0]          noc_araddr;
  logic [7:0]           noc_arlen;
  logic [3:0]           noc_arqos;
  logic                 noc_arvalid;
  logic                 noc_arready;
  logic [255:0]         noc_rdata;
  logic [1:0]           noc_rresp;
  logic                 noc_rlast;
  logic                 noc_rvalid;
  logic                 noc_rready;
  logic                 ahb_hsel;
  logic [11:0]          ahb_haddr;
  logic [1:0]           ahb_htrans;
  logic                 ahb_hwrite;
  logic [2:0]           ahb_hsize;
  logic [31:0]          ahb_hwdata;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;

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
    .lookup0_rsp_ready (lookup0_rsp_ready),
    .lookup0_rsp_data  (lookup0_rsp_data),
    .lookup1_req_valid (lookup1_req_valid),
    .lookup1_req_ready (lookup1_req_ready),
    .lookup1_req_data  (lookup1_req_data),
    .lookup1_rsp_valid (lookup1_rsp_valid),
    .lookup1_rsp_ready (lookup1_rsp_ready),
    .lookup1_rsp_data  (lookup1_rsp_data),
    .stream_in_tdata   (stream_in_tdata),
    .stream_in_tkeep   (stream_in_tkeep),
    .stream_in_tlast   (stream_in_tlast),
    .stream_in_tvalid  (stream_in_tvalid),
    .stream_in_tready  (stream_in_tready),
    .stream_out_tdata  (stream_out_tdata),
    .stream_out_tkeep  (stream_out_tkeep),
    .stream_out_tlast  (stream_out_tlast),
    .stream_out_tid    (stream_out_tid),
    .stream_out_tvalid (stream_out_tvalid),
    .stream_out_tready (stream_out_tready),
    .noc_awaddr        (noc_awaddr),
    .noc_awlen         (noc_awlen),
    .noc_awqos         (noc_awqos),
    .noc_awvalid       (noc_awvalid),
    .noc_awready       (noc_awready),
    .noc_wdata         (noc_wdata),
    .noc_wlast         (noc_wlast),
    .noc_wvalid        (noc_wvalid),
    .noc_wready        (noc_wready),
    .noc_bresp         (noc_bresp),
    .noc_bvalid        (noc_bvalid),
    .noc_bready        (noc_bready),
    .noc_araddr        (noc_araddr),
    .noc_arlen         (noc_arlen),
    .noc_arqos         (noc_arqos),
    .noc_arvalid       (noc_arvalid),
    .noc_arready       (noc_arready),
    .noc_rdata         (noc_rdata),
    .noc_rresp         (noc_rresp),
    .noc_rlast         (noc_rlast),
    .noc_rvalid        (noc_rvalid),
    .noc_rready        (noc_rready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  // ===========================================================================
  // Partners
  // ===========================================================================
  cbc_lookup_driver #(.PORT(0)) u_port0 (
    .clk       (core_clk),
    .sample    (core_sample),
    .rst_n     (core_rst_n),
    .req_valid (lookup0_req_valid),
    .req_ready (lookup0_req_ready),
    .req_data  (lookup0_req_data),
    .rsp_valid (lookup0_rsp_valid),
    .rsp_ready (lookup0_rsp_ready),
    .rsp_data  (lookup0_rsp_data)
  );

  cbc_lookup_driver #(.PORT(1)) u_port1 (
    .clk       (core_clk),
    .sample    (core_sample),
    .rst_n     (core_rst_n),
    .req_valid (lookup1_req_valid),
    .req_ready (lookup1_req_ready),
    .req_data  (lookup1_req_data),
    .rsp_valid (lookup1_rsp_valid),
    .rsp_ready (lookup1_rsp_ready),
    .rsp_data  (lookup1_rsp_data)
  );

  cbc_stream_source u_source (
    .clk    (core_clk),
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .tdata  (stream_in_tdata),
    .tkeep  (stream_in_tkeep),
    .tlast  (stream_in_tlast),
    .tvalid (stream_in_tvalid),
    .tready (stream_in_tready)
  );

  cbc_stream_sink u_sink (
    .clk    (core_clk),
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .tdata  (stream_out_tdata),
    .tkeep  (stream_out_tkeep),
    .tlast  (stream_out_tlast),
    .tid    (stream_out_tid),
    .tvalid (stream_out_tvalid),
    .tready (stream_out_tready)
  );

  cbc_axi_slave u_noc (
    .clk     (core_clk),
    .sample  (core_sample),
    .rst_n   (core_rst_n),
    .awaddr  (noc_awaddr),
    .awlen   (noc_awlen),
    .awqos   (noc_awqos),
    .awvalid (noc_awvalid),
    .awready (noc_awready),
    .wdata   (noc_wdata),
    .wlast   (noc_wlast),
    .wvalid  (noc_wvalid),
    .wready  (noc_wready),
    .bresp   (noc_bresp),
    .bvalid  (noc_bvalid),
    .bready  (noc_bready),
    .araddr  (noc_araddr),
    .arlen   (noc_arlen),
    .arqos   (noc_arqos),
    .arvalid (noc_arvalid),
    .arready (noc_arready),
    .rdata   (noc_rdata),
    .rresp   (noc_rresp),
    .rlast   (noc_rlast),
    .rvalid  (noc_rvalid),
    .rready  (noc_rready)
  );

  cbc_ahb_master u_ahb (
    .clk       (fab_clk),
    .sample    (fab_sample),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  cbc_port_checker u_checker (
    .clk               (core_clk),
    .sample            (core_sample),
    .core_rst_n        (core_rst_n),
    .lookup0_req_ready (lookup0_req_ready),
    .lookup0_rsp_valid (lookup0_rsp_valid),
    .lookup1_req_ready (lookup1_req_ready),
    .lookup1_rsp_valid (lookup1_rsp_valid),
    .stream_in_tready  (stream_in_tready),
    .stream_out_tvalid (stream_out_tvalid),
    .noc_awvalid       (noc_awvalid),
    .noc_wvalid        (noc_wvalid),
    .noc_bready        (noc_bready),
    .noc_arvalid       (noc_arvalid),
    .noc_rready        (noc_rready)
  );

  // Ready patterns with traffic waiting
  cbc_ready_monitor #(.NAME("lookup0_rsp_ready")) u_ready_lookup0 (
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .valid  (lookup0_rsp_valid),
    .ready  (lookup0_rsp_ready)
  );

  cbc_ready_monitor #(.NAME("lookup1_rsp_ready")) u_ready_lookup1 (
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .valid  (lookup1_rsp_valid),
    .ready  (lookup1_rsp_ready)
  );

  cbc_ready_monitor #(.NAME("stream_out_tready")) u_ready_stream_out (
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .valid  (stream_out_tvalid),
    .ready  (stream_out_tready)
  );

  cbc_ready_monitor #(.NAME("noc_wready")) u_ready_noc_w (
    .sample (core_sample),
    .rst_n  (core_rst_n),
    .valid  (noc_wvalid),
    .ready  (noc_wready)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  cbc_model         model;
  cbc_random        random;
  string            test;
  longint unsigned  seed = 1;
  longint unsigned  watchdog_cycles = 200000;
  bit               trace;

  cbc_request       outstanding[2][int];
  cbc_request       port_order[SLICES][2][$];
  cbc_request       stream_expect[int];
  cbc_stream_packet stream_got[int];
  cbc_request       last_done[logic [42:0]];
  cbc_request       version_owner[int];
  int unsigned      unit_key[logic [31:0]];
  int unsigned      installs_checked;
  bit               id_busy[4096];
  int unsigned      next_id;
  int unsigned      next_version = 1;
  int unsigned      early_versions[$];
  int unsigned      accepted_count;
  int unsigned      reset_epoch;
  int unsigned      stream_packets_checked;

  // Handshakes captured at the sample point and scored after the edge
  logic [71:0]      captured_request[2][$];
  logic [31:0]      captured_response[2][$];
  longint unsigned  captured_cycle;
  int unsigned      captured_epoch;

  // Register values as programmed
  logic [16:0]      region_base[SLICES];
  logic [17:0]      ring_base;
  logic [26:0]      ring_desc_base;
  int unsigned      ring_size_log;
  logic [11:0]      qos;
  logic [15:0]      ring_seen;
  bit               slot_full[256];
  bit               ring_auto = 1;
  bit               ring_busy;
  int unsigned      ring_slots_read;

  // Core reset windows, for judging AHB responses
  real              core_fall[$];
  real              core_rise[$];

  // Install burst and NoC reads watched by one step
  bit               install_watch;
  logic [42:0]      install_watch_block;
  longint unsigned  install_watch_cycle;
  bit               read_watch;
  logic [39:0]      read_watch_address[$];
  longint unsigned  read_watch_cycle[$];

  initial begin
    model = new();
  end

  always @(negedge core_rst_n) begin
    core_fall.push_back($realtime);
  end

  always @(posedge core_rst_n) begin
    core_rise.push_back($realtime);
  end

  // ---------------------------------------------------------------------------
  // Request ids
  // ---------------------------------------------------------------------------
  function automatic int unsigned alloc_id();
    for (int i = 0; i < 4096; i++) begin
      int unsigned id = (next_id + i) % 4096;
      if (!id_busy[id]) begin
        id_busy[id] = 1;
        next_id = (id + 1) % 4096;
        return id;
      end
    end
    cbc_report::fail("bench", "no free request id");
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted requests and responses
  // ---------------------------------------------------------------------------
  function automatic void accept(int port, logic [71:0] data, longint unsigned cycle);
    cbc_request r = new();
    r.seq = accepted_count++;
    r.port = port;
    r.cycle = cycle;
    r.op = op_t'(data[REQ_OP_LO +: 2]);
    r.id = data[REQ_ID_LO +: ID_BITS];
    r.beats_m1 = data[REQ_BEATS_LO +: BEAT_BITS];
    r.block = data[REQ_BLOCK_LO +: BLOCK_BITS];
    r.slice = slice_of(r.block);
    r.set = r.block[9:2];
    r.tag = r.block[42:10];
    if (r.op == OP_WRITE || r.op == OP_FILL) begin
      if (early_versions.size() > 0) begin
        r.version = early_versions.pop_front();
      end else begin
        r.version = next_version++;
        u_source.push(r.version, r.beats_m1);
      end
      version_owner[r.version] = r;
      for (int k = 0; k <= r.beats_m1 / 64; k++) begin
        unit_key[payload_beat(r.version, 64 * k)[31:0]] = r.version * 8 + k;
      end
    end
    if (outstanding[port].exists(r.id)) begin
      cbc_report::fail("bench", $sformatf("id %0d is reused on port %0d while outstanding", r.id, port));
    end
    outstanding[port][r.id] = r;
    port_order[r.slice][port].push_back(r);
    model.accept(r);
  endfunction

  function automatic void respond(int port, logic [31:0] data, longint unsigned cycle);
    int unsigned id = data[RSP_ID_LO +: ID_BITS];
    cbc_request r;
    cbc_request done[$];
    if (!outstanding[port].exists(id)) begin
      cbc_report::fail("response", $sformatf("port %0d returns id %0d (0x%08h), which it has not accepted", port, id, data));
      return;
    end
    r = outstanding[port][id];
    outstanding[port].delete(id);
    if (port_order[r.slice][port].size() == 0 || port_order[r.slice][port][0] != r) begin
      cbc_report::fail("order", $sformatf("%s answered ahead of %s of the same slice and port", r.text(),
                                           port_order[r.slice][port][0].text()));
    end
    foreach (port_order[r.slice][port][i]) begin
      if (port_order[r.slice][port][i] == r) begin
        port_order[r.slice][port].delete(i);
        break;
      end
    end
    r.has_response = 1;
    r.response = data;
    r.response_cycle = cycle;
    foreach (r.landed_units[i]) begin
      check_install(r, r.landed_parts[i], r.landed_units[i]);
    end
    model.advance(r.slice, done);
    foreach (done[i]) begin
      executed(done[i]);
    end
  endfunction

  function automatic void executed(cbc_request r);
    last_done[r.block] = r;
    if (trace) begin
      $display("cycle %0d: %s -> %s frame %0d units_m1 %0d at cycle %0d", core_cycle, r.text(),
               status_name(r.response[19:17]), r.response[14:3], r.response[2:0], r.response_cycle);
    end
    if (r.read_hit) begin
      if (stream_got.exists(r.id)) begin
        check_stream(r, stream_got[r.id]);
        stream_got.delete(r.id);
        id_busy[r.id] = 0;
      end else begin
        stream_expect[r.id] = r;
      end
    end else begin
      if (stream_got.exists(r.id)) begin
        cbc_report::fail("stream_out", $sformatf("%s answered %s but streamed a packet", r.text(),
                                                 status_name(r.response[19:17])));
        stream_got.delete(r.id);
      end
      id_busy[r.id] = 0;
    end
  endfunction

  function automatic void stream_packet(cbc_stream_packet packet);
    if (trace) begin
      $display("cycle %0d: stream_out packet tid %0d, %0d beats", core_cycle, packet.tid, packet.beats.size());
    end
    if (stream_expect.exists(packet.tid)) begin
      check_stream(stream_expect[packet.tid], packet);
      stream_expect.delete(packet.tid);
      id_busy[packet.tid] = 0;
    end else if (outstanding[0].exists(packet.tid) || outstanding[1].exists(packet.tid) || pending_read(packet.tid)) begin
      stream_got[packet.tid] = packet;
    end else begin
      cbc_report::fail("stream_out", $sformatf("packet of %0d beats with tid %0d belongs to no READ",
                                               packet.beats.size(), packet.tid));
    end
  endfunction

  function automatic bit pending_read(int unsigned id);
    for (int s = 0; s < SLICES; s++) begin
      foreach (model.waiting[s][i]) begin
        if (model.waiting[s][i].id == id && model.waiting[s][i].op == OP_READ) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void check_stream(cbc_request r, cbc_stream_packet packet);
    stream_packets_checked++;
    if (packet.beats.size() != r.read_beats_m1 + 1) begin
      cbc_report::fail("stream_out", $sformatf("%s streamed %0d beats, the block holds %0d", r.text(),
                                               packet.beats.size(), r.read_beats_m1 + 1));
      return;
    end
    foreach (packet.beats[b]) begin
      if (packet.beats[b] !== payload_beat(r.read_version, b)) begin
        cbc_report::fail("stream_out", $sformatf("%s beat %0d differs from version %0d written last", r.text(), b,
                                                 r.read_version));
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // NoC transfers
  // ---------------------------------------------------------------------------
  function automatic int region_of(logic [39:0] address);
    for (int s = 0; s < SLICES; s++) begin
      if (address[39:23] == region_base[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // An install burst carries the first beat of one unit of its packet, so it
  // names the request and the unit within its frame.
  function automatic void install_landed(int s, cbc_noc_transfer t);
    logic [31:0] key = t.beats[0][31:0];
    int unsigned version;
    int unsigned part;
    cbc_request  r;
    if (!unit_key.exists(key)) begin
      return;
    end
    version = unit_key[key] / 8;
    part = unit_key[key] % 8;
    unit_key.delete(key);
    r = version_owner[version];
    if (t.beats[0] !== payload_beat(version, 64 * part)) begin
      return;
    end
    if (install_watch && r.block == install_watch_block && install_watch_cycle == 0) begin
      install_watch_cycle = core_cycle;
    end
    if (s != r.slice) begin
      cbc_report::fail("noc", $sformatf("%s: unit %0d of its packet written to the region of slice %0d",
                                        r.text(), part, s));
    end else if (r.has_response) begin
      check_install(r, part, t.address[22:11]);
    end else begin
      r.landed_parts.push_back(part);
      r.landed_units.push_back(t.address[22:11]);
    end
  endfunction

  function automatic void check_install(cbc_request r, int unsigned part, int unsigned unit);
    int unsigned status = r.response[19:17];
    installs_checked++;
    if (status != ST_INSTALLED && status != ST_UPDATED) begin
      cbc_report::fail("noc", $sformatf("%s answered %s, yet unit %0d of its packet was written to unit %0d",
                                        r.text(), status_name(status), part, unit));
    end else if (r.response[14:3] + part != unit) begin
      cbc_report::fail("frame", $sformatf("%s answered frame %0d, unit %0d of its packet was written to unit %0d",
                                          r.text(), r.response[14:3], part, unit));
    end
  endfunction

  function automatic void noc_write(cbc_noc_transfer t);
    int s = region_of(t.address);
    if (trace) begin
      $display("cycle %0d: NoC write of %0d beats to 0x%010h done", core_cycle, t.len + 1, t.address);
    end
    if (s >= 0) begin
      if (t.address[10:0] != 0) begin
        cbc_report::fail("noc", $sformatf("install burst at 0x%010h does not start a unit", t.address));
      end
      if (t.qos != qos[3:0]) begin
        cbc_report::fail("noc", $sformatf("install write AWQOS %0d, QOS gives %0d", t.qos, qos[3:0]));
      end
      install_landed(s, t);
    end else if (t.address[39:22] == ring_base) begin
      int unsigned slot = t.address[21:14];
      if (t.qos != qos[7:4]) begin
        cbc_report::fail("noc", $sformatf("eviction write AWQOS %0d, QOS gives %0d", t.qos, qos[7:4]));
      end
      if (slot >= (1 << ring_size_log)) begin
        cbc_report::fail("ring", $sformatf("payload write to slot %0d of a %0d-slot ring", slot, 1 << ring_size_log));
      end else if (slot_full[slot]) begin
        cbc_report::fail("ring", $sformatf("payload write to slot %0d, which the host has not consumed", slot));
      end
    end else if (t.address[39:13] == ring_desc_base) begin
      int unsigned slot = t.address[12:5];
      logic [255:0] beat = t.beats[0];
      if (t.qos != qos[7:4]) begin
        cbc_report::fail("noc", $sformatf("descriptor write AWQOS %0d, QOS gives %0d", t.qos, qos[7:4]));
      end
      if (t.len != 0) begin
        cbc_report::fail("ring", $sformatf("descriptor write of %0d beats", t.len + 1));
      end
      if (beat[255:54] != 0) begin
        cbc_report::fail("ring", $sformatf("descriptor of slot %0d has bits set above bit 53", slot));
      end
      if (slot >= (1 << ring_size_log)) begin
        cbc_report::fail("ring", $sformatf("descriptor write to slot %0d of a %0d-slot ring", slot, 1 << ring_size_log));
      end else if (slot_full[slot]) begin
        cbc_report::fail("ring", $sformatf("descriptor write to slot %0d, which the host has not consumed", slot));
      end else begin
        slot_full[slot] = 1;
      end
      model.commit_ring(beat[53:52], beat[42:0], t.cycle);
    end else begin
      cbc_report::fail("noc", $sformatf("write of %0d beats to 0x%010h, outside every region and the ring",
                                        t.len + 1, t.address));
    end
  endfunction

  function automatic void noc_read(cbc_noc_transfer t);
    if (trace) begin
      $display("cycle %0d: NoC read of %0d beats from 0x%010h", core_cycle, t.len + 1, t.address);
    end
    if (read_watch) begin
      read_watch_address.push_back(t.address);
      read_watch_cycle.push_back(core_cycle);
    end
    if (region_of(t.address) < 0) begin
      cbc_report::fail("noc", $sformatf("read of %0d beats from 0x%010h, outside every frame region", t.len + 1, t.address));
    end else if (t.address[10:0] != 0) begin
      cbc_report::fail("noc", $sformatf("read burst at 0x%010h does not start a unit", t.address));
    end
    if (t.qos != qos[11:8]) begin
      cbc_report::fail("noc", $sformatf("ARQOS %0d, QOS gives %0d", t.qos, qos[11:8]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoring, each cycle
  // ---------------------------------------------------------------------------
  always @(posedge core_sample) begin
    if (core_rst_n) begin
      if (lookup0_req_valid && lookup0_req_ready) begin
        captured_request[0].push_back(lookup0_req_data);
      end
      if (lookup1_req_valid && lookup1_req_ready) begin
        captured_request[1].push_back(lookup1_req_data);
      end
      if (lookup0_rsp_valid && lookup0_rsp_ready) begin
        captured_response[0].push_back(lookup0_rsp_data);
      end
      if (lookup1_rsp_valid && lookup1_rsp_ready) begin
        captured_response[1].push_back(lookup1_rsp_data);
      end
      captured_cycle = core_cycle;
      captured_epoch = reset_epoch;
    end
  end

  function automatic void score_captured();
    if (captured_epoch == reset_epoch) begin
      // Port 0 goes first within a cycle
      for (int port = 0; port < 2; port++) begin
        while (captured_request[port].size() > 0) begin
          accept(port, captured_request[port].pop_front(), captured_cycle);
        end
      end
      while (u_noc.write_log.size() > 0) begin
        noc_write(u_noc.write_log.pop_front());
      end
      while (u_noc.read_log.size() > 0) begin
        noc_read(u_noc.read_log.pop_front());
      end
      for (int port = 0; port < 2; port++) begin
        while (captured_response[port].size() > 0) begin
          respond(port, captured_response[port].pop_front(), captured_cycle);
        end
      end
      while (u_sink.done.size() > 0) begin
        stream_packet(u_sink.done.pop_front());
      end
    end
    for (int port = 0; port < 2; port++) begin
      captured_request[port].delete();
      captured_response[port].delete();
    end
  endfunction

  always @(negedge core_clk) begin
    score_captured();
  end

  // No unknown control output once each domain has been reset, and no
  // unknown payload while its valid is high. Only the four-state simulator
  // can fail this.
  bit core_was_reset;
  bit fab_was_reset;

  always @(posedge core_sample) begin
    if (!core_rst_n) begin
      core_was_reset <= 1;
    end else if (core_was_reset) begin
      if ($isunknown({lookup0_req_ready, lookup0_rsp_valid, lookup1_req_ready, lookup1_rsp_valid, stream_in_tready,
                      stream_out_tvalid, noc_awvalid, noc_wvalid, noc_bready, noc_arvalid, noc_rready})) begin
        cbc_report::fail("unknown", "a ready or valid output of the core domain is unknown");
      end
      if ((lookup0_rsp_valid && $isunknown(lookup0_rsp_data)) || (lookup1_rsp_valid && $isunknown(lookup1_rsp_data))
          || (stream_out_tvalid && $isunknown({stream_out_tdata, stream_out_tlast, stream_out_tid}))
          || (noc_awvalid && $isunknown({noc_awaddr, noc_awlen, noc_awqos}))
          || (noc_wvalid && $isunknown({noc_wdata, noc_wlast}))
          || (noc_arvalid && $isunknown({noc_araddr, noc_arlen, noc_arqos}))) begin
        cbc_report::fail("unknown", "an output is unknown while its valid is high");
      end
    end
  end

  always @(posedge fab_sample) begin
    if (!fab_rst_n) begin
      fab_was_reset <= 1;
    end else if (fab_was_reset && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      cbc_report::fail("unknown", "HREADYOUT or HRESP is unknown");
    end
  end

  // A core reset loses everything in flight and every register. Transfers
  // taken at the edge before the reset are scored first, with the registers
  // they were made under, because a reset that falls while the clock is high
  // comes ahead of their scoring at the falling edge.
  always @(negedge core_rst_n) begin
    score_captured();
    reset_epoch++;
    model.reset();
    for (int port = 0; port < 2; port++) begin
      outstanding[port].delete();
      for (int s = 0; s < SLICES; s++) begin
        port_order[s][port].delete();
      end
    end
    stream_expect.delete();
    stream_got.delete();
    early_versions.delete();
    version_owner.delete();
    unit_key.delete();
    for (int i = 0; i < 4096; i++) begin
      id_busy[i] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      region_base[s] = '0;
    end
    ring_base = '0;
    ring_desc_base = '0;
    ring_size_log = 0;
    qos = '0;
    ring_seen = '0;
    for (int i = 0; i < 256; i++) begin
      slot_full[i] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      cbc_report::step = "watchdog";
      cbc_report::max_errors = 1;
      cbc_report::fail("watchdog", $sformatf("run still going after %0d core cycles", watchdog_cycles));
    end
  end

  // ---------------------------------------------------------------------------
  // Miss stream on lookup port 0
  // ---------------------------------------------------------------------------
  // Between the first and last acceptance a request is due in every cycle,
  // and from its first packet stream_in must show one while any is left. A
  // request accepted before its packet was shown is counted apart, because
  // only the design's stream_in ready can cause it. W beats are logged by
  // their first word, which names the install burst of a packet's first beat.
  bit              stream_watch;
  int unsigned     stream_length;
  int unsigned     stream_accepted;
  int unsigned     stream_packets;
  int unsigned     stream_shown;
  int unsigned     stream_held;
  int unsigned     stream_idle;
  int unsigned     stream_starved;
  int unsigned     stream_unready;
  longint unsigned stream_offered;
  longint unsigned stream_presented;
  longint unsigned stream_w_cycles[$];
  logic [31:0]     stream_w_keys[$];

  always @(posedge core_sample) begin
    if (stream_watch && core_rst_n) begin
      if (stream_offered == 0 && stream_in_tvalid) begin
        stream_offered = core_cycle;
      end
      if (stream_presented == 0 && lookup0_req_valid) begin
        stream_presented = core_cycle;
      end
      if (stream_accepted > 0 && stream_accepted < stream_length) begin
        stream_idle += int'(!lookup0_req_valid);
      end
      if (stream_offered > 0) begin
        stream_starved += int'(!stream_in_tvalid && stream_packets < stream_length);
      end
      stream_unready += int'(!lookup0_rsp_ready);
      if (noc_wvalid && noc_wready) begin
        stream_w_cycles.push_back(core_cycle);
        stream_w_keys.push_back(noc_wdata[31:0]);
      end
      if (lookup0_req_valid && lookup0_req_ready) begin
        stream_held += int'(stream_shown <= stream_accepted);
        stream_accepted++;
      end
      if (stream_in_tvalid) begin
        stream_shown = stream_packets + 1;
      end
      if (stream_in_tvalid && stream_in_tready && stream_in_tlast) begin
        stream_packets++;
      end
    end
  end

  // ===========================================================================
  // Bench processes
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // Every access goes through one process, so that the bus protocol is
  // compiled once however many steps use it.
  cbc_ahb_job ahb_jobs[$];

  initial begin
    forever begin
      cbc_ahb_job  job;
      logic [31:0] rdata;
      int          result;
      while (ahb_jobs.size() == 0) begin
        @(posedge fab_sample);
      end
      job = ahb_jobs.pop_front();
      if (job.group > 1) begin
        cbc_ahb_job  jobs[$];
        bit          writes[$];
        logic [11:0] addresses[$];
        logic [31:0] wdatas[$];
        logic [31:0] rdatas[$];
        int          results[$];

        // Locals of an initial block are static, so each group starts empty
        jobs.delete();
        writes.delete();
        addresses.delete();
        wdatas.delete();
        jobs.push_back(job);
        while (jobs.size() < job.group && ahb_jobs.size() > 0) begin
          jobs.push_back(ahb_jobs.pop_front());
        end
        foreach (jobs[i]) begin
          writes.push_back(jobs[i].write);
          addresses.push_back(jobs[i].address);
          wdatas.push_back(jobs[i].wdata);
        end
        u_ahb.back_to_back(writes, addresses, wdatas, rdatas, results);
        foreach (jobs[i]) begin
          jobs[i].rdata = rdatas[i];
          jobs[i].result = results[i];
          jobs[i].done = 1;
        end
      end else begin
        u_ahb.access(job.write, job.address, job.wdata, job.size, rdata, result, job.immediate);
        job.rdata = rdata;
        job.result = result;
        job.done = 1;
      end
    end
  end

  initial begin
    forever begin
      bench.cycles(300);
      if (ring_auto && core_rst_n && fab_rst_n && ring_size_log > 0 && !cbc_report::finished) begin
        bench.ring_body();
      end
    end
  end

  // Bench steps run in one process, for the same reason as the register
  // accesses: each is then compiled once.
  localparam int STEP_QUIET = 0;
  localparam int STEP_CHECK_SLICE = 1;
  localparam int STEP_CHECK_ALL = 2;
  localparam int STEP_RING = 3;
  localparam int STEP_READY = 4;

  cbc_step_job step_jobs[$];

  initial begin
    forever begin
      cbc_step_job job;
      while (step_jobs.size() == 0) begin
        @(posedge core_sample);
      end
      job = step_jobs.pop_front();
      case (job.kind)
        STEP_QUIET:       bench.quiet_body(job.argument);
        STEP_CHECK_SLICE: bench.check_slice_body(job.argument);
        STEP_CHECK_ALL:   bench.check_all_body();
        STEP_RING:        bench.ring_body();
        default:          bench.ready_body();
      endcase
      job.done = 1;
    end
  end

  // Shared traffic
  logic [42:0]      pool[$];
  bit               traffic_on;
  bit               traffic_allowed;
  int unsigned      traffic_slices = 4'hF;
  logic [31:0]      snapshot[SLICES][EVENTS];

  // Background traffic that pauses over resets and the register set-up
  initial begin
    forever begin
      if (traffic_on && traffic_allowed && core_rst_n && !cbc_report::finished) begin
        bench.random_request();
        bench.throttle(3);
      end else begin
        @(posedge core_sample);
      end
    end
  end

  // AHB reads of ID across core resets. The grace values are the fabric
  // cycles that the fabric side takes to see the core reset arrive and end,
  // through its synchronizer and two more flops, with a cycle of margin.
  localparam int ARRIVAL_GRACE = 4;
  localparam int RELEASE_GRACE = 8;

  bit          ahb_traffic_on;
  int unsigned ahb_checked;
  int unsigned ahb_errors_in_reset;

  initial begin
    forever begin
      if (ahb_traffic_on && fab_rst_n && !cbc_report::finished) begin
        logic [31:0] data;
        int          result;
        real         start;
        start = $realtime;
        bench.reg_access(0, REG_ID, '0, data, result);
        bench.judge_access(start, $realtime, result, data);
        bench.fab_cycles(1 + random.below(4));
      end else begin
        @(posedge fab_sample);
      end
    end
  end

  // Statistics counters read during traffic. Each read is held between the
  // counts that the ports prove before its address phase and those they
  // allow by the end of its data phase.
  localparam int STAT_READS_EACH = 2;

  // The ECC events of one tag read leave the slice one per cycle, so they
  // can be counted well after the response. The lower bound of ECC_* takes
  // only the requests answered this many cycles before the access.
  localparam int ECC_TRAIL_CYCLES = 32;

  bit              stat_reads_on;
  bit              stat_reads_used;
  int unsigned     stat_slices;
  cbc_random       stat_random;
  int unsigned     stat_order[$];
  int unsigned     stat_checked;
  int unsigned     stat_reads_of[SLICES][EVENTS];
  bit              stat_seen[SLICES][EVENTS];
  logic [31:0]     stat_last[SLICES][EVENTS];
  longint unsigned stat_last_start[SLICES][EVENTS];

  // Address phase of the read in progress
  bit              stat_watch;
  logic [11:0]     stat_watch_address;
  int unsigned     stat_watch_slice;
  int unsigned     stat_watch_counter;
  longint unsigned stat_start_cycle;
  longint unsigned stat_low;

  // Model ECC counts by the cycle in which they changed
  longint unsigned ecc_cycle[SLICES][$];
  longint unsigned ecc_count[SLICES][2][$];

  // Every counter of every slice once in a random order, then again
  initial begin
    forever begin
      if (stat_reads_on && core_rst_n && fab_rst_n && !cbc_report::finished) begin
        int unsigned index;
        if (stat_order.size() == 0) begin
          for (int i = 0; i < SLICES * EVENTS; i++) begin
            stat_order.push_back(i);
          end
          for (int i = SLICES * EVENTS - 1; i > 0; i--) begin
            int unsigned j;
            j = stat_random.below(i + 1);
            index = stat_order[i];
            stat_order[i] = stat_order[j];
            stat_order[j] = index;
          end
        end
        index = stat_order.pop_front();
        if (!stat_slices[index / EVENTS]) begin
          continue;
        end

        // Two reads back to back, so that each is held against the one before
        bench.stat_read(index / EVENTS, index % EVENTS);
        bench.stat_read(index / EVENTS, index % EVENTS);
        bench.fab_cycles(stat_random.below(4));
      end else begin
        @(posedge fab_sample);
      end
    end
  end

  // Lower bound at the edge that takes the address phase
  always @(posedge fab_sample) begin
    if (stat_watch && ahb_hsel && ahb_htrans == 2'b10 && ahb_hreadyout && !ahb_hwrite
        && ahb_haddr == stat_watch_address) begin
      stat_watch = 0;
      stat_start_cycle = core_cycle;
      stat_low = bench.stat_lower(stat_watch_slice, stat_watch_counter, core_cycle);
    end
  end

  always @(posedge core_sample) begin
    for (int s = 0; s < SLICES; s++) begin
      longint unsigned corrected;
      longint unsigned uncorrected;
      int              last;
      corrected = model.slices[s].stat[EV_CORRECTED];
      uncorrected = model.slices[s].stat[EV_UNCORRECTED];
      last = ecc_cycle[s].size() - 1;
      if ((last < 0 && corrected + uncorrected > 0)
          || (last >= 0 && (ecc_count[s][0][last] != corrected || ecc_count[s][1][last] != uncorrected))) begin
        ecc_cycle[s].push_back(core_cycle);
        ecc_count[s][0].push_back(corrected);
        ecc_count[s][1].push_back(uncorrected);
      end
    end
  end

  always @(negedge core_rst_n) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < EVENTS; k++) begin
        stat_seen[s][k] = 0;
      end
      ecc_cycle[s].delete();
      ecc_count[s][0].delete();
      ecc_count[s][1].delete();
    end
  end

  // ===========================================================================
  // Bench steps and tests
  // ===========================================================================
  class cbc_bench;
    // -------------------------------------------------------------------------
    // Bench steps
    // -------------------------------------------------------------------------
    task automatic cycles(int unsigned count);
      repeat (count) @(posedge core_sample);
    endtask

    task automatic fab_cycles(int unsigned count);
      repeat (count) @(posedge fab_sample);
    endtask

    // Picoseconds since the core clock's last rising edge
    function automatic int core_phase();
      return int'(($realtime - core_rise_time) * 1000.0) % core_period_ps;
    endfunction

    // A fabric sample point with the core clock at start_phase, or the next
    // one if start_phase is negative, which then records its phase. Probes
    // that start there see the same crossing delays in core cycles. Waiting
    // for the phase to recur would take up to 1,111 fabric cycles at 1.111
    // ns, so one low phase of the core clock is lengthened instead. Callers
    // keep the bus and the slice idle meanwhile.
    task automatic phase_edge(inout int start_phase);
      int fab_ps = int'(FAB_PERIOD * 1000.0);
      int ahead;
      int phase;
      @(posedge fab_sample);
      phase = core_phase();
      if (start_phase < 0) begin
        start_phase = phase;
        return;
      end
      if (phase == start_phase) begin
        return;
      end

      // The stretch ends within two core periods, so it is aimed at the
      // first fabric sample point after them
      ahead = 2 * core_period_ps / fab_ps + 1;
      core_stretch = real'((phase + ahead * fab_ps - start_phase) % core_period_ps) / 1000.0;
      fab_cycles(ahead);
      phase = core_phase();
      if (phase != start_phase) begin
        cbc_report::fail("clock phase", $sformatf("core clock %0d ps past its rising edge after a stretch, not %0d ps",
                                                  phase, start_phase));
      end
    endtask

    task automatic step(string name);
      cbc_report::step = name;
      if (cbc_report::errors == 0) begin
        $display("cycle %0d: %s", core_cycle, name);
      end
    endtask

    task automatic reg_access_sized(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                                    bit immediate, output logic [31:0] rdata, output int result);
      cbc_ahb_job job = new();
      job.write = write;
      job.address = address;
      job.wdata = wdata;
      job.size = size;
      job.immediate = immediate;
      ahb_jobs.push_back(job);
      while (!job.done) begin
        @(posedge fab_sample);
      end
      rdata = job.rdata;
      result = job.result;
    endtask

    // Transfers back to back, pipelined on the bus
    task automatic reg_sequence(bit write[$], logic [11:0] address[$], logic [31:0] wdata[$],
                                output logic [31:0] rdata[$], output int result[$]);
      cbc_ahb_job jobs[$];
      foreach (address[i]) begin
        cbc_ahb_job job = new();
        job.write = write[i];
        job.address = address[i];
        job.wdata = wdata[i];
        job.group = (i == 0) ? address.size() : 1;
        jobs.push_back(job);
      end
      foreach (jobs[i]) begin
        ahb_jobs.push_back(jobs[i]);
      end
      rdata.delete();
      result.delete();
      foreach (jobs[i]) begin
        while (!jobs[i].done) begin
          @(posedge fab_sample);
        end
        rdata.push_back(jobs[i].rdata);
        result.push_back(jobs[i].result);
      end
    endtask

    task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output int result);
      reg_access_sized(write, address, wdata, 3'd2, 0, rdata, result);
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      int result;
      reg_access(1, address, data, unused, result);
      if (result != 0) begin
        cbc_report::fail("ahb", $sformatf("write of 0x%08h to 0x%03h ended with %s", data, address,
                                          result == 1 ? "ERROR" : "abandoned"));
      end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      int result;
      reg_access(0, address, '0, data, result);
      if (result != 0) begin
        cbc_report::fail("ahb", $sformatf("read of 0x%03h ended with %s", address, result == 1 ? "ERROR" : "abandoned"));
      end
    endtask

    task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) begin
        cbc_report::fail("register", $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                               what, address, data, expected, mask));
      end
    endtask

    task automatic program_registers();
      logic [16:0] bases[SLICES] = '{17'h15A5A, 17'h0A5A5, 17'h1C3C3, 17'h03C3C};
      for (int s = 0; s < SLICES; s++) begin
        reg_write(REG_REGION_BASE + 12'(4 * s), 32'(bases[s]));
        region_base[s] = bases[s];
      end
      set_ring(18'h2D2D2, 27'h5B5B5B5, 4);
      set_qos(12'h6A3);
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(REG_REGION_BASE + 12'(4 * s), 32'(bases[s]), 32'hFFFF_FFFF, "region base");
      end
    endtask

    task automatic set_ring(logic [17:0] base, logic [26:0] desc_base, int unsigned size_log);
      reg_write(REG_RING_BASE, 32'(base));
      reg_write(REG_RING_DESC_BASE, 32'(desc_base));
      reg_write(REG_RING_SIZE, 32'(size_log));
      ring_base = base;
      ring_desc_base = desc_base;
      u_noc.ring_base = base;
      u_noc.ring_desc_base = desc_base;
      ring_size_log = size_log;
      reg_expect(REG_RING_BASE, 32'(base), 32'hFFFF_FFFF, "ring base");
      reg_expect(REG_RING_DESC_BASE, 32'(desc_base), 32'hFFFF_FFFF, "ring descriptor base");
      reg_expect(REG_RING_SIZE, 32'(size_log), 32'hFFFF_FFFF, "ring size");
    endtask

    task automatic set_qos(logic [11:0] value);
      reg_write(REG_QOS, 32'(value));
      qos = value;
      reg_expect(REG_QOS, 32'(value), 32'hFFFF_FFFF, "QOS");
    endtask

    // Accesses may end with ERROR until the fabric side sees the core reset end
    task automatic ready_body();
      logic [31:0] data;
      int          result;
      int unsigned polls = 0;
      do begin
        reg_access(0, REG_STATUS, '0, data, result);
        if (result != 0) begin
          data = '0;
          if (core_rise.size() == 0 || $realtime - core_rise[core_rise.size() - 1] > 20 * FAB_PERIOD) begin
            cbc_report::fail("ahb", $sformatf("STATUS read ended with %s long after the core reset ended",
                                              result == 1 ? "ERROR" : "nothing"));
            return;
          end
        end
        polls++;
        if (polls > 200) begin
          cbc_report::fail("ready", $sformatf("STATUS reads 0x%08h long after reset", data));
          return;
        end
      end while (data[3:0] != 4'hF);
    endtask

    // ---------------------------------------------------------------------------
    // Writeback ring host
    // ---------------------------------------------------------------------------
    // The host and a waiting step may both call this, so one call at a
    // time reads the slots.
    task automatic ring_body();
      logic [31:0] head;
      if (ring_busy) begin
        return;
      end
      ring_busy = 1;
      reg_read(REG_RING_HEAD, head);
      if (16'(head[15:0] - ring_seen) > (1 << ring_size_log)) begin
        cbc_report::fail("ring", $sformatf("RING_HEAD %0d is more than %0d slots ahead of RING_TAIL %0d",
                                           head[15:0], 1 << ring_size_log, ring_seen));
        ring_busy = 0;
        return;
      end
      while (ring_seen != head[15:0]) begin
        read_slot(ring_seen % (1 << ring_size_log));
        ring_seen++;
      end
      reg_write(REG_RING_TAIL, 32'(ring_seen));
      ring_busy = 0;
    endtask

    function automatic void read_slot(int unsigned slot);
      cbc_ring_entry entry = new();
      logic [39:0] desc_address = {ring_desc_base, 8'(slot), 5'b0};
      logic [255:0] desc = u_noc.read_word(desc_address);
      entry.slot = slot;
      entry.block = desc[42:0];
      entry.beats_m1 = desc[51:43];
      entry.slice = desc[53:52];
      for (int b = 0; b <= entry.beats_m1; b++) begin
        entry.beats.push_back(u_noc.read_word({ring_base, 8'(slot), 14'b0} + 40'(32 * b)));
      end
      if (!slot_full[slot]) begin
        cbc_report::fail("ring", $sformatf("RING_HEAD covers slot %0d before its descriptor write has its response", slot));
      end
      slot_full[slot] = 0;
      ring_slots_read++;
      model.observe_ring(entry);
    endfunction

    // ---------------------------------------------------------------------------
    // Requests
    // ---------------------------------------------------------------------------
    function automatic void send(int port, op_t op, logic [42:0] block, int unsigned beats = 1, int unsigned gap = 0,
                                 logic [5:0] reserved = '0);
      logic [71:0] data = make_request(op, alloc_id(), beats - 1, block);
      data[71:66] = reserved;
      if (port == 0) begin
        u_port0.push(data, gap);
      end else begin
        u_port1.push(data, gap);
      end
    endfunction

    // The packet goes out ahead of its request, which must then be the next
    // WRITE or FILL accepted.
    function automatic void send_early(int port, op_t op, logic [42:0] block, int unsigned beats);
      int unsigned version = next_version++;
      u_source.push(version, beats - 1);
      early_versions.push_back(version);
      send(port, op, block, beats);
    endfunction

    // Both ports present in the same cycle
    task automatic send_pair(op_t op0, logic [42:0] block0, int unsigned beats0, op_t op1, logic [42:0] block1,
                             int unsigned beats1);
      while (!(u_port0.idle() && u_port1.idle() && !lookup0_req_valid && !lookup1_req_valid)) begin
        @(posedge core_sample);
      end
      u_port0.hold = 1;
      u_port1.hold = 1;
      send(0, op0, block0, beats0);
      send(1, op1, block1, beats1);
      @(posedge core_sample);
      u_port0.hold = 0;
      u_port1.hold = 0;
      @(posedge core_sample);
    endtask

    task automatic throttle(int unsigned depth = 4);
      while (u_port0.requests.size() > depth || u_port1.requests.size() > depth) begin
        @(posedge core_sample);
      end
    endtask

    function automatic bit bench_idle();
      return u_port0.idle() && u_port1.idle() && !lookup0_req_valid && !lookup1_req_valid
             && outstanding[0].size() == 0 && outstanding[1].size() == 0 && model.outstanding() == 0
             && stream_expect.size() == 0 && u_source.idle() && u_sink.idle();
    endfunction

    task automatic wait_done(int unsigned limit = 20000);
      longint unsigned start = core_cycle;
      while (!bench_idle()) begin
        @(posedge core_sample);
        if (core_cycle - start > limit) begin
          cbc_report::fail("progress", $sformatf(
            "not done after %0d cycles: queued %0d/%0d, unanswered %0d/%0d, unexecuted %0d, streams %0d, packets %0d",
            limit, u_port0.requests.size(), u_port1.requests.size(), outstanding[0].size(), outstanding[1].size(),
            model.outstanding(), stream_expect.size(), u_source.versions.size()));
          foreach (stream_expect[id]) begin
            $display("  no stream_out packet yet for %s", stream_expect[id].text());
          end
          return;
        end
      end
    endtask

    // All traffic done, the NoC idle and every slice idle by its status
    task automatic quiet_body(int unsigned limit = 20000);
      logic [31:0] status;
      longint unsigned start;
      wait_done(limit);
      start = core_cycle;
      while (!u_noc.idle()) begin
        @(posedge core_sample);
        if (core_cycle - start > limit) begin
          cbc_report::fail("progress", "NoC transfers still open long after the last response");
          return;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        int unsigned polls = 0;
        forever begin
          reg_read(slice_reg(REG_SLICE_STATUS, s), status);
          if (status[18] && !status[16]) begin
            break;
          end
          polls++;
          if (polls > 100) begin
            cbc_report::fail("progress", $sformatf("slice %0d never idle, SLICE_STATUS 0x%08h", s, status));
            return;
          end
          if (ring_auto && ring_size_log > 0) begin
            ring_body();
          end
        end
      end
      model.quiet();
    endtask

    // Status and statistics of a slice against the model, at a quiet point
    task automatic check_slice_body(int unsigned s);
      logic [31:0] status;
      logic [31:0] value;
      cbc_slice_model m = model.slices[s];
      reg_read(slice_reg(REG_SLICE_STATUS, s), status);
      if (status[12:0] != 13'(m.free_units())) begin
        cbc_report::fail("free units", $sformatf("slice %0d SLICE_STATUS free units %0d, expected %0d (%0d held, %0d lost)",
                                                 s, status[12:0], m.free_units(), m.held_units(), m.lost_units));
      end
      if (m.free_units() + m.held_units() + m.lost_units != UNITS) begin
        cbc_report::fail("model", $sformatf("slice %0d units do not add up", s));
      end
      if (status[17] != m.empty() || !status[18] || status[16] || status[19] || !status[20] || status[21] != m.inject_armed) begin
        cbc_report::fail("status", $sformatf("slice %0d SLICE_STATUS 0x%08h: empty %0d idle 1 busy 0 parity 0 ready 1 armed %0d expected",
                                             s, status, m.empty(), m.inject_armed));
      end
      for (int k = 0; k < 8; k++) begin
        reg_read(stat_reg(s, k), value);
        if (k == EV_MISS) begin
          if (value < 32'(m.stat[k]) || value > 32'(m.stat[k] + m.ecc_errors)) begin
            cbc_report::fail("statistics", $sformatf("slice %0d MISSES %0d, expected %0d to %0d", s, value, m.stat[k],
                                                     m.stat[k] + m.ecc_errors));
          end
        end else if (value != 32'(m.stat[k])) begin
          cbc_report::fail("statistics", $sformatf("slice %0d counter %0d reads %0d, expected %0d", s, k, value, m.stat[k]));
        end
      end
    endtask

    task automatic check_all_body();
      for (int s = 0; s < SLICES; s++) begin
        check_slice_body(s);
      end
      reg_expect(REG_STAGING, 0, 32'h03FF_03FF, "staging empty at a quiet point");
    endtask

    task automatic run_step(int kind, int unsigned argument);
      cbc_step_job job = new();
      job.kind = kind;
      job.argument = argument;
      step_jobs.push_back(job);
      while (!job.done) begin
        @(posedge core_sample);
      end
    endtask

    task automatic wait_quiet(int unsigned limit = 20000);
      stat_reads_on = 0;
      run_step(STEP_QUIET, limit);
    endtask

    task automatic check_slice(int unsigned s);
      run_step(STEP_CHECK_SLICE, s);
    endtask

    task automatic check_all_slices();
      run_step(STEP_CHECK_ALL, 0);
    endtask

    task automatic ring_service();
      run_step(STEP_RING, 0);
    endtask

    task automatic wait_slices_ready();
      run_step(STEP_READY, 0);
    endtask

    // The test's own expectation that its case was reached
    function automatic void expect_last(logic [42:0] block, int unsigned status, string what);
      if (!last_done.exists(block)) begin
        cbc_report::fail("case", $sformatf("%s: block 0x%011h has no response", what, block));
      end else if (last_done[block].response[19:17] != status) begin
        cbc_report::fail("case", $sformatf("%s: last response of block 0x%011h is %s, the case needs %s", what, block,
                                           status_name(last_done[block].response[19:17]), status_name(status)));
      end
    endfunction

    function automatic logic [42:0] blk(int unsigned slice, int unsigned set, longint unsigned tag);
      return block_of(slice, set, tag);
    endfunction

    // Transfers on the core-side ports so far
    function automatic longint unsigned core_progress();
      return accepted_count + u_noc.w_count + u_noc.r_count + u_source.beats_sent + u_sink.beats_taken;
    endfunction

    function automatic int unsigned frame_of(logic [42:0] block);
      return last_done.exists(block) ? last_done[block].response[14:3] : 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Start of every run
    // ---------------------------------------------------------------------------
    task automatic start_up();
      core_rst_n = 0;
      fab_rst_n = 0;
      cycles(10);
      fab_rst_n = 1;
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1;
      wait_slices_ready();
      program_registers();
    endtask

    task automatic build_pool(int unsigned sets_per_slice, int unsigned tags_per_set);
      pool.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < sets_per_slice; i++) begin
          int unsigned set = random.below(SETS);
          for (int t = 0; t < tags_per_set; t++) begin
            pool.push_back(blk(s, set, 64'h1_0000_0000 - 1 - random.below(32'h7FFF_FFFF)));
          end
        end
      end
    endtask

    function automatic int unsigned random_beats();
      int unsigned pick = random.below(100);
      if (pick < 70) begin
        return random.span(1, 32);
      end else if (pick < 90) begin
        return random.span(33, 128);
      end else if (pick < 98) begin
        return random.span(129, 256);
      end
      return random.span(257, 512);
    endfunction

    task automatic random_request();
      int unsigned pick = random.below(100);
      op_t op = (pick < 40) ? OP_READ : (pick < 70) ? OP_WRITE : (pick < 85) ? OP_FILL : OP_INVALIDATE;
      logic [42:0] block;
      int unsigned beats;
      int unsigned gap;
      int unsigned roll = random.below(100);
      do begin
        block = random.chance(95) ? pool[random.below(pool.size())] : blk(random.below(SLICES), random.below(SETS),
                                                                             random.next());
      end while (!traffic_slices[slice_of(block)]);
      beats = (op == OP_WRITE || op == OP_FILL) ? random_beats() : (random.chance(20) ? random.span(1, 512) : 1);
      gap = (roll < 70) ? 0 : (roll < 95) ? random.span(1, 3) : random.span(10, 30);
      send(random.below(2), op, block, beats, gap, random.chance(10) ? 6'(random.next()) : 6'b0);
    endtask

    task automatic random_traffic(int unsigned count);
      for (int i = 0; i < count && !cbc_report::finished; i++) begin
        random_request();
        throttle(3);
      end
    endtask

    task automatic profile(int unsigned noc_ready, int unsigned latency, int unsigned sink_ready,
                           int unsigned source_valid, int unsigned response_ready);
      u_noc.ready_percent = noc_ready;
      u_noc.gap_percent = 100 - noc_ready;
      u_noc.latency_min = 0;
      u_noc.latency_max = latency;
      u_noc.read_latency_min = 0;
      u_noc.read_latency_max = latency;
      u_sink.ready_percent = sink_ready;
      u_source.valid_percent = source_valid;
      u_port0.ready_percent = response_ready;
      u_port1.ready_percent = response_ready;
    endtask

    task automatic random_profile();
      profile(random.span(60, 100), random.span(0, 40), random.span(50, 100), random.span(60, 100), random.span(60, 100));
    endtask

    task automatic take_snapshot();
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < EVENTS; k++) begin
          if (k == EV_LOOKUP || k == EV_TAG_WRITE || k == EV_WAIT) begin
            reg_read(stat_reg(s, k), snapshot[s][k]);
          end
        end
      end
    endtask

    // Lookup rate of a slice since the snapshot, in percent
    task automatic lookup_rate(int unsigned s, output real percent, output int unsigned lookups);
      logic [31:0] now[EVENTS];
      int unsigned waits;
      int unsigned writes;
      reg_read(stat_reg(s, EV_LOOKUP), now[EV_LOOKUP]);
      reg_read(stat_reg(s, EV_TAG_WRITE), now[EV_TAG_WRITE]);
      reg_read(stat_reg(s, EV_WAIT), now[EV_WAIT]);
      lookups = now[EV_LOOKUP] - snapshot[s][EV_LOOKUP];
      writes = now[EV_TAG_WRITE] - snapshot[s][EV_TAG_WRITE];
      waits = now[EV_WAIT] - snapshot[s][EV_WAIT];
      if (trace || test == "workload") begin
        cbc_report::note($sformatf("slice %0d counters over the window: LOOKUPS %0d, WAIT_CYCLES %0d, TAG_WRITES %0d",
                                   s, lookups, waits, writes));
      end
      if (waits <= writes) begin
        percent = 0.0;
        if (lookups > 0) begin
          cbc_report::fail("statistics", $sformatf("slice %0d counted %0d lookups but %0d waiting and %0d tag-write cycles",
                                                   s, lookups, waits, writes));
        end
      end else begin
        percent = 100.0 * real'(lookups) / real'(waits - writes);
      end
    endtask

    // -------------------------------------------------------------------------
    // Statistics reads during traffic
    // -------------------------------------------------------------------------
    // Reads stop at the next quiet point
    function automatic void stat_reads_start(int unsigned slices = 4'hF);
      if (stat_random == null) begin
        stat_random = new(seed * 7 + 7);
      end
      stat_slices = slices;
      stat_reads_on = 1;
      stat_reads_used = 1;
    endfunction

    function automatic string counter_name(int unsigned k);
      case (k)
        EV_LOOKUP:      return "LOOKUPS";
        EV_HIT:         return "HITS";
        EV_MISS:        return "MISSES";
        EV_INSTALL:     return "INSTALLS";
        EV_EVICTION:    return "EVICTIONS";
        EV_ALLOC_FAIL:  return "ALLOC_FAILS";
        EV_CORRECTED:   return "ECC_CORRECTED";
        EV_UNCORRECTED: return "ECC_UNCORRECTED";
        EV_TAG_WRITE:   return "TAG_WRITES";
        default:        return "WAIT_CYCLES";
      endcase
    endfunction

    // Events certainly counted by an access whose address phase is at start
    function automatic longint unsigned stat_lower(int unsigned s, int unsigned k, longint unsigned start);
      cbc_slice_model  m = model.slices[s];
      longint unsigned low = 0;
      case (k)
        // An eviction is counted when its EVICT command leaves the slice,
        // ahead of the victim's descriptor write
        EV_EVICTION: begin
          foreach (model.ring_commit[key]) begin
            if (key[44:43] == 2'(s)) begin
              low += model.ring_commit[key].size();
            end
          end
        end
        EV_CORRECTED, EV_UNCORRECTED: begin
          for (int i = ecc_cycle[s].size() - 1; i >= 0; i--) begin
            if (ecc_cycle[s][i] + ECC_TRAIL_CYCLES <= start) begin
              low = ecc_count[s][k - EV_CORRECTED][i];
              break;
            end
          end
        end
        EV_TAG_WRITE: begin
          low = stat_seen[s][k] ? stat_last[s][k] : 0;
        end
        // Every request waits in the cycle in which the slice takes it
        EV_WAIT: begin
          low = m.stat[EV_LOOKUP];
          if (stat_seen[s][k] && stat_last[s][k] > low) begin
            low = stat_last[s][k];
          end
        end
        default: begin
          low = m.stat[k];
        end
      endcase
      return low;
    endfunction

    // Events that can have been counted by an access that ends at finish
    function automatic longint unsigned stat_upper(int unsigned s, int unsigned k, longint unsigned finish);
      cbc_slice_model  m = model.slices[s];
      longint unsigned pending = model.waiting[s].size();
      longint unsigned installs = 0;
      foreach (model.waiting[s][i]) begin
        if (model.waiting[s][i].op == OP_WRITE || model.waiting[s][i].op == OP_FILL) begin
          installs++;
        end
      end
      case (k)
        EV_LOOKUP, EV_HIT:                      return m.stat[k] + pending;
        EV_MISS:                                return m.stat[k] + m.ecc_errors + pending;
        EV_INSTALL, EV_EVICTION, EV_ALLOC_FAIL: return m.stat[k] + installs;
        EV_CORRECTED, EV_UNCORRECTED:           return m.stat[k] + WAYS * pending;
        default: begin
          // At most one a cycle since the last read's address phase
          return stat_seen[s][k] ? stat_last[s][k] + (finish - stat_last_start[s][k]) : finish;
        end
      endcase
    endfunction

    task automatic stat_read(int unsigned s, int unsigned k);
      logic [31:0]     value;
      longint unsigned high;
      int unsigned     epoch = reset_epoch;
      string           name = $sformatf("slice %0d %s", s, counter_name(k));
      stat_watch_address = stat_reg(s, k);
      stat_watch_slice = s;
      stat_watch_counter = k;
      stat_watch = 1;
      reg_read(stat_reg(s, k), value);
      if (reset_epoch != epoch || cbc_report::finished) begin
        stat_watch = 0;
        return;
      end
      if (stat_watch) begin
        stat_watch = 0;
        cbc_report::fail("bench", $sformatf("no address phase seen for the read of %s", name));
        return;
      end
      high = stat_upper(s, k, core_cycle);
      if (stat_seen[s][k] && 32'(value - stat_last[s][k]) >= 32'h8000_0000) begin
        cbc_report::fail("statistics", $sformatf("%s reads %0d from cycle %0d to %0d, after %0d from cycle %0d",
                                                 name, value, stat_start_cycle, core_cycle, stat_last[s][k],
                                                 stat_last_start[s][k]));
      end else if (64'(value) < stat_low || 64'(value) > high) begin
        cbc_report::fail("statistics", $sformatf("%s reads %0d from cycle %0d to %0d, expected %0d to %0d",
                                                 name, value, stat_start_cycle, core_cycle, stat_low, high));
      end
      stat_seen[s][k] = 1;
      stat_last[s][k] = value;
      stat_last_start[s][k] = stat_start_cycle;
      stat_reads_of[s][k]++;
      stat_checked++;
    endtask

    function automatic void stat_read_summary();
      int unsigned fewest = stat_checked;
      int unsigned most = 0;
      if (!stat_reads_used) begin
        return;
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < EVENTS; k++) begin
          fewest = (stat_reads_of[s][k] < fewest) ? stat_reads_of[s][k] : fewest;
          most = (stat_reads_of[s][k] > most) ? stat_reads_of[s][k] : most;
        end
      end
      $display("- statistics reads during traffic: %0d checked, %0d to %0d of each counter", stat_checked, fewest, most);
      if (fewest < STAT_READS_EACH) begin
        cbc_report::fail("statistics", $sformatf("a counter was read %0d times during traffic, fewer than %0d",
                                                 fewest, STAT_READS_EACH));
      end
    endfunction

    // Bytes per cycle over a run of beats less skip beats at each end, or
    // over its middle three quarters
    function automatic real beat_rate(longint unsigned beat_cycles[$], int unsigned skip = 0);
      int unsigned trim = (skip > 0) ? skip : beat_cycles.size() / 8;
      int unsigned first = trim;
      int unsigned last = beat_cycles.size() - 1 - trim;
      if (beat_cycles.size() < 16 || beat_cycles.size() <= 2 * trim) begin
        return 0.0;
      end
      return 32.0 * real'(last - first + 1) / real'(beat_cycles[last] - beat_cycles[first] + 1);
    endfunction

    // Mean cycles between events over the middle three quarters of a window
    function automatic real cycle_interval(longint unsigned event_cycles[$]);
      int unsigned first = event_cycles.size() / 8;
      int unsigned last = event_cycles.size() - 1 - event_cycles.size() / 8;
      event_cycles.sort();
      if (event_cycles.size() < 8) begin
        return 0.0;
      end
      return real'(event_cycles[last] - event_cycles[first]) / real'(last - first);
    endfunction

    // Misses sent back to back from both ports, and the mean cycles between
    // their responses, which leave with the install step. The rate is held
    // to a tenth of a cycle either way, because the interface specification
    // gives it exactly, and a wait on a wrong in-flight entry or a split
    // that skips the remainder wait moves it by less than a quarter.
    task automatic install_window(string name, logic [42:0] blocks[$], real expected);
      longint unsigned response_cycles[$];
      int unsigned     first = accepted_count;
      real             interval;
      foreach (blocks[i]) begin
        send(i % 2, OP_FILL, blocks[i], 1);
      end
      wait_quiet();
      foreach (blocks[i]) begin
        if (!last_done.exists(blocks[i]) || last_done[blocks[i]].seq < first) begin
          cbc_report::fail("case", $sformatf("%s: block 0x%011h has no response", name, blocks[i]));
          return;
        end
        if (last_done[blocks[i]].response[19:17] != ST_INSTALLED) begin
          cbc_report::fail("case", $sformatf("%s: block 0x%011h answered %s, the case needs INSTALLED", name, blocks[i],
                                             status_name(last_done[blocks[i]].response[19:17])));
          return;
        end
        response_cycles.push_back(last_done[blocks[i]].response_cycle);
      end
      interval = cycle_interval(response_cycles);
      cbc_report::note($sformatf("%s: %0d requests, one every %0.2f cycles", name, blocks.size(), interval));
      if (interval > expected + 0.1 || interval < expected - 0.1) begin
        cbc_report::fail("install rate", $sformatf("%s: one every %0.2f cycles, expected %0.2f to %0.2f", name,
                                                   interval, expected - 0.1, expected + 0.1));
      end
    endtask

    // REBUILD_s of an empty idle slice with a READ miss sent a given number
    // of cycles into the transfer. Every transfer starts at a fabric sample
    // point with the core clock at the phase of the first, so that the slice
    // takes the write at the same offset every time.
    task automatic rebuild_with_read(int unsigned s, int unsigned delay, logic [42:0] probe, output bit accepted,
                                     output longint unsigned start, inout int start_phase);
      logic [31:0]     result;
      bit              written = 0;
      // Queued just after a fabric sample point, the job starts at the next
      phase_edge(start_phase);
      #0.1;
      start = core_cycle;
      fork
        begin
          reg_write(slice_reg(REG_REBUILD, s), 1);
          written = 1;
        end
      join_none
      cycles(delay);
      send(0, OP_READ, probe);
      while (!written) begin
        @(posedge core_sample);
      end
      reg_read(slice_reg(REG_REBUILD, s), result);
      accepted = result == 32'h1;
      if (result != 32'h1 && result != 32'h2) begin
        cbc_report::fail("rebuild", $sformatf("slice %0d REBUILD_s reads 0x%08h, neither accepted nor refused", s, result));
      end
      if (accepted) begin
        model.slices[s].rebuild();
      end
      wait_done();
      expect_last(probe, ST_MISS, "READ sent into a rebuild");
      do begin
        reg_read(slice_reg(REG_SLICE_STATUS, s), result);
      end while (result[16] && !cbc_report::finished);
    endtask

    // A READ sent long after the take waits in the request queue, and its
    // answer gives the take cycle if the hold is as specified. A READ that
    // the port takes two cycles before the take reaches S0 in the cycle after
    // it, which leaves the slice idle for the write, and waits there. One
    // taken a cycle earlier is in S0 during the take, so the rebuild is
    // refused. A hold of another length moves the first answer, and the pair
    // then fails.
    task automatic rebuild_hold(int unsigned s, longint unsigned tag);
      localparam int FROM_QUEUE = REBUILD_HOLD_CYCLES + 2 + ISSUE_RESPONSE_CYCLES;
      localparam int FROM_S0    = REBUILD_HOLD_CYCLES + 1 + ISSUE_RESPONSE_CYCLES;
      bit              accepted;
      bit              ring_was_auto = ring_auto;
      longint unsigned start;
      longint unsigned take;
      int unsigned     delay;
      int unsigned     send_lag;
      int              start_phase = -1;
      logic [42:0]     probe;

      // The ring host's accesses would delay the write by their own length
      ring_auto = 0;
      while (ring_busy) begin
        @(posedge core_sample);
      end

      delay = 60;
      probe = blk(s, 250, tag);
      rebuild_with_read(s, delay, probe, accepted, start, start_phase);
      send_lag = last_done[probe].cycle - start - delay;
      take = last_done[probe].response_cycle - FROM_QUEUE;
      cbc_report::note($sformatf("slice %0d rebuild: READ accepted %0d cycles into the transfer, answered at %0d, take at %0d by the hold",
                                 s, last_done[probe].cycle - start, last_done[probe].response_cycle - start, take - start));
      if (!accepted || take <= start + send_lag + 3) begin
        cbc_report::fail("rebuild", $sformatf("slice %0d: READ %0d cycles into the transfer %s, answered at %0d",
                                              s, delay, accepted ? "accepted" : "refused the rebuild",
                                              last_done[probe].response_cycle));
        ring_auto = ring_was_auto;
        return;
      end

      // The take stands at the same offset into every transfer
      take -= start;
      for (int early = 0; early < 2; early++) begin
        delay = take - 2 - early - send_lag;
        probe = blk(s, 250, tag + 1 + early);
        rebuild_with_read(s, delay, probe, accepted, start, start_phase);
        if (accepted != (early == 0) || last_done[probe].cycle != start + take - 2 - early) begin
          cbc_report::fail("rebuild", $sformatf("slice %0d: READ taken %0d cycles into the transfer, %0d before the take by the hold, %s the rebuild",
                                                s, last_done[probe].cycle - start, start + take - last_done[probe].cycle,
                                                accepted ? "let the slice take" : "made the slice refuse"));
        end else if (accepted && last_done[probe].response_cycle - (start + take) != FROM_S0) begin
          cbc_report::fail("rebuild", $sformatf("slice %0d: READ that reached S0 after the take answered %0d cycles after it, not %0d",
                                                s, last_done[probe].response_cycle - (start + take), FROM_S0));
        end
      end
      ring_auto = ring_was_auto;
    endtask

    // -------------------------------------------------------------------------
    // test=latency: hit latency and the register map
    // -------------------------------------------------------------------------
    task automatic test_latency();
      logic [31:0] data;
      int          result;
      int unsigned worst = 0;
      int unsigned latency;
      logic [11:0] rw_address[$] = '{12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h064,
                                     12'h084, 12'h088, 12'h0A4, 12'h0A8, 12'h0C4, 12'h0C8, 12'h0E4, 12'h0E8};
      logic [31:0] rw_mask[$] = '{32'h1_FFFF, 32'h1_FFFF, 32'h1_FFFF, 32'h1_FFFF, 32'h3_FFFF, 32'h7FF_FFFF, 32'hF, 32'hFFF,
                                  '1, '1, '1, '1, '1, '1, '1, '1};
      logic [11:0] ro_address[$] = '{12'h000, 12'h004, 12'h05C, 12'h068, 12'h06C, 12'h080, 12'h100, 12'h124, 12'h1C0};
      logic [11:0] bad_address[$] = '{12'h001, 12'h002, 12'h043, 12'h008, 12'h03C, 12'h070, 12'h07C, 12'h094, 12'h098,
                                      12'h09C, 12'h0F4, 12'h128, 12'h13C, 12'h200, 12'h800, 12'hFFC};
      watchdog_cycles = 40000;

      step("reset values");
      core_rst_n = 0;
      fab_rst_n = 0;
      cycles(10);
      fab_rst_n = 1;
      @(posedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1;
      wait_slices_ready();
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      reg_expect(REG_STATUS, 32'hF, 32'hF, "every slice ready");
      foreach (rw_address[i]) begin
        reg_expect(rw_address[i], 0, rw_mask[i], "RW register after reset");
      end
      reg_expect(REG_RING_HEAD, 0, 32'hFFFF, "RING_HEAD after reset");
      reg_expect(REG_RING_TAIL, 0, 32'hFFFF, "RING_TAIL after reset");
      reg_expect(REG_NOC_ERRORS, 0, '1, "NOC_ERRORS after reset");
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_reg(REG_REBUILD, s), 0, '1, "REBUILD after reset");
        reg_expect(slice_reg(REG_INJECT_GO, s), 0, '1, "INJECT_GO read");
      end
      check_all_slices();

      step("RW registers hold what is written");
      foreach (rw_address[i]) begin
        for (int p = 0; p < 3; p++) begin
          logic [31:0] pattern = (p == 0) ? 32'hFFFF_FFFF : (p == 1) ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A;
          if (rw_address[i] == REG_RING_SIZE) begin
            pattern = 32'(p * 3 + 2);
          end
          reg_write(rw_address[i], pattern);
          reg_expect(rw_address[i], pattern, rw_mask[i], "RW register");
        end
        reg_write(rw_address[i], 0);
      end

      step("RO registers ignore writes");
      foreach (ro_address[i]) begin
        logic [31:0] earlier;
        reg_read(ro_address[i], earlier);
        reg_write(ro_address[i], ~earlier);
        reg_expect(ro_address[i], earlier, '1, "RO register after a write");
      end

      step("ERROR for wrong size, misaligned and unmapped accesses");
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          reg_access_sized(0, REG_ID, 0, 3'(size), 0, data, result);
          if (result != 1) begin
            cbc_report::fail("ahb", $sformatf("read of ID with HSIZE %0d did not end with ERROR", size));
          end
          reg_access_sized(1, REG_QOS, 32'h123, 3'(size), 0, data, result);
          if (result != 1) begin
            cbc_report::fail("ahb", $sformatf("write of QOS with HSIZE %0d did not end with ERROR", size));
          end
        end
      end
      reg_expect(REG_QOS, 0, '1, "QOS after refused writes");
      foreach (bad_address[i]) begin
        for (int write = 0; write < 2; write++) begin
          reg_access(write, bad_address[i], 32'hFFFF_FFFF, data, result);
          if (result != 1) begin
            cbc_report::fail("ahb", $sformatf("%s of 0x%03h did not end with ERROR", write ? "write" : "read", bad_address[i]));
          end
        end
      end
      reg_expect(REG_ID, ID_VALUE, '1, "ID after errors");
      foreach (rw_address[i]) begin
        reg_expect(rw_address[i], 0, rw_mask[i], "RW register after refused accesses");
      end

      step("back-to-back transfers");
      begin
        logic [31:0] held[$];
        foreach (rw_address[i]) begin
          held.push_back(0);
        end
        for (int round = 0; round < 6; round++) begin
          bit          writes[$];
          logic [11:0] addresses[$];
          logic [31:0] wdatas[$];
          logic [31:0] rdatas[$];
          int          results[$];
          logic [31:0] expected[$];
          logic [31:0] masks[$];
          int          outcomes[$];

          // Five random mixes with refused accesses, then zeros written and read back
          for (int n = 0; n < 2 * rw_address.size(); n++) begin
            int unsigned pick = random.below(100);
            int unsigned r = (round == 5) ? n % rw_address.size() : random.below(rw_address.size());
            bit          write = (round == 5) ? n < rw_address.size() : pick < 40;
            if (round < 5 && pick >= 90) begin
              writes.push_back(random.chance(50));
              addresses.push_back(bad_address[random.below(bad_address.size())]);
              wdatas.push_back(random.next());
              expected.push_back(0);
              masks.push_back(0);
              outcomes.push_back(1);
              continue;
            end
            writes.push_back(write);
            addresses.push_back(rw_address[r]);
            if (write) begin
              held[r] = (round == 5) ? 0 : (rw_address[r] == REG_RING_SIZE) ? random.below(9) : random.next();
              wdatas.push_back(held[r]);
            end else begin
              wdatas.push_back(random.next());
            end
            expected.push_back(held[r]);
            masks.push_back(write ? 32'h0 : rw_mask[r]);
            outcomes.push_back(0);
          end

          reg_sequence(writes, addresses, wdatas, rdatas, results);
          foreach (addresses[i]) begin
            if (results[i] != outcomes[i]) begin
              cbc_report::fail("ahb", $sformatf("back-to-back %s %0d of 0x%03h ended with %s, expected %s",
                                                writes[i] ? "write" : "read", i, addresses[i],
                                                results[i] == 0 ? "OKAY" : results[i] == 1 ? "ERROR" : "nothing",
                                                outcomes[i] == 0 ? "OKAY" : "ERROR"));
            end else if ((rdatas[i] & masks[i]) !== (expected[i] & masks[i])) begin
              cbc_report::fail("register", $sformatf("back-to-back read %0d of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                                     i, addresses[i], rdatas[i], expected[i], masks[i]));
            end
          end
        end
      end
      foreach (rw_address[i]) begin
        reg_expect(rw_address[i], 0, rw_mask[i], "RW register after back-to-back transfers");
      end

      program_registers();

      step("hit latency on both ports and every slice");
      for (int s = 0; s < SLICES; s++) begin
        for (int port = 0; port < 2; port++) begin
          logic [42:0] block = blk(s, 16 * s + port + 3, 64'h1234 + 2 * s + port);
          send(port, OP_WRITE, block, 64);
          wait_quiet();
          send(port, OP_READ, block);
          wait_done();
          expect_last(block, ST_HIT, "latency READ");
          latency = last_done[block].response_cycle - last_done[block].cycle;
          cbc_report::note($sformatf("READ hit on port %0d, slice %0d: response %0d cycles after acceptance", port, s,
                                     latency));
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
      if (worst > 11) begin
        cbc_report::fail("latency", $sformatf("hit latency %0d cycles, the limit is 11", worst));
      end
      wait_quiet();
      check_all_slices();

      step("miss latency and the end of a push, every slice");
      watchdog_cycles = 80000;
      for (int s = 0; s < SLICES; s++) begin
        push_timing(s);
      end
      wait_quiet();
      check_all_slices();

      free_way_streams();
      check_all_slices();

      test_staging();
    endtask

    // One-unit WRITE miss into a free way of an idle slice, then its
    // INVALIDATE sent a given number of cycles after a fabric edge, with a
    // SLICE_STATUS read queued PUSH_STATUS_FABRIC_CYCLES after the same edge.
    // The edge has the core clock at start_phase.
    task automatic free_against_status(int unsigned s, logic [42:0] block, int unsigned lead, output bit idle,
                                       output int unsigned miss_cycles, inout int start_phase);
      logic [31:0] status;
      send(0, OP_WRITE, block);
      wait_slice_idle(s);
      miss_cycles = last_done[block].response_cycle - last_done[block].cycle;
      phase_edge(start_phase);
      #0.1;
      fork
        begin
          cycles(lead);
          send(0, OP_INVALIDATE, block);
        end
      join_none
      fab_cycles(PUSH_STATUS_FABRIC_CYCLES);
      #0.1;
      reg_read(slice_reg(REG_SLICE_STATUS, s), status);
      idle = status[18];
      wait_slice_idle(s);
    endtask

    // Traffic done, the NoC idle and slice s idle by its status
    task automatic wait_slice_idle(int unsigned s);
      logic [31:0] status;
      wait_done();
      while (!u_noc.idle()) begin
        @(posedge core_sample);
      end
      do begin
        reg_read(slice_reg(REG_SLICE_STATUS, s), status);
      end while (!status[18] && !cbc_report::finished);
    endtask

    // First lead of the INVALIDATE at which the read finds the slice busy
    // with the free, or -1 if none of the sweep does
    task automatic idle_edge(int unsigned s, int unsigned set, inout longint unsigned tag, output int first_busy,
                             inout int unsigned misses[$], inout int start_phase);
      bit          idle;
      int unsigned miss_cycles;
      first_busy = -1;
      for (int lead = PUSH_LEAD_FIRST; lead <= PUSH_LEAD_LAST; lead++) begin
        free_against_status(s, blk(s, set, tag), lead, idle, miss_cycles, start_phase);
        tag++;
        misses.push_back(miss_cycles);
        if (!idle) begin
          first_busy = lead;
          return;
        end
      end
    endtask

    // The freed unit goes first onto an empty class 1 and then behind its
    // tail. Both sweeps start from the same state of the NoC and the free
    // path, and every probe at the same clock phase, so the busy window of
    // the second must open exactly three cycles earlier. Every WRITE after
    // the first pops class 1 directly.
    task automatic push_timing(int unsigned s);
      bit              ring_was_auto = ring_auto;
      longint unsigned tag = 64'h5150;
      int              empty_edge;
      int              tail_edge;
      int              start_phase = -1;
      int unsigned     misses[$];
      logic [42:0]     spare[2];

      ring_auto = 0;
      while (ring_busy) begin
        @(posedge core_sample);
      end

      idle_edge(s, 40, tag, empty_edge, misses, start_phase);
      void'(misses.pop_front());

      foreach (spare[i]) begin
        spare[i] = blk(s, 41 + i, tag++);
        send(0, OP_WRITE, spare[i]);
        wait_quiet();
      end
      foreach (spare[i]) begin
        send(0, OP_INVALIDATE, spare[i]);
        wait_quiet();
      end
      idle_edge(s, 40, tag, tail_edge, misses, start_phase);

      cbc_report::note($sformatf("slice %0d: busy from INVALIDATE lead %0d into an empty class, %0d behind a tail",
                                 s, empty_edge, tail_edge));
      if (empty_edge < 0 || tail_edge < 0 || tail_edge == PUSH_LEAD_FIRST) begin
        cbc_report::fail("push", $sformatf("slice %0d: the sweep of leads %0d to %0d missed the edge (%0d, %0d)",
                                           s, PUSH_LEAD_FIRST, PUSH_LEAD_LAST, empty_edge, tail_edge));
      end else if (empty_edge - tail_edge != TAIL_PUSH_CYCLES - EMPTY_PUSH_CYCLES) begin
        cbc_report::fail("push", $sformatf("slice %0d: a push behind a class tail keeps the slice busy %0d cycles longer than one into an empty class, not %0d",
                                           s, empty_edge - tail_edge, TAIL_PUSH_CYCLES - EMPTY_PUSH_CYCLES));
      end
      foreach (misses[i]) begin
        if (misses[i] != MISS_RESPONSE_CYCLES) begin
          cbc_report::fail("latency", $sformatf("slice %0d: one-unit WRITE miss from a stocked class answered %0d cycles after acceptance, not %0d",
                                                s, misses[i], MISS_RESPONSE_CYCLES));
          break;
        end
      end
      ring_auto = ring_was_auto;
    endtask

    // -------------------------------------------------------------------------
    // test=install_stream: streams of one-unit WRITE misses
    // -------------------------------------------------------------------------
    // Reset and configuration in mid-run, with every partner at full speed.
    // The ring host is stopped first, so that no register access is cut, and
    // the reset falls between sample points, where the port checks see the
    // outputs already low.
    task automatic restart();
      bit ring_was_auto = ring_auto;
      ring_auto = 0;
      while (ring_busy) begin
        @(posedge core_sample);
      end
      @(posedge core_clk);
      #(core_period * 0.3);
      start_up();
      profile(100, 0, 100, 100, 100);
      ring_auto = ring_was_auto;
    endtask

    // One-unit WRITEs of the given blocks back to back on port 0 from lead
    // cycles after their packets of the given beats are offered on stream_in
    task automatic miss_stream(string name, logic [42:0] blocks[$], int unsigned beats = 1, int unsigned lead = 32);
      bit ring_was_auto = ring_auto;
      ring_auto = 0;
      while (ring_busy) begin
        @(posedge core_sample);
      end

      stream_length = blocks.size();
      stream_accepted = 0;
      stream_packets = 0;
      stream_shown = 0;
      stream_held = 0;
      stream_idle = 0;
      stream_starved = 0;
      stream_unready = 0;
      stream_offered = 0;
      stream_presented = 0;
      stream_w_cycles.delete();
      stream_w_keys.delete();
      stream_watch = 1;
      foreach (blocks[i]) begin
        int unsigned version = next_version++;
        u_source.push(version, beats - 1);
        early_versions.push_back(version);
      end
      cycles(lead);
      foreach (blocks[i]) begin
        send(0, OP_WRITE, blocks[i], beats);
      end
      wait_quiet();
      stream_watch = 0;
      ring_auto = ring_was_auto;

      if (stream_accepted != blocks.size() || stream_idle > 0 || stream_starved > 0 || stream_unready > 0) begin
        cbc_report::fail("case", $sformatf("%s: %0d of %0d requests accepted, %0d cycles without a request, %0d without a packet on stream_in, %0d without response ready",
                                           name, stream_accepted, blocks.size(), stream_idle, stream_starved, stream_unready));
      end
      if (stream_presented - stream_offered != lead) begin
        cbc_report::fail("case", $sformatf("%s: first request %0d cycles after the first packet on stream_in, not %0d",
                                           name, stream_presented - stream_offered, lead));
      end
      cbc_report::note($sformatf("%s: %0d of %0d requests accepted before their packet was on stream_in, held by its ready", name,
                                 stream_held, blocks.size()));
      foreach (blocks[i]) begin
        expect_last(blocks[i], ST_INSTALLED, name);
      end
    endtask

    // Cycles from acceptance and response of miss first to those of miss last
    function automatic void stream_spans(logic [42:0] blocks[$], int unsigned first, int unsigned last,
                                         output longint unsigned accept_span, output longint unsigned response_span);
      accept_span = 0;
      response_span = 0;
      if (last_done.exists(blocks[first]) && last_done.exists(blocks[last])) begin
        accept_span = last_done[blocks[last]].cycle - last_done[blocks[first]].cycle;
        response_span = last_done[blocks[last]].response_cycle - last_done[blocks[first]].response_cycle;
      end
    endfunction

    // W beats from the first beat of miss first's install burst up to that of
    // miss last's, and the cycles between those two beats
    function automatic void write_window(logic [42:0] blocks[$], int unsigned first, int unsigned last,
                                         output int unsigned beats, output longint unsigned span);
      logic [31:0] from;
      logic [31:0] to;
      int          start = -1;
      beats = 0;
      span = 0;
      if (!last_done.exists(blocks[first]) || !last_done.exists(blocks[last])) begin
        return;
      end
      from = payload_beat(last_done[blocks[first]].version, 0)[31:0];
      to = payload_beat(last_done[blocks[last]].version, 0)[31:0];
      foreach (stream_w_keys[i]) begin
        if (start < 0 && stream_w_keys[i] == from) begin
          start = i;
        end else if (start >= 0 && stream_w_keys[i] == to) begin
          beats = i - start;
          span = stream_w_cycles[i] - stream_w_cycles[start];
          return;
        end
      end
    endfunction

    localparam int STREAM_FIRST = 20;
    localparam int STREAM_LAST  = 140;

    // Slice s from reset: 160 one-unit WRITE misses and their INVALIDATEs
    // leave 160 frames in class 1, then 150 more misses into free ways
    // pop them. Spans are in cycles from miss STREAM_FIRST to STREAM_LAST.
    task automatic free_way_stream(int unsigned s, int unsigned beats, int unsigned lead,
                                   output longint unsigned accept_span, output longint unsigned response_span,
                                   output int unsigned write_beats, output longint unsigned write_span);
      localparam int STOCK = 160;
      localparam int MISSES = 150;
      string       name = $sformatf("slice %0d free-way misses with %0d-beat packets, requests from cycle %0d", s, beats,
                                    lead);
      logic [42:0] stock[$];
      logic [42:0] misses[$];

      step(name);
      restart();
      for (int i = 0; i < STOCK; i++) begin
        stock.push_back(blk(s, i, 64'h6100 + i));
        send(0, OP_WRITE, stock[i]);
      end
      wait_quiet();
      foreach (stock[i]) begin
        send(0, OP_INVALIDATE, stock[i]);
      end
      wait_quiet();
      if (model.slices[s].landed_count[1] < STOCK) begin
        cbc_report::fail("case", $sformatf("slice %0d: class 1 holds %0d frames, the stream needs %0d", s,
                                           model.slices[s].landed_count[1], STOCK));
      end

      for (int i = 0; i < MISSES; i++) begin
        misses.push_back(blk(s, i, 64'h6300 + i));
      end
      miss_stream(name, misses, beats, lead);
      stream_spans(misses, STREAM_FIRST, STREAM_LAST, accept_span, response_span);
      write_window(misses, STREAM_FIRST, STREAM_LAST, write_beats, write_span);
      cbc_report::note($sformatf("%s, misses %0d to %0d: responses %0d cycles apart (%0.2f a miss), acceptances %0d (%0.2f), %0d W beats in %0d cycles (%0.2f bytes a cycle)",
                                 name, STREAM_FIRST, STREAM_LAST, response_span,
                                 real'(response_span) / (STREAM_LAST - STREAM_FIRST), accept_span,
                                 real'(accept_span) / (STREAM_LAST - STREAM_FIRST), write_beats, write_span,
                                 (write_span > 0) ? 32.0 * write_beats / write_span : 0.0));
      check_slice(s);
    endtask

    // All four slices one after the other, each from reset, judged once every
    // slice has printed its figures
    task automatic free_way_streams();
      longint unsigned limit = POP_INSTALL_CYCLES * (STREAM_LAST - STREAM_FIRST);
      longint unsigned worst = 0;
      string           slow = "";
      watchdog_cycles = core_cycle + 8000 * SLICES;
      for (int s = 0; s < SLICES; s++) begin
        longint unsigned accept_span;
        longint unsigned response_span;
        int unsigned     write_beats;
        longint unsigned write_span;
        free_way_stream(s, 1, 32, accept_span, response_span, write_beats, write_span);
        if (response_span > limit || accept_span > limit || response_span == 0 || accept_span == 0) begin
          slow = $sformatf("%s %0d", slow, s);
        end
        worst = (response_span > worst) ? response_span : worst;
        worst = (accept_span > worst) ? accept_span : worst;
      end
      $display("FIGURE free_way_miss_cycles %0.2f", real'(worst) / (STREAM_LAST - STREAM_FIRST));
      if (slow != "") begin
        cbc_report::fail("install rate", $sformatf("one-unit misses into free ways from a stocked class: up to %0.2f cycles a miss over misses %0d to %0d (slices%s), at most %0d allowed",
                                                   real'(worst) / (STREAM_LAST - STREAM_FIRST), STREAM_FIRST, STREAM_LAST,
                                                   slow, POP_INSTALL_CYCLES));
      end
    endtask

    // Slice s from reset: four one-unit FILLs in each of 80 sets, and 192
    // frames stocked in class 1 from other sets. Then four rounds of misses
    // over the 80 sets each free a clean victim. Round one clears the
    // referenced bits and takes way 0, the later rounds take ways 1 to 3.
    // The rate is printed over misses 100 to 300, after the free queue has
    // filled, and not judged.
    task automatic clean_victim_stream(int unsigned s);
      localparam int VICTIM_SETS = 80;
      localparam int STOCK = 192;
      localparam int FIRST = 100;
      localparam int LAST = 300;
      logic [42:0]     stock[$];
      logic [42:0]     misses[$];
      longint unsigned accept_span;
      longint unsigned response_span;

      step($sformatf("clean-victim miss stream, slice %0d", s));
      restart();
      for (int i = 0; i < STOCK; i++) begin
        stock.push_back(blk(s, VICTIM_SETS + i / 2, 64'h6500 + i));
        send(i % 2, OP_WRITE, stock[i]);
      end
      for (int set = 0; set < VICTIM_SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          send(way % 2, OP_FILL, blk(s, set, 64'h6700 + way));
        end
      end
      wait_quiet();
      foreach (stock[i]) begin
        send(i % 2, OP_INVALIDATE, stock[i]);
      end
      wait_quiet();
      if (model.slices[s].landed_count[1] < STOCK) begin
        cbc_report::fail("case", $sformatf("slice %0d: class 1 holds %0d frames, the stream needs %0d", s,
                                           model.slices[s].landed_count[1], STOCK));
      end

      for (int round = 0; round < WAYS; round++) begin
        for (int set = 0; set < VICTIM_SETS; set++) begin
          misses.push_back(blk(s, set, 64'h6900 + round));
        end
      end
      miss_stream($sformatf("slice %0d clean-victim miss", s), misses);
      if (model.slices[s].stat[EV_EVICTION] != 0) begin
        cbc_report::fail("case", $sformatf("slice %0d: %0d dirty victims in the clean-victim stream", s,
                                           model.slices[s].stat[EV_EVICTION]));
      end
      stream_spans(misses, FIRST, LAST, accept_span, response_span);
      cbc_report::note($sformatf("slice %0d clean-victim misses %0d to %0d: responses %0d cycles apart (%0.2f a miss), acceptances %0d (%0.2f)",
                                 s, FIRST, LAST, response_span, real'(response_span) / (LAST - FIRST), accept_span,
                                 real'(accept_span) / (LAST - FIRST)));
      $display("FIGURE clean_victim_miss_cycles %0.2f", real'(response_span) / (LAST - FIRST));
      check_slice(s);
    endtask

    task automatic test_install_stream();
      free_way_streams();
      watchdog_cycles = core_cycle + 16000;
      clean_victim_stream(2);
      wait_quiet();
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=staging: payload rates through ingress and egress staging
    // -------------------------------------------------------------------------
    // The model's referenced bit of a cached block
    function automatic bit referenced(logic [42:0] block);
      cbc_slice_model m = model.slices[slice_of(block)];
      for (int w = 0; w < WAYS; w++) begin
        if (m.ways[block[9:2]][w].valid && m.ways[block[9:2]][w].tag == block[42:10]) begin
          return m.ways[block[9:2]][w].referenced;
        end
      end
      return 0;
    endfunction

    // Slice s from reset: 128 WRITE misses to sets 0 to 127, then 384 READ
    // hits of them, every block three times in order, on ports 0 and 1 in
    // turn. stream_out is held from the first READ for hold cycles, and the
    // rate leaves out 32 packets at each end.
    task automatic held_reads(int unsigned s, int unsigned beats, int unsigned hold, output real rate);
      localparam int BLOCKS = 128;
      localparam int PASSES = 3;
      string       name = $sformatf("slice %0d READ hits of %0d-beat blocks after a hold of %0d cycles", s, beats, hold);
      logic [42:0] blocks[$];

      step(name);
      restart();
      for (int i = 0; i < BLOCKS; i++) begin
        blocks.push_back(blk(s, i, 64'h6500 + i));
        send(i % 2, OP_WRITE, blocks[i], beats);
      end
      wait_quiet();
      foreach (blocks[i]) begin
        if (!referenced(blocks[i])) begin
          cbc_report::fail("case", $sformatf("%s: block 0x%011h is not cached with its referenced bit set", name,
                                             blocks[i]));
        end
      end

      u_sink.beat_cycles.delete();
      u_sink.record_beats = 1;
      u_sink.stall = hold > 0;
      for (int i = 0; i < PASSES * BLOCKS; i++) begin
        send(i % 2, OP_READ, blocks[i % BLOCKS]);
      end
      cycles(hold);
      u_sink.stall = 0;
      wait_quiet();
      u_sink.record_beats = 0;

      foreach (blocks[i]) begin
        expect_last(blocks[i], ST_HIT, name);
      end
      if (u_sink.beat_cycles.size() != PASSES * BLOCKS * beats) begin
        cbc_report::fail("case", $sformatf("%s: %0d beats left stream_out, not %0d", name, u_sink.beat_cycles.size(),
                                           PASSES * BLOCKS * beats));
      end
      rate = beat_rate(u_sink.beat_cycles, BLOCKS / 4 * beats);
      cbc_report::note($sformatf("%s: %0d beats, %0.2f bytes a cycle from beat %0d to %0d beats before the end", name,
                                 u_sink.beat_cycles.size(), rate, BLOCKS / 4 * beats, BLOCKS / 4 * beats));
      check_slice(s);
    endtask

    // Every case starts from reset, and all are printed before any is judged.
    // A miss stream offers all its packets from cycle 0, so that ingress
    // staging fills before the requests start. One-beat misses and reads
    // without a hold are the controls.
    task automatic test_staging();
      int unsigned     miss_beats[$] = '{1, 2, 2, 2, 3, 3, 3, 4, 4, 4};
      int unsigned     miss_leads[$] = '{36, 36, 50, 64, 36, 50, 64, 45, 54, 64};
      int unsigned     read_beats[$] = '{2, 2, 2, 4};
      int unsigned     read_holds[$] = '{200, 400, 0, 300};
      longint unsigned miss_span[5];
      string           miss_case[5];
      real             write_rate[5];
      string           write_case[5];
      real             read_rate[5];
      string           read_case[5];
      bit              read_held[5];
      string           unmeasured = "";
      watchdog_cycles = core_cycle + 80000;
      for (int b = 1; b <= 4; b++) begin
        write_rate[b] = 32.0;
        read_rate[b] = 32.0;
      end

      // Miss streams, the slices in turn
      foreach (miss_beats[k]) begin
        int unsigned     b = miss_beats[k];
        int unsigned     s = k % SLICES;
        string           label = $sformatf("slice %0d, requests from cycle %0d", s, miss_leads[k]);
        longint unsigned accept_span;
        longint unsigned response_span;
        int unsigned     write_beats;
        longint unsigned write_span;
        free_way_stream(s, b, miss_leads[k], accept_span, response_span, write_beats, write_span);
        if (accept_span == 0 || response_span == 0 || write_span == 0) begin
          unmeasured = {unmeasured, $sformatf(" %0d-beat misses on %s;", b, label)};
          continue;
        end
        if (accept_span > miss_span[b] || response_span > miss_span[b]) begin
          miss_span[b] = (accept_span > response_span) ? accept_span : response_span;
          miss_case[b] = label;
        end
        if (32.0 * write_beats / write_span < write_rate[b]) begin
          write_rate[b] = 32.0 * write_beats / write_span;
          write_case[b] = label;
        end
      end

      // Reads after a hold of stream_out
      foreach (read_beats[k]) begin
        int unsigned b = read_beats[k];
        int unsigned s = k % SLICES;
        real         rate;
        held_reads(s, b, read_holds[k], rate);
        read_held[b] |= read_holds[k] > 0;
        if (rate < read_rate[b]) begin
          read_rate[b] = rate;
          read_case[b] = $sformatf("slice %0d, hold of %0d cycles", s, read_holds[k]);
        end
      end
      wait_quiet();
      check_all_slices();

      // Figures
      for (int b = 1; b <= 4; b++) begin
        if (miss_span[b] > 0) begin
          $display("FIGURE staging_miss_cycles_b%0d %0.2f", b, real'(miss_span[b]) / (STREAM_LAST - STREAM_FIRST));
          $display("FIGURE staging_write_bytes_per_cycle_b%0d %0.2f", b, write_rate[b]);
        end
      end
      for (int b = 1; b <= 4; b++) begin
        if (read_held[b]) begin
          $display("FIGURE staging_read_bytes_per_cycle_b%0d %0.2f", b, read_rate[b]);
        end
      end

      step("staging rates");
      if (unmeasured != "") begin
        cbc_report::fail("case", $sformatf("no miss or W span measured for%s", unmeasured));
      end
      for (int b = 1; b <= 4; b++) begin
        int unsigned limit = (b > POP_INSTALL_CYCLES) ? b : POP_INSTALL_CYCLES;
        if (miss_span[b] > limit * (STREAM_LAST - STREAM_FIRST)) begin
          cbc_report::fail("install rate", $sformatf("staging_miss_cycles_b%0d %0.2f over misses %0d to %0d on %s, at most %0d allowed",
                                                     b, real'(miss_span[b]) / (STREAM_LAST - STREAM_FIRST), STREAM_FIRST,
                                                     STREAM_LAST, miss_case[b], limit));
        end
        if (b > 1 && write_rate[b] < 32.0) begin
          cbc_report::fail("payload rate", $sformatf("staging_write_bytes_per_cycle_b%0d %0.2f of NoC W beats over misses %0d to %0d on %s, 32 needed",
                                                     b, write_rate[b], STREAM_FIRST, STREAM_LAST, write_case[b]));
        end
      end
      for (int b = 1; b <= 4; b++) begin
        if (read_rate[b] < 32.0) begin
          cbc_report::fail("payload rate", $sformatf("staging_read_bytes_per_cycle_b%0d %0.2f out of stream_out on %s, 32 needed",
                                                     b, read_rate[b], read_case[b]));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // test=order: requests that meet, and payload ordering
    // -------------------------------------------------------------------------
    task automatic test_order();
      int unsigned lengths[SLICES][2][2] = '{'{'{512, 40}, '{65, 1}}, '{'{40, 300}, '{3, 70}},
                                            '{'{1, 257}, '{33, 1}}, '{'{129, 2}, '{1, 64}}};
      op_t         ops[4][2] = '{'{OP_WRITE, OP_WRITE}, '{OP_WRITE, OP_FILL}, '{OP_FILL, OP_WRITE}, '{OP_FILL, OP_FILL}};
      logic [42:0] pairs[$];
      int unsigned same_cycle = 0;
      logic [42:0] x;
      logic [42:0] y;
      watchdog_cycles = 60000;
      start_up();

      step("DR-4: READ miss, WRITE, FILL of older data, READ");
      for (int s = 0; s < SLICES; s++) begin
        x = blk(s, 20 + s, 64'h1000 + s);
        send(s % 2, OP_READ, x);
        send(s % 2, OP_WRITE, x, 100);
        send(s % 2, OP_FILL, x, 37);
        send(s % 2, OP_READ, x);
      end
      wait_done();
      for (int s = 0; s < SLICES; s++) begin
        expect_last(blk(s, 20 + s, 64'h1000 + s), ST_HIT, "READ after the FILL hit");
      end
      x = blk(1, 99, 64'h1100);
      send(0, OP_READ, x);
      send(1, OP_WRITE, x, 70, 2);
      send(0, OP_FILL, x, 9, 4);
      send(1, OP_READ, x, 1, 6);
      wait_quiet();
      check_all_slices();

      step("DR-1: WRITE and FILL pairs from both ports to one slice in one cycle");
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 2; i++) begin
          x = blk(s, 60 + i, 64'h2000 + 16 * s + i);
          y = blk(s, (i == 1) ? 60 + i : 80 + i, 64'h2800 + 16 * s + i);
          send_pair(ops[(2 * s + i) % 4][0], x, lengths[s][i][0], ops[(2 * s + i) % 4][1], y, lengths[s][i][1]);
          pairs.push_back(x);
          pairs.push_back(y);
        end
      end
      wait_done();
      for (int i = 0; i < pairs.size(); i += 2) begin
        if (last_done.exists(pairs[i]) && last_done.exists(pairs[i + 1])
            && last_done[pairs[i]].cycle == last_done[pairs[i + 1]].cycle) begin
          same_cycle++;
        end
      end
      cbc_report::note($sformatf("%0d of %0d pairs were accepted in one cycle", same_cycle, pairs.size() / 2));
      if (same_cycle == 0) begin
        cbc_report::fail("case", "no WRITE/FILL pair was accepted by both ports in one cycle");
      end
      foreach (pairs[i]) begin
        send(i % 2, OP_READ, pairs[i]);
      end
      wait_quiet();
      check_all_slices();

      step("same slice and block from both ports in one cycle");
      x = pairs[2];
      send_pair(OP_INVALIDATE, x, 1, OP_READ, x, 1);
      send_pair(OP_WRITE, x, 50, OP_READ, x, 1);
      wait_done();
      expect_last(x, ST_HIT, "READ paired with the WRITE");
      u_sink.ready_percent = 30;
      u_noc.read_latency_min = 60;
      u_noc.read_latency_max = 90;
      send_pair(OP_READ, x, 1, OP_WRITE, x, 60);
      send_pair(OP_READ, pairs[5], 1, OP_WRITE, pairs[5], 2);
      wait_quiet();
      u_sink.ready_percent = 100;
      u_noc.read_latency_min = 0;
      u_noc.read_latency_max = 0;

      step("READ after WRITE of one block while write responses are slow");
      u_noc.latency_min = 80;
      u_noc.latency_max = 120;
      for (int s = 0; s < SLICES; s++) begin
        x = blk(s, 120 + s, 64'h3000 + s);
        send(s % 2, OP_WRITE, x, 200);
        send(s % 2, OP_READ, x);
        send(s % 2, OP_WRITE, x, 150);
        send((s + 1) % 2, OP_READ, x, 1, 3);
      end
      wait_quiet();
      u_noc.latency_min = 0;
      u_noc.latency_max = 0;

      step("WRITE after READ of one block while reads are slow");
      u_noc.read_latency_min = 100;
      u_noc.read_latency_max = 150;
      for (int s = 0; s < SLICES; s++) begin
        x = blk(s, 120 + s, 64'h3000 + s);
        send(s % 2, OP_READ, x);
        send(s % 2, OP_WRITE, x, 140);
        send(s % 2, OP_READ, x);
      end
      wait_quiet();
      u_noc.read_latency_min = 0;
      u_noc.read_latency_max = 0;
      check_all_slices();

      free_and_reuse();

      step("packets ahead of their requests");
      begin
        int unsigned version = next_version++;
        longint unsigned start = core_cycle;
        x = blk(3, 140, 64'h5000);
        u_source.push(version, 39);
        while (!u_source.idle() && core_cycle - start < 200) begin
          @(posedge core_sample);
        end
        if (!u_source.idle()) begin
          cbc_report::fail("stream_in", "a 40-beat packet ahead of its request is not taken");
        end
        reg_expect(REG_STAGING, 40, 32'h3FF, "ingress beats held for a packet ahead of its request");
        early_versions.push_back(version);
        send(0, OP_WRITE, x, 40);
        wait_quiet();
        expect_last(x, ST_INSTALLED, "WRITE whose packet came first");
        reg_expect(REG_STAGING, 0, 32'h03FF_03FF, "staging after the install");

        version = next_version++;
        start = core_cycle;
        y = blk(2, 141, 64'h5001);
        u_source.push(version, 511);
        while (!u_source.idle() && core_cycle - start < 1200) begin
          @(posedge core_sample);
        end
        if (!u_source.idle()) begin
          cbc_report::fail("stream_in", "a whole 512-beat packet ahead of its request is not taken");
        end
        reg_expect(REG_STAGING, 512, 32'h3FF, "ingress beats held for a 512-beat packet");
        early_versions.push_back(version);
        send(1, OP_FILL, y, 512);
        wait_done();
        send_early(0, OP_WRITE, blk(1, 141, 64'h5002), 17);
        wait_done();
        send(0, OP_READ, x);
        send(1, OP_READ, y);
        send(0, OP_READ, blk(1, 141, 64'h5002));
      end
      wait_quiet();
      check_all_slices();
    endtask

    // A freed frame is reused only after the READ that overlaps it has ended
    task automatic free_and_reuse();
      logic [42:0] r = blk(2, 130, 64'h4000);
      logic [42:0] s1 = blk(2, 131, 64'h4001);
      logic [42:0] s2 = blk(2, 132, 64'h4002);
      int unsigned drain;
      step("FREE and reuse of one frame under a slow READ");
      wait_quiet();
      drain = model.slices[2].landed_count[3];
      for (int i = 0; i < drain; i++) begin
        send(i % 2, OP_WRITE, blk(2, 133 + i, 64'h4100 + i), 129);
      end
      wait_quiet();
      send(0, OP_WRITE, r, 150);
      wait_quiet();
      if (model.slices[2].landed_count[3] != 0) begin
        cbc_report::fail("case", "class 3 of slice 2 still holds frames before the reuse case");
      end
      u_noc.hold_reads = 1;
      u_sink.stall = 1;
      send(0, OP_READ, r);
      send(0, OP_INVALIDATE, r);
      cycles(100);
      send(1, OP_WRITE, s1, 140);
      cycles(400);
      u_noc.hold_reads = 0;
      u_sink.stall = 0;
      wait_quiet();
      send(1, OP_WRITE, s2, 135);
      wait_quiet();
      if (frame_of(s2) != frame_of(r)) begin
        cbc_report::fail("case", $sformatf("the freed frame %0d was not reused; the next class-3 install got frame %0d",
                                           frame_of(r), frame_of(s2)));
      end
      send(0, OP_READ, s1);
      send(1, OP_READ, s2);
      wait_quiet();

      // Slow NoC reads back the READ commands up into the slice, which must
      // still let the INSTALL of a WRITE in the stream leave
      step("READs of other sets do not hold an INSTALL back, on every slice");
      for (int s = 0; s < SLICES; s++) begin
        logic [42:0] reads[$];
        logic [42:0] w = blk(s, 255, 64'h6FFF);
        int unsigned read_of_unit[int];
        int unsigned ahead = 0;
        for (int i = 0; i < 120; i++) begin
          reads.push_back(blk(s, 130 + i, 64'h6000 + i));
          send(i % 2, OP_WRITE, reads[i], 1);
        end
        wait_quiet();
        foreach (reads[i]) begin
          read_of_unit[frame_of(reads[i])] = i;
        end
        u_noc.read_latency_min = 40;
        u_noc.read_latency_max = 40;
        read_watch = 1;
        read_watch_address.delete();
        read_watch_cycle.delete();
        install_watch = 1;
        install_watch_block = w;
        install_watch_cycle = 0;
        foreach (reads[i]) begin
          if (i == 40) begin
            send(i % 2, OP_WRITE, w, 1);
          end
          send(i % 2, OP_READ, reads[i]);
        end
        wait_quiet();
        read_watch = 0;
        install_watch = 0;
        u_noc.read_latency_min = 0;
        u_noc.read_latency_max = 0;
        foreach (read_watch_address[k]) begin
          int unsigned unit = read_watch_address[k][22:11];
          if (read_watch_cycle[k] < install_watch_cycle && region_of(read_watch_address[k]) == s
              && read_of_unit.exists(unit) && read_of_unit[unit] >= 40) begin
            ahead++;
          end
        end
        cbc_report::note($sformatf("slice %0d: INSTALL written at cycle %0d, %0d of the 80 later READs read ahead of it",
                                   s, install_watch_cycle, ahead));
        if (install_watch_cycle == 0 || ahead > LATER_READS_AHEAD) begin
          cbc_report::fail("order", $sformatf("slice %0d: %0d of the 80 READs accepted after the WRITE read ahead of its install, the limit is %0d",
                                              s, ahead, LATER_READS_AHEAD));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // test=inflight: in-flight entries, same-set forwarding and SRAM rewrites
    // -------------------------------------------------------------------------
    task automatic test_inflight();
      logic [42:0] blocks[$];
      logic [42:0] x;
      logic [42:0] a;
      logic [42:0] b;
      logic [42:0] c;
      logic [42:0] d;
      logic [42:0] e;
      logic [42:0] f;
      real         percent;
      int unsigned lookups;
      watchdog_cycles = 60000;
      start_up();

      step("DR-2: split-causing misses fill every in-flight entry while stream_in waits");
      u_source.valid_percent = 0;
      for (int i = 0; i < 32; i++) begin
        x = blk(3, 10 + i, 64'h300 + i);
        send(i % 2, (i % 3 == 0) ? OP_FILL : OP_WRITE, x, (i % 4 == 3) ? 65 : 1 + i % 5);
        blocks.push_back(x);
      end
      cycles(300);
      u_source.valid_percent = 100;
      wait_done();
      for (int i = 0; i < 24; i++) begin
        x = blk(3, 50 + i, 64'h340 + i);
        send(i % 2, OP_WRITE, x, 1);
        blocks.push_back(x);
      end
      wait_done();
      foreach (blocks[i]) begin
        expect_last(blocks[i], ST_INSTALLED, "split-causing miss");
        send(i % 2, OP_READ, blocks[i]);
      end
      wait_quiet();
      check_slice(3);

      step("case 2: READ right after an in-place shrink, behind split-causing installs");
      x = blk(2, 30, 64'h777);
      send(0, OP_WRITE, x, 140);
      wait_quiet();
      for (int i = 0; i < 6; i++) begin
        send(0, OP_WRITE, blk(2, 31 + i, 64'h780 + i), 1);
      end
      send(0, OP_WRITE, x, 20);
      send(0, OP_READ, x);
      wait_done();
      expect_last(x, ST_HIT, "READ after the shrink");
      x = blk(2, 40, 64'h790);
      send(1, OP_WRITE, x, 200);
      wait_quiet();
      u_port0.hold = 1;
      u_port1.hold = 1;
      for (int i = 0; i < 6; i++) begin
        send(0, OP_FILL, blk(2, 41 + i, 64'h7A0 + i), 2);
      end
      send(0, OP_WRITE, x, 70);
      send(1, OP_READ, x, 1, 5);
      @(posedge core_sample);
      u_port0.hold = 0;
      u_port1.hold = 0;
      wait_quiet();
      check_slice(2);

      step("DR-5: back-to-back reads of one set wait for nothing");
      a = blk(1, 77, 64'h50);
      b = blk(1, 77, 64'h51);
      c = blk(1, 77, 64'h52);
      d = blk(1, 77, 64'h53);
      e = blk(1, 77, 64'h54);
      f = blk(1, 77, 64'h55);
      send(0, OP_WRITE, a, 1);
      send(0, OP_WRITE, b, 2);
      send(0, OP_FILL, c, 1);
      send(0, OP_FILL, d, 1);
      wait_quiet();

      // A quarter of the burst hits, in pairs on one block, so that
      // stream_out keeps up and only the tag pipeline can hold a request
      // back
      take_snapshot();
      for (int i = 0; i < 32; i++) begin
        logic [42:0] hits[5] = '{a, a, b, c, d};
        if (i % 8 < 2) begin
          send(i % 2, OP_READ, hits[2 + (i / 8) % 3]);
        end else begin
          send(i % 2, (i % 4 == 3) ? OP_INVALIDATE : OP_READ, blk(1, 77, 64'h60 + i));
        end
      end
      wait_quiet();
      lookup_rate(1, percent, lookups);
      cbc_report::note($sformatf("same-set READ burst: %0d lookups at %0.2f percent", lookups, percent));
      if (lookups != 32 || percent < 99.99) begin
        cbc_report::fail("forwarding", $sformatf("32 same-set READ hits took %0d lookups at %0.2f percent, not 100",
                                                 lookups, percent));
      end

      step("DR-5: back-to-back READ, WRITE, aging and INVALIDATE in one set");
      send(0, OP_WRITE, e, 10);
      send(0, OP_READ, b);
      send(0, OP_READ, a);
      send(0, OP_READ, e);
      send(0, OP_WRITE, f, 12);
      send(0, OP_READ, c);
      send(0, OP_READ, d);
      send(0, OP_READ, f);
      send(0, OP_INVALIDATE, d);
      send(0, OP_READ, d);
      send(0, OP_FILL, d, 7);
      send(0, OP_READ, d);
      send(0, OP_WRITE, b, 70);
      send(0, OP_READ, b);
      wait_done();
      expect_last(a, ST_MISS, "READ of the aged-out way");
      expect_last(c, ST_MISS, "READ of the second victim");
      expect_last(b, ST_HIT, "READ after the rewrite");
      expect_last(d, ST_HIT, "READ after the FILL");
      for (int i = 0; i < 12; i++) begin
        logic [42:0] pick = (i % 3 == 0) ? b : (i % 3 == 1) ? e : f;
        send(i % 2, (i % 4 == 3) ? OP_INVALIDATE : OP_READ, pick);
        if (i % 4 == 3) begin
          send(i % 2, OP_WRITE, pick, 1 + i);
        end
      end
      wait_quiet();
      check_slice(1);

      step("DR-12: invalidate and re-install in one set");
      a = blk(0, 9, 64'h60);
      b = blk(0, 9, 64'h61);
      c = blk(0, 9, 64'h62);
      d = blk(0, 9, 64'h63);
      send(0, OP_WRITE, a, 1);
      send(0, OP_WRITE, b, 70);
      send(0, OP_WRITE, c, 3);
      send(0, OP_WRITE, d, 130);
      wait_quiet();
      send(1, OP_INVALIDATE, b);
      send(1, OP_WRITE, blk(0, 9, 64'h64), 5);
      send(1, OP_READ, blk(0, 9, 64'h64));
      send(1, OP_READ, b);
      send(1, OP_READ, a);
      send(1, OP_READ, c);
      send(1, OP_READ, d);
      send(0, OP_INVALIDATE, a, 1, 20);
      send(0, OP_INVALIDATE, c);
      send(0, OP_FILL, blk(0, 9, 64'h65), 2);
      send(0, OP_FILL, blk(0, 9, 64'h66), 66);
      for (int t = 0; t < 7; t++) begin
        send(t % 2, OP_READ, blk(0, 9, 64'h60 + t), 1, 4);
      end
      wait_quiet();
      expect_last(b, ST_MISS, "READ of the invalidated way");
      check_all_slices();

      // An aging install rewrites the other three ways from the words its
      // entry keeps. Sixteen held installs reach every entry, and the tag of
      // way 2 has bit 24 set in every other set.
      step("aging installs held in every in-flight entry keep the other ways");
      blocks.delete();
      for (int i = 0; i < 16; i++) begin
        for (int w = 0; w < WAYS; w++) begin
          x = blk(1, 60 + i, 64'h1000 + 4 * i + w + ((w == 2 && i % 2 == 0) ? 64'h100_0000 : 64'h0));
          send(i % 2, OP_FILL, x, 1 + w);
          if (w > 0) begin
            blocks.push_back(x);
          end
        end
      end
      wait_quiet();
      u_source.valid_percent = 0;
      for (int i = 0; i < 16; i++) begin
        x = blk(1, 60 + i, 64'h2000 + i);
        send(i % 2, OP_WRITE, x, 2);
        blocks.push_back(x);
      end
      cycles(300);
      u_source.valid_percent = 100;
      wait_done();
      foreach (blocks[i]) begin
        send(i % 2, OP_READ, blocks[i]);
        throttle(6);
      end
      wait_quiet();
      foreach (blocks[i]) begin
        expect_last(blocks[i], ST_HIT, "READ of a way rewritten by an aging install");
      end
      check_slice(1);

      // The WRITE and FILL misses outnumber the entries, and a READ miss of
      // another set follows each one, so every entry holds a decided request
      // while later requests pass through the pipeline.
      step("every in-flight entry of every slice held while stream_in waits");
      blocks.delete();
      for (int s = 0; s < SLICES; s++) begin
        u_source.valid_percent = 0;
        for (int i = 0; i < 32; i++) begin
          x = blk(s, 150 + i, 64'h900 + i);
          send(i % 2, (i % 3 == 1) ? OP_FILL : OP_WRITE, x, 1 + 40 * (i % 4));
          send(i % 2, OP_READ, blk(s, 190 + i, 64'h940 + i), 1 + 15 * i);
          blocks.push_back(x);
        end
        cycles(300);
        u_source.valid_percent = 100;
        wait_done();
      end
      foreach (blocks[i]) begin
        expect_last(blocks[i], ST_INSTALLED, "miss held in an in-flight entry");
        send(i % 2, OP_READ, blocks[i]);
      end
      wait_quiet();
      check_all_slices();

      step("responses held back, frames that start on odd units");
      begin
        logic [42:0] odd[SLICES][$];

        // A two-unit block rewritten with one beat frees its second unit,
        // and one-unit FILLs then take every one-unit frame
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < 8; i++) begin
            send((s + i) % 2, OP_WRITE, blk(s, 100 + i, 64'hA00 + i), 65);
          end
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < 8; i++) begin
            send((s + i) % 2, OP_WRITE, blk(s, 100 + i, 64'hA00 + i), 1);
          end
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          int unsigned count = model.slices[s].landed_count[1];
          for (int k = 0; k < count && k < 120; k++) begin
            send(k % 2, OP_FILL, blk(s, 110 + k % 30, 64'hB00 + k), 1);
          end
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          for (int k = 0; k < 120; k++) begin
            x = blk(s, 110 + k % 30, 64'hB00 + k);
            if (last_done.exists(x) && last_done[x].response[19:17] == ST_INSTALLED && frame_of(x) % 2 == 1) begin
              odd[s].push_back(x);
            end
          end
          if (odd[s].size() < 8) begin
            cbc_report::fail("case", $sformatf("slice %0d holds %0d blocks at odd units, the case needs 8", s,
                                               odd[s].size()));
            return;
          end
        end

        // Split-causing one-beat FILLs keep the oldest response of a slice
        // waiting while the READ hits behind them are answered into the
        // response order store. The run of READ hits ahead of the FILLs
        // grows by one each round, so the FILLs start at every place of the
        // store in turn.
        u_port0.ready_percent = 40;
        u_port1.ready_percent = 40;
        for (int s = 0; s < SLICES; s++) begin
          for (int round = 0; round < 16; round++) begin
            int unsigned port = round % 2;
            for (int j = 0; j < round; j++) begin
              send(port, OP_READ, odd[s][(round + j) % odd[s].size()]);
            end
            for (int j = 0; j < 4; j++) begin
              send(port, OP_FILL, blk(s, 224 + (4 * round + j) % 32, 64'hC00 + 4 * round + j), 1);
            end
            for (int j = 0; j < 10; j++) begin
              send(port, OP_READ, odd[s][(3 * round + j) % odd[s].size()]);
            end
            throttle(8);
          end
        end
        wait_done();
        u_port0.ready_percent = 100;
        u_port1.ready_percent = 100;
        wait_quiet();
        check_all_slices();
      end
      referenced_forward();
    endtask

    // -------------------------------------------------------------------------
    // Referenced bit forwarded to a later miss of the set
    // -------------------------------------------------------------------------
    // A READ hit on way 2 sets its referenced bit while a FILL miss of the
    // same set, sent zero to three cycles later, chooses its victim. Ways 0
    // and 1 are referenced and ways 2 and 3 are not, so the miss must take
    // way 3.
    task automatic referenced_forward();
      int unsigned sets[SLICES];

      step("referenced bit of a READ hit forwarded to a FILL miss of its set");
      for (int gap = 0; gap < 4; gap++) begin
        for (int s = 0; s < SLICES; s++) begin
          sets[s] = SETS;
          for (int set = SETS - 1; set >= 0 && sets[s] == SETS; set--) begin
            bit used = 0;
            for (int way = 0; way < WAYS; way++) begin
              used |= model.slices[s].ways[set][way].valid;
            end
            if (!used) begin
              sets[s] = set;
            end
          end
          if (sets[s] == SETS) begin
            cbc_report::fail("case", $sformatf("slice %0d has no empty set left", s));
            return;
          end
          for (int way = 0; way < WAYS; way++) begin
            send(s % 2, OP_FILL, blk(s, sets[s], 64'h6000 + way), 1);
          end
        end
        wait_quiet();

        // Aging clears every referenced bit and installs in way 0
        for (int s = 0; s < SLICES; s++) begin
          send(s % 2, OP_FILL, blk(s, sets[s], 64'h6004), 1);
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          send(s % 2, OP_READ, blk(s, sets[s], 64'h6001));
        end
        wait_quiet();

        for (int s = 0; s < SLICES; s++) begin
          send(0, OP_READ, blk(s, sets[s], 64'h6002), 1, 8);
          send(0, OP_FILL, blk(s, sets[s], 64'h6005), 1, gap);
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          send(s % 2, OP_READ, blk(s, sets[s], 64'h6002));
          send(s % 2, OP_READ, blk(s, sets[s], 64'h6003));
        end
        wait_quiet();
        for (int s = 0; s < SLICES; s++) begin
          expect_last(blk(s, sets[s], 64'h6002), ST_HIT, $sformatf("way 2 after a FILL miss %0d cycles behind", gap));
          expect_last(blk(s, sets[s], 64'h6003), ST_MISS, $sformatf("way 3 after a FILL miss %0d cycles behind", gap));
        end
      end
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // Two-unit class past 1,024 frames
    // -------------------------------------------------------------------------
    // Only a list of more than 1,024 frames reaches bit 10 of the two-unit
    // class count, and slice 0 has just 1,024 ways. Two ways therefore start
    // with four units and shrink to two, so that the frees leave 1,026 frames
    // on the list. Both split rules give every install here a frame.
    task automatic two_unit_class();
      int unsigned s = 0;
      int unsigned listed;
      logic [42:0] blocks[$];

      step("two-unit class past 1,024 frames: every way of slice 0 holds a two-unit block");
      stat_reads_start(1 << s);
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          logic [42:0] x = blk(s, set, 64'h5000 + way);
          send((set + way) % 2, OP_WRITE, x, (set == 0 && way < 2) ? 193 : 65);
          blocks.push_back(x);
          throttle(6);
        end
      end
      wait_quiet();
      send(0, OP_WRITE, blocks[0], 65);
      send(1, OP_WRITE, blocks[1], 65);
      wait_quiet();
      expect_last(blocks[0], ST_UPDATED, "four-unit block rewritten with two units");
      expect_last(blocks[1], ST_UPDATED, "four-unit block rewritten with two units");
      check_slice(s);

      step("two-unit class past 1,024 frames: every block invalidated");
      foreach (blocks[i]) begin
        send(i % 2, OP_INVALIDATE, blocks[i]);
        throttle(6);
      end
      wait_quiet();
      check_slice(s);
      listed = model.slices[s].landed_count[2];
      if (listed < 1026 || listed > 1030) begin
        cbc_report::fail("case", $sformatf("slice %0d lists %0d two-unit frames, the case needs 1,026 to 1,030",
                                           s, listed));
      end

      // Each install must pop the two-unit list. The model fails a split
      // while that list holds frames.
      step("two-unit class past 1,024 frames: installs pop the long list");
      blocks.delete();
      for (int i = 0; i < 12; i++) begin
        blocks.push_back(blk(s, i, 64'h5100));
        send(i % 2, OP_WRITE, blocks[i], 65);
      end
      wait_quiet();
      check_slice(s);
      if (model.slices[s].landed_count[2] != listed - 12) begin
        cbc_report::fail("case", $sformatf("slice %0d lists %0d two-unit frames after 12 installs, expected %0d",
                                           s, model.slices[s].landed_count[2], listed - 12));
      end

      step("two-unit class past 1,024 frames: slice 0 emptied and rebuilt");
      foreach (blocks[i]) begin
        send(i % 2, OP_INVALIDATE, blocks[i]);
      end
      wait_quiet();
      reg_write(slice_reg(REG_REBUILD, s), 1);
      model.slices[s].rebuild();
      reg_expect(slice_reg(REG_REBUILD, s), 1, '1, "rebuild after the two-unit class case");
      wait_quiet();
      check_slice(s);
    endtask

    // -------------------------------------------------------------------------
    // test=frames: frees, splits, exhaustion, fallback reuse and rebuild
    // -------------------------------------------------------------------------
    task automatic test_frames();
      logic [42:0] x;
      logic [42:0] v;
      logic [42:0] n;
      logic [42:0] g;
      logic [42:0] m;
      logic [42:0] l;
      logic [42:0] groups[$];
      logic [42:0] fills[$];
      logic [31:0] status;
      int unsigned lengths[$] = '{1, 65, 129};
      watchdog_cycles = 160000;
      start_up();
      two_unit_class();

      step("DR-3: repeated shrink, grow and invalidate");
      for (int round = 0; round < 5; round++) begin
        int unsigned port = round % 2;
        x = blk(1, 40 + round, 64'h900 + round);
        send(port, OP_WRITE, x, (round == 0) ? 449 : 129 + round);
        send(port, OP_WRITE, x, 1);
        send(port, OP_WRITE, x, 65);
        send(port, OP_WRITE, x, 1 + round);
        send(port, OP_WRITE, x, 200);
        send(port, OP_READ, x);
        send(port, OP_WRITE, x, 130);
        send(port, OP_READ, x);
        if (round != 4) begin
          send(port, OP_INVALIDATE, x);
        end
        wait_quiet();
        check_slice(1);
      end

      step("DR-12: link words rewritten by frees and pops");
      for (int round = 0; round < 2; round++) begin
        groups.delete();
        for (int i = 0; i < 9; i++) begin
          x = blk(2, 20 + i, 64'hA0 + 16 * round + i);
          send(i % 2, OP_WRITE, x, lengths[i % 3]);
          groups.push_back(x);
        end
        wait_quiet();
        if (round == 0) begin
          foreach (groups[i]) begin
            send(i % 2, OP_INVALIDATE, groups[i]);
          end
          wait_quiet();
          check_slice(2);
        end
      end
      foreach (groups[i]) begin
        send(i % 2, OP_READ, groups[i]);
      end
      for (int i = 0; i < 4; i++) begin
        x = blk(2, 40 + i, 64'hC0 + i);
        send(i % 2, OP_WRITE, x, (i < 2) ? 385 : (i == 2) ? 321 : 257);
        groups.push_back(x);
      end
      wait_quiet();
      for (int i = 9; i < groups.size(); i++) begin
        send(i % 2, OP_READ, groups[i]);
      end
      wait_quiet();
      check_slice(2);

      step("case 4: rebuild refused while a free is unacknowledged");
      x = blk(3, 3, 64'h33);
      send(0, OP_WRITE, x, 64);
      wait_quiet();
      reg_write(slice_reg(REG_REBUILD, 3), 1);
      reg_expect(slice_reg(REG_REBUILD, 3), 2, '1, "rebuild of a slice that holds a block");
      u_noc.hold_reads = 1;
      u_sink.stall = 1;
      send(0, OP_READ, x);
      send(0, OP_INVALIDATE, x);
      while (!(outstanding[0].size() == 0 && model.outstanding() == 0 && u_port0.idle())) begin
        @(posedge core_sample);
      end
      cycles(20);
      reg_read(slice_reg(REG_SLICE_STATUS, 3), status);
      if (!status[17] || status[18]) begin
        cbc_report::fail("status", $sformatf("slice 3 with its last block invalidated under a held READ: SLICE_STATUS 0x%08h, expected empty and not idle",
                                             status));
      end
      reg_write(slice_reg(REG_REBUILD, 3), 1);
      reg_expect(slice_reg(REG_REBUILD, 3), 2, '1, "rebuild while the INVALIDATE's free is unacknowledged");
      u_noc.hold_reads = 0;
      u_sink.stall = 0;
      wait_quiet();
      reg_write(slice_reg(REG_REBUILD, 3), 1);
      model.slices[3].rebuild();
      reg_read(slice_reg(REG_SLICE_STATUS, 3), status);
      if (!status[16]) begin
        cbc_report::fail("status", $sformatf("slice 3 not busy right after an accepted rebuild, SLICE_STATUS 0x%08h", status));
      end
      send(1, OP_READ, x);
      send(1, OP_FILL, x, 2);
      reg_expect(slice_reg(REG_REBUILD, 3), 1, '1, "rebuild of an empty idle slice");
      wait_quiet();
      check_slice(3);

      step("DR-6: slices 1 to 3 emptied and rebuilt");
      for (int s = 1; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int way = 0; way < WAYS; way++) begin
            if (model.slices[s].ways[set][way].valid) begin
              send(way % 2, OP_INVALIDATE, blk(s, set, model.slices[s].ways[set][way].tag));
            end
          end
        end
      end
      wait_quiet();
      for (int s = 1; s < SLICES; s++) begin
        reg_write(slice_reg(REG_REBUILD, s), 1);
        model.slices[s].rebuild();
        reg_expect(slice_reg(REG_REBUILD, s), 1, '1, "rebuild of an emptied slice");
      end

      // Slice 1 is rebuilt afterwards, so that the pattern below finds it as
      // the others
      step("install rate: splits, a stocked class and clean victims");
      begin
        logic [42:0] installs[$];
        logic [42:0] stock[$];
        for (int i = 0; i < 64; i++) begin
          installs.push_back(blk(1, i, 64'hE00 + i));
        end
        install_window("one-unit FILLs that split a frame", installs, SPLIT_INSTALL_CYCLES);
        foreach (installs[i]) begin
          send(i % 2, OP_INVALIDATE, installs[i]);
        end
        wait_quiet();
        for (int i = 0; i < 48; i++) begin
          stock.push_back(blk(1, 64 + i, 64'hE40 + i));
        end
        install_window("one-unit FILLs from a stocked class", stock, POP_INSTALL_CYCLES);

        // Each miss sends its victim's FREE and then its INSTALL
        installs.delete();
        for (int i = 0; i < 14; i++) begin
          for (int way = 0; way < WAYS; way++) begin
            send(way % 2, OP_FILL, blk(1, 112 + i, 64'hE80 + way), 1);
          end
          installs.push_back(blk(1, 112 + i, 64'hE90));
        end
        foreach (stock[i]) begin
          send(i % 2, OP_INVALIDATE, stock[i]);
        end
        wait_quiet();
        install_window("one-unit FILLs that free a clean victim", installs, VICTIM_INSTALL_CYCLES);
        for (int set = 0; set < SETS; set++) begin
          for (int way = 0; way < WAYS; way++) begin
            if (model.slices[1].ways[set][way].valid) begin
              send(way % 2, OP_INVALIDATE, blk(1, set, model.slices[1].ways[set][way].tag));
            end
          end
        end
        wait_quiet();
      end

      step("rebuild: no request issues for 258 cycles after the slice takes REBUILD_s");
      rebuild_hold(1, 64'hF00);
      wait_quiet();
      check_slice(1);

      // Every slice gets the same pattern, so that each splits classes 8,
      // 7 and 6 in turn
      step("DR-6: one-unit installs fragment every large class");
      for (int s = 0; s < SLICES; s++) begin
        send(s % 2, OP_WRITE, blk(s, 0, 64'hA00), 449);
      end
      v = blk(0, 0, 64'hA00);
      wait_quiet();
      stat_reads_start();
      for (int set = 0; set < SETS; set++) begin
        for (int way = (set == 0) ? 1 : 0; way < WAYS; way++) begin
          for (int s = 0; s < SLICES; s++) begin
            x = blk(s, set, 64'hB000 + 4 * set + way);
            send((set + way + s) % 2, OP_FILL, x, 1);
            if (s == 0) begin
              fills.push_back(x);
            end
          end
          throttle(6);
        end
      end
      wait_quiet();
      check_all_slices();
      for (int s = 0; s < SLICES; s++) begin
        if (model.slices[s].largest_landed() != 6) begin
          cbc_report::fail("case", $sformatf("largest free class of slice %0d is %0d, the case needs 6", s,
                                             model.slices[s].largest_landed()));
        end
      end

      step("SR-1: a growing rewrite without a frame leaves the large way of its set alone");
      for (int s = 1; s < SLICES; s++) begin
        send(s % 2, OP_WRITE, blk(s, 0, 64'hB001), 449);
        send(s % 2, OP_READ, blk(s, 0, 64'hA00));
        send((s + 1) % 2, OP_READ, blk(s, 0, 64'hB001), 1, 4);
      end
      wait_quiet();
      for (int s = 1; s < SLICES; s++) begin
        expect_last(blk(s, 0, 64'hB001), ST_MISS, "READ after the refused rewrite");
        expect_last(blk(s, 0, 64'hA00), ST_HIT, "READ of the 8-unit block in the same set");
        if (model.slices[s].stat[EV_ALLOC_FAIL] != 1) begin
          cbc_report::fail("case", $sformatf("the growing rewrite in slice %0d did not end with ALLOC_FAIL", s));
        end
      end
      check_all_slices();

      // The rewrite left way 1 invalid, which would be the victim of a miss
      // that finds a frame; this one finds none, so it takes way 0's frame.
      step("DR-6: a miss with no frame reuses the large way although another way is invalid");
      for (int s = 1; s < SLICES; s++) begin
        send(s % 2, OP_WRITE, blk(s, 0, 64'hA02), 400);
        send(s % 2, OP_READ, blk(s, 0, 64'hA02));
      end
      wait_quiet();
      ring_service();
      for (int s = 1; s < SLICES; s++) begin
        expect_last(blk(s, 0, 64'hA02), ST_HIT, "READ of the install by reuse in place");
        if (frame_of(blk(s, 0, 64'hA02)) != frame_of(blk(s, 0, 64'hA00))) begin
          cbc_report::fail("case", $sformatf("slice %0d: the 7-unit install got frame %0d, not the large way's frame %0d",
                                             s, frame_of(blk(s, 0, 64'hA02)), frame_of(blk(s, 0, 64'hA00))));
        end
        send(s % 2, OP_READ, blk(s, 0, 64'hA00));
      end
      wait_quiet();
      ring_service();
      check_all_slices();

      step("DR-6: a miss with no large frame reuses its victim's frame in place");
      n = blk(0, 0, 64'hA01);
      send(1, OP_WRITE, n, 385);
      wait_quiet();
      expect_last(n, ST_INSTALLED, "install by reuse in place");
      if (model.slices[0].fallbacks != 1 || frame_of(n) != frame_of(v)) begin
        cbc_report::fail("case", $sformatf("the 7-unit install got frame %0d, not the victim's frame %0d",
                                           frame_of(n), frame_of(v)));
      end
      send(0, OP_READ, n);
      send(0, OP_READ, v);
      wait_quiet();
      ring_service();
      check_slice(0);

      step("case 1: a growing rewrite without a frame");
      g = fills[20];
      send(0, OP_WRITE, g, 385);
      send(0, OP_READ, g);
      wait_quiet();
      expect_last(g, ST_MISS, "READ after the refused rewrite");
      check_slice(0);
      if (model.slices[0].stat[EV_ALLOC_FAIL] != 1) begin
        cbc_report::fail("case", "the growing rewrite did not end with ALLOC_FAIL");
      end

      step("DR-6: allocation failure when no way can be reused");
      m = blk(0, 6, 64'hC00);
      send(1, OP_WRITE, m, 385);
      send(1, OP_READ, m);
      send(1, OP_READ, fills[21]);
      wait_quiet();
      if (model.slices[0].stat[EV_ALLOC_FAIL] != 2) begin
        cbc_report::fail("case", "the 7-unit WRITE into a set of one-unit frames did not end with ALLOC_FAIL");
      end
      check_slice(0);

      step("DR-6: every unit free, no 8-unit frame");
      foreach (fills[i]) begin
        send(i % 2, OP_INVALIDATE, fills[i]);
        throttle(6);
      end
      send(0, OP_INVALIDATE, n);
      wait_quiet();
      check_slice(0);
      l = blk(0, 7, 64'hD00);
      send(0, OP_WRITE, l, 449);
      wait_quiet();
      expect_last(l, ST_ALLOC_FAIL, "8-unit WRITE with all units free but fragmented");
      check_slice(0);

      step("DR-6: rebuild restores the 8-unit class");
      reg_write(slice_reg(REG_REBUILD, 0), 1);
      model.slices[0].rebuild();
      reg_expect(slice_reg(REG_REBUILD, 0), 1, '1, "rebuild of the fragmented empty slice");
      send(0, OP_WRITE, l, 449);
      send(1, OP_READ, l, 1, 2);
      wait_quiet();
      expect_last(l, ST_HIT, "READ after the rebuild");
      reg_write(slice_reg(REG_REBUILD, 0), 1);
      reg_expect(slice_reg(REG_REBUILD, 0), 2, '1, "rebuild of a slice that holds a block");
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=ring: evictions, the full ring and its descriptors
    // -------------------------------------------------------------------------
    task automatic test_ring();
      logic [42:0] a = blk(2, 40, 64'h1);
      logic [42:0] b = blk(2, 40, 64'h2);
      logic [42:0] c = blk(2, 40, 64'h3);
      logic [42:0] d = blk(2, 40, 64'h4);
      logic [42:0] other = blk(2, 41, 64'h99);
      logic [31:0] status;
      bit          answered;
      watchdog_cycles = 60000;
      start_up();
      ring_auto = 0;
      set_ring(18'h2D2D2, 27'h5B5B5B5, 1);

      step("dirty victims fill a two-slot ring");
      send(0, OP_WRITE, a, 1);
      send(0, OP_WRITE, b, 70);
      send(0, OP_WRITE, c, 200);
      send(0, OP_WRITE, d, 130);
      send(1, OP_WRITE, other, 3);
      wait_quiet();
      send(0, OP_WRITE, blk(2, 40, 64'h5), 10);
      send(0, OP_WRITE, blk(2, 40, 64'h6), 20);
      wait_quiet();
      reg_expect(REG_RING_HEAD, 2, 32'hFFFF, "RING_HEAD after two evictions");
      reg_expect(stat_reg(2, EV_EVICTION), 2, '1, "EVICTIONS of slice 2");

      step("case 3: an eviction waits on the full ring and a READ of its block waits too");
      send(0, OP_WRITE, blk(2, 40, 64'h7), 30);
      send(0, OP_READ, other);
      send(0, OP_READ, c);
      send(1, OP_READ, blk(3, 41, 64'h98), 1, 20);
      cycles(400);
      answered = last_done.exists(c) && last_done[c].op == OP_READ;
      if (answered) begin
        cbc_report::fail("ring", "READ of the block whose eviction waits on the full ring was answered");
      end
      expect_last(other, ST_HIT, "READ of another set while the ring is full");
      reg_expect(REG_RING_HEAD, 2, 32'hFFFF, "RING_HEAD while full");
      reg_read(slice_reg(REG_SLICE_STATUS, 2), status);
      if (status[18]) begin
        cbc_report::fail("status", "slice 2 reads idle while its eviction waits on the ring");
      end
      ring_service();
      wait_done();
      expect_last(c, ST_MISS, "READ of the evicted block once the ring has room");
      ring_service();
      wait_quiet();
      reg_expect(REG_RING_HEAD, 3, 32'hFFFF, "RING_HEAD after the third eviction");

      step("the ring wraps with eight slots, evictions from every slice");
      set_ring(18'h1E1E1, 27'h2C3C3C3, 3);
      set_qos(12'h5C9);
      ring_auto = 1;
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 7; i++) begin
          send(s % 2, (i == 5 && s == 1) ? OP_FILL : OP_WRITE, blk(s, 50, 64'h10 + i), 1 + 19 * i);
        end
        send((s + 1) % 2, OP_READ, blk(s, 50, 64'h10));
      end
      wait_quiet();
      ring_service();

      step("clean victims are not copied, FILL can evict a dirty victim");
      for (int i = 0; i < 4; i++) begin
        send(0, OP_FILL, blk(1, 60, 64'h20 + i), 2 + i);
        send(1, OP_WRITE, blk(1, 61, 64'h30 + i), 2 + i);
      end
      wait_quiet();
      send(0, OP_WRITE, blk(1, 60, 64'h24), 5);
      send(1, OP_FILL, blk(1, 61, 64'h34), 5);
      wait_quiet();
      ring_service();

      step("NoC error responses are counted");
      u_noc.write_errors = 1;
      u_noc.read_errors = 1;
      send(0, OP_WRITE, blk(3, 70, 64'h40), 10);
      wait_quiet();
      send(1, OP_READ, blk(3, 70, 64'h40));
      send(1, OP_INVALIDATE, blk(3, 70, 64'h40));
      wait_quiet();
      reg_expect(REG_NOC_ERRORS, 2, '1, "NOC_ERRORS after one write and one read error");

      ring_service();
      wait_quiet();
      ring_service();

      // The slot counter keeps counting past the ring size, so bit 7 of the
      // slot mask is used only after 128 evictions
      step("more than 128 evictions since reset");
      for (int i = 0; i < 36; i++) begin
        for (int s = 0; s < SLICES; s++) begin
          send((s + i) % 2, OP_WRITE, blk(s, 80, 64'h7000 + i), 1 + i % 3);
        end
        throttle(6);
      end
      wait_quiet();
      ring_service();
      reg_read(REG_RING_HEAD, status);
      if (status[15:0] < 128) begin
        cbc_report::fail("case", $sformatf("RING_HEAD reads %0d, the case needs more than 128 evictions", status[15:0]));
      end

      // Dirty 8-unit victims evicted by 8-unit WRITEs. Slow write responses
      // fill the design's queue of outstanding bursts, so that an install
      // burst and an eviction burst are both waiting whenever it has room.
      step("install and eviction bursts alternate");
      begin
        int unsigned judged = u_noc.unit_pairs_judged;
        for (int i = 0; i < 4; i++) begin
          send(i % 2, OP_WRITE, blk(2, 90, 64'h7100 + i), 512);
        end
        wait_quiet();
        u_noc.latency_min = BURST_ORDER_RESPONSE_CYCLES;
        u_noc.latency_max = BURST_ORDER_RESPONSE_CYCLES;
        for (int i = 0; i < 2; i++) begin
          send(i % 2, OP_WRITE, blk(2, 90, 64'h7200 + i), 512);
        end
        wait_quiet();
        u_noc.latency_min = 0;
        u_noc.latency_max = 0;
        ring_service();
        cbc_report::note($sformatf("%0d pairs of eviction units judged, at most %0d install bursts between two",
                                   u_noc.unit_pairs_judged - judged, u_noc.most_installs_between));
        if (u_noc.unit_pairs_judged - judged < 10) begin
          cbc_report::fail("case", $sformatf("only %0d pairs of eviction units were judged", u_noc.unit_pairs_judged - judged));
        end
      end

      model.final_ring_check();
      if (ring_slots_read < 10) begin
        cbc_report::fail("case", $sformatf("only %0d ring slots were read", ring_slots_read));
      end
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=ecc: SEC-DED correction and detection by error injection
    // -------------------------------------------------------------------------
    task automatic arm_injection(int unsigned s, logic [63:0] mask);
      reg_write(slice_reg(REG_INJECT_LO, s), mask[31:0]);
      reg_write(slice_reg(REG_INJECT_HI, s), mask[63:32]);
      reg_expect(slice_reg(REG_INJECT_LO, s), mask[31:0], '1, "INJECT_LO");
      reg_expect(slice_reg(REG_INJECT_HI, s), mask[63:32], '1, "INJECT_HI");
      reg_write(slice_reg(REG_INJECT_GO, s), 1);
      model.slices[s].arm(mask);
      reg_expect(slice_reg(REG_SLICE_STATUS, s), 32'h0020_0000, 32'h0020_0000, "injection armed");
    endtask

    task automatic test_ecc();
      logic [42:0] a = blk(1, 100, 64'h71);
      logic [42:0] b = blk(1, 100, 64'h72);
      logic [42:0] c = blk(1, 100, 64'h73);
      logic [42:0] d = blk(1, 100, 64'h74);
      logic [42:0] e = blk(1, 100, 64'h75);
      logic [42:0] x = blk(1, 100, 64'h76);
      logic [42:0] y = blk(1, 100, 64'h77);
      logic [42:0] p = blk(3, 7, 64'h78);
      watchdog_cycles = 40000;
      start_up();

      step("set with one way aged");
      send(0, OP_WRITE, a, 1);
      send(0, OP_WRITE, b, 2);
      send(0, OP_FILL, c, 3);
      send(0, OP_WRITE, d, 66);
      wait_quiet();
      send(0, OP_WRITE, e, 4);
      wait_quiet();
      check_slice(1);

      step("single-bit error in a data bit is corrected and scrubbed");
      arm_injection(1, 64'h0000_0000_0000_0020);
      send(0, OP_READ, b);
      wait_quiet();
      check_slice(1);
      send(1, OP_READ, c);
      wait_quiet();
      check_slice(1);
      send(1, OP_READ, b);
      send(1, OP_READ, e);
      wait_quiet();
      check_slice(1);

      step("single-bit errors in the overall parity and in check bit 0");
      arm_injection(1, 64'h8000_0000_0000_0000);
      send(0, OP_READ, d);
      wait_quiet();
      send(0, OP_READ, e);
      wait_quiet();
      check_slice(1);
      arm_injection(1, 64'h0000_0000_0000_0001);
      send(0, OP_WRITE, e, 5);
      wait_quiet();
      send(0, OP_READ, b);
      wait_quiet();
      check_slice(1);

      step("double-bit error is detected and reported");
      arm_injection(1, 64'h0000_0100_0000_0008);
      send(0, OP_WRITE, b, 9);
      wait_quiet();
      check_slice(1);
      send(0, OP_READ, c);
      send(0, OP_READ, b);
      send(0, OP_READ, x);
      send(0, OP_WRITE, y, 3);
      send(0, OP_FILL, y, 4);
      send(0, OP_WRITE, e, 6);
      send(0, OP_READ, e);
      wait_quiet();
      expect_last(b, ST_ECC_ERROR, "READ of the block in the failing way");
      expect_last(y, ST_ECC_ERROR, "FILL into the set with the failing way");
      expect_last(e, ST_HIT, "READ of a block in a good way");
      check_slice(1);

      step("INVALIDATE clears the failing way");
      send(1, OP_INVALIDATE, x);
      wait_quiet();
      expect_last(x, ST_ECC_ERROR, "INVALIDATE in the set with the failing way");
      send(1, OP_READ, b);
      send(1, OP_WRITE, y, 8);
      send(1, OP_READ, y);
      send(1, OP_READ, c);
      wait_quiet();
      expect_last(b, ST_MISS, "READ after the failing way was cleared");
      expect_last(y, ST_HIT, "READ of the install after the clear");
      check_slice(1);

      step("injection in another slice, on an invalidated way");
      send(0, OP_WRITE, p, 12);
      wait_quiet();
      arm_injection(3, 64'h0000_0000_0002_0000);
      send(0, OP_INVALIDATE, p);
      wait_quiet();
      send(1, OP_READ, p);
      send(1, OP_WRITE, p, 13);
      send(1, OP_READ, p);
      wait_quiet();
      if (model.slices[3].stat[EV_CORRECTED] != 1 || model.slices[1].stat[EV_UNCORRECTED] < 3) begin
        cbc_report::fail("case", "the injected errors were not all seen by the model");
      end
      check_all_slices();

      // Each mask lands in one way through a rewrite in the same size
      // class, which writes that way alone
      step("single and double errors in every way");
      begin
        logic [42:0] full[WAYS];
        logic [63:0] data_bit[WAYS]  = '{64'h1 << 3, 64'h1 << 21, 64'h1 << 45, 64'h1 << 62};
        logic [63:0] check_bit[WAYS] = '{64'h1 << 1, 64'h1 << 4, 64'h1 << 16, 64'h1 << 32};
        logic [63:0] double[WAYS]    = '{64'h0000_0000_0000_0060, 64'h0000_0400_0000_0800,
                                         64'h0000_0000_0000_0104, 64'h0000_0000_0002_0001};
        longint unsigned corrected = model.slices[2].stat[EV_CORRECTED];
        longint unsigned uncorrected = model.slices[2].stat[EV_UNCORRECTED];
        for (int w = 0; w < WAYS; w++) begin
          full[w] = blk(2, 120, 64'h80 + w);
          send(w % 2, OP_FILL, full[w], 1 + w);
        end
        wait_quiet();
        for (int w = 0; w < WAYS; w++) begin
          arm_injection(2, data_bit[w]);
          send(0, OP_WRITE, full[w], 1 + w);
          wait_quiet();
          send(1, OP_READ, full[w]);
          send(1, OP_READ, full[w]);
          wait_quiet();
          expect_last(full[w], ST_HIT, "READ after a corrected data bit");

          arm_injection(2, check_bit[w]);
          send(1, OP_WRITE, full[w], 2 + w);
          wait_quiet();
          send(0, OP_READ, full[(w + 1) % WAYS]);
          send(0, OP_READ, full[w]);
          wait_quiet();
          expect_last(full[w], ST_HIT, "READ after a corrected check bit");
          check_slice(2);

          arm_injection(2, double[w]);
          send(0, OP_WRITE, full[w], 1 + w);
          wait_quiet();
          send(1, OP_READ, full[w]);
          send(1, OP_READ, full[(w + 1) % WAYS]);
          wait_quiet();
          expect_last(full[w], ST_ECC_ERROR, "READ of the block in the way with a double error");
          expect_last(full[(w + 1) % WAYS], ST_HIT, "READ of a good way beside the double error");
          send(0, OP_INVALIDATE, full[w]);
          wait_quiet();
          expect_last(full[w], ST_ECC_ERROR, "INVALIDATE of the block in the failing way");
          send(0, OP_WRITE, full[w], 1 + w);
          send(1, OP_READ, full[w], 1, 3);
          wait_quiet();
          expect_last(full[w], ST_HIT, "READ after the failing way was cleared and written again");
          check_slice(2);
        end
        if (model.slices[2].stat[EV_CORRECTED] - corrected != 8
            || model.slices[2].stat[EV_UNCORRECTED] - uncorrected < 12) begin
          cbc_report::fail("case", $sformatf("slice 2 saw %0d corrected and %0d uncorrectable words, the case needs 8 and 12",
                                             model.slices[2].stat[EV_CORRECTED] - corrected,
                                             model.slices[2].stat[EV_UNCORRECTED] - uncorrected));
        end
      end
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=core_reset: the core reset alone, in mid-traffic
    // -------------------------------------------------------------------------
    // Judge one AHB access of the ID register against the core reset windows
    function automatic void judge_access(real start, real finish, int result, logic [31:0] data);
      real arrive = FAB_PERIOD * ARRIVAL_GRACE;
      real leave = FAB_PERIOD * RELEASE_GRACE;
      bit  touched = 0;
      ahb_checked++;
      foreach (core_fall[i]) begin
        real rise = (i < core_rise.size()) ? core_rise[i] : 1.0e30;
        if (finish >= core_fall[i] && start <= rise + leave) begin
          touched = 1;
        end
        if (result == 0 && start >= core_fall[i] + arrive && start < rise) begin
          cbc_report::fail("DR-8", $sformatf("access started %0.2f ns into a core reset ended OKAY", start - core_fall[i]));
        end
        if (result == 0 && start < core_fall[i] && finish > core_fall[i] + arrive) begin
          cbc_report::fail("DR-8", "access that was waiting when the core reset arrived ended OKAY");
        end
      end
      if (result == 0 && data !== ID_VALUE) begin
        cbc_report::fail("DR-8", $sformatf("ID read ended OKAY with 0x%08h", data));
      end
      if (result == 1) begin
        if (!touched) begin
          cbc_report::fail("DR-8", $sformatf("ID read from %0.2f to %0.2f ns ended with ERROR outside every core reset",
                                             start, finish));
        end
        ahb_errors_in_reset++;
      end
    endfunction

    // One access of the ID register, with an ERROR allowed only near the reset
    task automatic first_access(string what);
      logic [31:0] data;
      int          result;
      real         start = $realtime;
      reg_access(0, REG_ID, '0, data, result);
      judge_access(start, $realtime, result, data);
      if (result == 2) begin
        cbc_report::fail("ahb", $sformatf("%s was abandoned", what));
      end
    endtask

    task automatic core_reset_at(real phase, bit stop_clock, bit during_wait);
      logic [42:0] first0 = blk(0, 250, 64'hF0 + core_fall.size());
      logic [42:0] first1 = blk(1, 250, 64'hF1 + core_fall.size());
      logic [42:0] after = blk(2, 250, 64'hF2 + core_fall.size());
      int unsigned version;
      longint unsigned released;

      step($sformatf("core reset at %0.2f of a period%s%s", phase, stop_clock ? ", clock stopped" : "",
                     during_wait ? ", AHB read waiting" : ""));
      traffic_on = 1;
      traffic_allowed = 1;
      cycles(300 + random.below(200));

      // Reset arrives
      if (during_wait) begin
        ahb_traffic_on = 0;
        while (!(!u_ahb.busy)) begin
          @(posedge fab_sample);
        end
        fork
          begin
            logic [31:0] data;
            int          result;
            real         start = $realtime;
            reg_access(0, stat_reg(1, EV_LOOKUP), '0, data, result);
            if (result != 1) begin
              cbc_report::fail("case 5", $sformatf("read waiting when the core reset arrived ended with %s",
                                                   result == 0 ? "OKAY" : "nothing"));
            end
          end
        join_none
        while (!(u_ahb.busy && u_ahb.data_phase && !ahb_hreadyout)) begin
          @(posedge fab_sample);
        end
        fab_cycles(1);
        #(0.3);
      end else begin
        @(posedge core_clk);
        #(core_period * phase);
      end
      traffic_allowed = 0;
      if (stop_clock) begin
        core_clk_run = 0;
        #(core_period * 2.0);
      end
      core_rst_n = 0;
      if (stop_clock) begin
        #(core_period * 3.0);
        core_clk_run = 1;
      end
      cycles(6);
      first_access("access during core reset");
      ahb_traffic_on = 1;
      cycles(4);

      // Reset ends; these requests wait through the clear and go first
      @(posedge core_clk);
      #(core_period * 0.6);
      core_rst_n = 1;
      released = core_cycle;
      send(0, OP_READ, first0);
      send(1, OP_INVALIDATE, first1);
      version = next_version++;
      u_source.push(version, 9);
      first_access("first access after the core reset");
      wait_slices_ready();
      reg_expect(REG_RING_HEAD, 0, 32'hFFFF, "RING_HEAD after core reset");
      reg_expect(REG_REGION_BASE, 0, '1, "REGION_BASE_0 after core reset");
      program_registers();
      set_ring(18'h2D2D2, 27'h5B5B5B5, 8);
      wait_done();
      expect_last(first0, ST_MISS, "READ waiting at the port through the clear");
      expect_last(first1, ST_MISS, "INVALIDATE waiting at the port through the clear");
      cbc_report::note($sformatf("lookup port 0 first ready in cycle %0d after the core reset ended",
                                 u_checker.first_ready_cycle));
      if (u_checker.first_ready_cycle != FIRST_READY_CYCLE) begin
        cbc_report::fail("clear", $sformatf("lookup port 0 first ready in cycle %0d after the core reset, not in cycle %0d",
                                            u_checker.first_ready_cycle, FIRST_READY_CYCLE));
      end
      if (last_done.exists(first0) && last_done[first0].cycle != u_checker.first_ready_at) begin
        cbc_report::fail("DR-7", $sformatf("READ waiting since the reset ended was accepted at cycle %0d, the port was first ready at %0d",
                                           last_done[first0].cycle, u_checker.first_ready_at));
      end
      early_versions.push_back(version);
      send(0, OP_WRITE, after, 10);
      send(1, OP_READ, after, 1, 3);
      wait_done();
      expect_last(after, ST_HIT, "READ of the first install after the core reset");
    endtask

    task automatic test_core_reset();
      watchdog_cycles = 60000;
      build_pool(3, 6);
      start_up();
      set_ring(18'h2D2D2, 27'h5B5B5B5, 8);
      ring_auto = 0;
      ahb_traffic_on = 1;
      core_reset_at(0.05, 0, 0);
      core_reset_at(0.3, 0, 1);
      core_reset_at(0.5, 0, 0);
      core_reset_at(0.75, 1, 0);
      core_reset_at(0.9, 0, 1);
      traffic_on = 0;
      ahb_traffic_on = 0;
      wait_quiet();
      ring_service();
      check_all_slices();
      cbc_report::note($sformatf("%0d ID reads judged, %0d ended with ERROR", ahb_checked, ahb_errors_in_reset));
      if (ahb_errors_in_reset == 0) begin
        cbc_report::fail("DR-8", "no AHB access met a core reset");
      end
    endtask

    // -------------------------------------------------------------------------
    // test=fab_reset: the fabric reset alone, in mid-traffic
    // -------------------------------------------------------------------------
    task automatic fab_reset_at(real phase, int unsigned mode);
      logic [31:0] data;
      int          result;
      longint unsigned earlier;
      logic [31:0] scratch_old = 32'h0BAD_0000 + mode;
      logic [31:0] scratch_new = 32'hC0DE_0000 + mode;
      string       names[3] = '{"idle", "write waiting", "read waiting"};

      step($sformatf("fabric reset at %0.2f of a period, AHB %s", phase, names[mode]));
      reg_write(slice_reg(REG_INJECT_LO, 0), scratch_old);
      cycles(200 + random.below(200));
      if (mode == 1) begin
        fork
          begin
            logic [31:0] unused;
            int          outcome;
            reg_access(1, slice_reg(REG_INJECT_LO, 0), scratch_new, unused, outcome);
            if (outcome == 0) begin
              cbc_report::fail("case 5", "write cut by the fabric reset ended OKAY");
            end
          end
        join_none
        while (!(u_ahb.data_phase && !ahb_hreadyout)) begin
          @(posedge fab_sample);
        end
      end else if (mode == 2) begin
        fork
          begin
            logic [31:0] unused;
            int          outcome;
            reg_access(0, stat_reg(2, EV_LOOKUP), '0, unused, outcome);
            if (outcome == 0) begin
              cbc_report::fail("case 5", "read cut by the fabric reset ended OKAY");
            end
          end
        join_none
        while (!(u_ahb.data_phase && !ahb_hreadyout)) begin
          @(posedge fab_sample);
        end
      end
      @(posedge fab_clk);
      #(FAB_PERIOD * phase);
      fab_rst_n = 0;
      earlier = core_progress();
      for (int i = 0; i < 16; i++) begin
        send(i % 2, OP_READ, pool[random.below(pool.size())]);
      end
      fab_cycles(30);
      if (core_progress() == earlier) begin
        cbc_report::fail("fabric reset", "no transfer on a core port while the fabric was in reset");
      end
      @(posedge fab_clk);
      #(0.2);
      fab_rst_n = 1;

      // First access in the first cycle that the front end takes after the
      // reset, the third fabric cycle after fab_rst_n rises
      fab_cycles(2);
      #(FAB_PERIOD * 0.3);
      reg_access_sized(0, REG_ID, '0, 3'd2, 1, data, result);
      if (result != 0 || data !== ID_VALUE) begin
        cbc_report::fail("case 5", $sformatf("ID read in the third cycle after the fabric reset: %s with 0x%08h",
                                             result == 0 ? "OKAY" : result == 1 ? "ERROR" : "abandoned", data));
      end
      reg_access(0, slice_reg(REG_INJECT_LO, 0), '0, data, result);
      if (result != 0 || (data !== scratch_old && !(mode == 1 && data === scratch_new))) begin
        cbc_report::fail("case 5", $sformatf("INJECT_LO_0 reads 0x%08h after the fabric reset, written 0x%08h%s", data,
                                             scratch_old, mode == 1 ? $sformatf(" and cut 0x%08h", scratch_new) : ""));
      end
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(REG_REGION_BASE + 12'(4 * s), 32'(region_base[s]), '1, "region base after the fabric reset");
      end
      reg_expect(REG_RING_SIZE, 32'(ring_size_log), '1, "RING_SIZE after the fabric reset");
      reg_expect(REG_QOS, 32'(qos), '1, "QOS after the fabric reset");
      reg_write(slice_reg(REG_INJECT_LO, 0), 0);
    endtask

    task automatic test_fab_reset();
      watchdog_cycles = 60000;
      build_pool(3, 6);
      start_up();
      set_ring(18'h2D2D2, 27'h5B5B5B5, 8);
      ring_auto = 0;
      traffic_on = 1;
      traffic_allowed = 1;
      fab_reset_at(0.1, 0);
      fab_reset_at(0.45, 1);
      fab_reset_at(0.8, 2);
      fab_reset_at(0.3, 2);
      fab_reset_at(0.6, 1);
      traffic_on = 0;
      wait_quiet();
      ring_service();
      model.final_ring_check();
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=registers: every register link, back to back and across resets
    // -------------------------------------------------------------------------
    // Nibbles that differ in every position show a frame taken out of order
    function automatic logic [31:0] link_pattern(int unsigned target, int unsigned round);
      logic [31:0] value;
      for (int nibble = 0; nibble < 8; nibble++) begin
        value[4 * nibble +: 4] = 4'((nibble + 3 * target + 5 * round) % 16);
      end
      return (round % 2 == 1) ? ~value : value;
    endfunction

    // Target 0 to 3 are the slices, 4 the payload registers
    function automatic logic [11:0] link_register(int unsigned target, int unsigned round);
      logic [11:0] payload[6] = '{REG_REGION_BASE, REG_REGION_BASE + 12'h4, REG_RING_BASE, REG_RING_DESC_BASE,
                                  REG_RING_TAIL, REG_QOS};
      if (target < SLICES) begin
        return slice_reg((round % 2 == 0) ? REG_INJECT_LO : REG_INJECT_HI, target);
      end
      return payload[round % 6];
    endfunction

    function automatic logic [31:0] link_mask(logic [11:0] address);
      case (address)
        REG_REGION_BASE, REG_REGION_BASE + 12'h4: return 32'h1_FFFF;
        REG_RING_BASE:                            return 32'h3_FFFF;
        REG_RING_DESC_BASE:                       return 32'h7FF_FFFF;
        REG_RING_TAIL:                            return 32'hFFFF;
        REG_QOS:                                  return 32'hFFF;
        default:                                  return '1;
      endcase
    endfunction

    // Payload registers written by this run are put back as programmed
    task automatic restore_payload_registers();
      for (int s = 0; s < SLICES; s++) begin
        reg_write(REG_REGION_BASE + 12'(4 * s), 32'(region_base[s]));
      end
      reg_write(REG_RING_BASE, 32'(ring_base));
      reg_write(REG_RING_DESC_BASE, 32'(ring_desc_base));
      reg_write(REG_RING_TAIL, 32'(ring_seen));
      reg_write(REG_QOS, 32'(qos));
    endtask

    // An access to one link target, cut by a reset of one domain a given
    // number of core cycles into its wait states
    task automatic link_access_cut(int unsigned target, bit core, int unsigned delay);
      logic [11:0] address = link_register(target, delay);
      logic [31:0] cut_value = link_pattern(target, delay + 7);
      logic [31:0] data;
      int          result;
      bit          done = 0;
      real         finish;
      real         cut;
      int          outcome;
      string       domain = "fabric";
      string       where = "the payload registers";

      if (core) begin
        domain = "core";
      end
      if (target < SLICES) begin
        where = $sformatf("slice %0d", target);
      end
      step($sformatf("%s reset %0d cycles into a write to %s", domain, delay, where));
      reg_write(address, link_pattern(target, delay));
      fork
        begin
          logic [31:0] unused;
          reg_access(1, address, cut_value, unused, outcome);
          finish = $realtime;
          done = 1;
        end
      join_none
      while (!(u_ahb.data_phase && !ahb_hreadyout)) begin
        @(posedge fab_sample);
      end
      cycles(delay);
      @(posedge core_clk);
      #(core_period * 0.4);
      cut = $realtime;
      if (core) begin
        core_rst_n = 0;
        cycles(8);
        @(posedge core_clk);
        #(core_period * 0.6);
        core_rst_n = 1;
      end else begin
        fab_rst_n = 0;
        fab_cycles(4);
        @(posedge fab_clk);
        #(0.2);
        fab_rst_n = 1;
      end
      while (!done) begin
        @(posedge fab_sample);
      end
      // The fabric side sees a core reset a few of its cycles late
      if (finish <= cut && outcome != 0) begin
        cbc_report::fail("register link", $sformatf("write to 0x%03h done ahead of the %s reset did not end OKAY",
                                                    address, domain));
      end else if (finish > cut + (core ? FAB_PERIOD * ARRIVAL_GRACE : 0.0) && outcome == 0) begin
        cbc_report::fail("register link", $sformatf("write to 0x%03h cut by the %s reset ended OKAY", address, domain));
      end

      // First access after the fabric reset in the third fabric cycle; the
      // same target must still answer, with the old or the cut value
      if (core) begin
        wait_slices_ready();
        reg_expect(address, 0, link_mask(address), "register after the core reset");
        program_registers();
      end else begin
        fab_cycles(2);
        #(FAB_PERIOD * 0.3);
        reg_access_sized(0, address, '0, 3'd2, 1, data, result);
        if (result != 0 || ((data & link_mask(address)) !== (link_pattern(target, delay) & link_mask(address))
                            && (data & link_mask(address)) !== (cut_value & link_mask(address)))) begin
          cbc_report::fail("register link", $sformatf("0x%03h read in the third cycle after the fabric reset: %s with 0x%08h",
                                                      address, result == 0 ? "OKAY" : result == 1 ? "ERROR" : "nothing", data));
        end
      end
      reg_write(address, ~cut_value);
      reg_expect(address, ~cut_value, link_mask(address), "register written after the reset");
      if (target == SLICES) begin
        restore_payload_registers();
      end else begin
        reg_write(address, 0);
      end
    endtask

    task automatic test_registers();
      logic [31:0]     data;
      int unsigned     longest[SLICES+1];
      watchdog_cycles = 40000;
      build_pool(3, 6);
      start_up();

      // The ring host writes RING_TAIL, so it runs only with the traffic
      ring_auto = 0;
      step("every link target holds what is written, in every nibble");
      for (int round = 0; round < 6; round++) begin
        for (int target = 0; target <= SLICES; target++) begin
          logic [11:0] address = link_register(target, round);
          reg_write(address, link_pattern(target, round));
          longest[target] = (u_ahb.last_wait_states > longest[target]) ? u_ahb.last_wait_states : longest[target];
        end
        for (int target = 0; target <= SLICES; target++) begin
          logic [11:0] address = link_register(target, round);
          reg_expect(address, link_pattern(target, round), link_mask(address), "register link");
          longest[target] = (u_ahb.last_wait_states > longest[target]) ? u_ahb.last_wait_states : longest[target];
        end
      end
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      cbc_report::note($sformatf("ID read: %0d wait states", u_ahb.last_wait_states));
      for (int target = 0; target <= SLICES; target++) begin
        cbc_report::note($sformatf("%s: at most %0d wait states",
                                   target < SLICES ? $sformatf("slice %0d", target) : "payload registers",
                                   longest[target]));
      end
      restore_payload_registers();
      for (int s = 0; s < SLICES; s++) begin
        reg_expect(slice_reg(REG_SLICE_STATUS, s), 32'h0016_1000, 32'h003F_1FFF, "SLICE_STATUS of an empty slice");
        reg_expect(slice_reg(REG_REBUILD, s), 0, '1, "REBUILD before any rebuild");
        reg_write(slice_reg(REG_INJECT_LO, s), 0);
        reg_write(slice_reg(REG_INJECT_HI, s), 0);
      end

      // An all-zero mask armed and consumed by one tag write changes nothing
      step("INJECT_GO reaches every slice");
      for (int s = 0; s < SLICES; s++) begin
        reg_write(slice_reg(REG_INJECT_GO, s), 32'hFFFF_FFFF);
        model.slices[s].inject_armed = 1;
        reg_expect(slice_reg(REG_SLICE_STATUS, s), 32'h0020_0000, 32'h0020_0000, "armed after INJECT_GO");
        send(s % 2, OP_FILL, blk(s, 3, 64'h7700 + s), 1);
        wait_quiet();
        model.slices[s].inject_armed = 0;
        reg_expect(slice_reg(REG_SLICE_STATUS, s), 0, 32'h0020_0000, "disarmed by the next tag write");
      end

      // The payload registers steer the traffic, so they are only read here
      step("back-to-back transfers to every target in turn, under lookup traffic");
      ring_auto = 1;
      traffic_on = 1;
      traffic_allowed = 1;
      for (int round = 0; round < 4; round++) begin
        bit          writes[$];
        logic [11:0] addresses[$];
        logic [31:0] wdatas[$];
        logic [31:0] rdatas[$];
        int          results[$];
        for (int pass = 0; pass < 2; pass++) begin
          for (int target = 0; target <= SLICES; target++) begin
            writes.push_back(pass == 0 && target < SLICES);
            addresses.push_back((target < SLICES) ? link_register(target, round + target) : REG_QOS);
            wdatas.push_back(link_pattern(target, round + 11));
          end
          writes.push_back(0);
          addresses.push_back(pass == 0 ? REG_ID : stat_reg(round, EV_LOOKUP));
          wdatas.push_back('0);
        end
        reg_sequence(writes, addresses, wdatas, rdatas, results);
        foreach (addresses[i]) begin
          int unsigned target = i % (SLICES + 2);
          if (results[i] != 0) begin
            cbc_report::fail("register link", $sformatf("back-to-back %s %0d of 0x%03h did not end OKAY",
                                                        writes[i] ? "write" : "read", i, addresses[i]));
          end else if (!writes[i] && target < SLICES && rdatas[i] !== link_pattern(target, round + 11)) begin
            cbc_report::fail("register link", $sformatf("back-to-back read %0d of 0x%03h gave 0x%08h, written 0x%08h",
                                                        i, addresses[i], rdatas[i], link_pattern(target, round + 11)));
          end else if (!writes[i] && addresses[i] == REG_QOS && rdatas[i] !== 32'(qos)) begin
            cbc_report::fail("register link", $sformatf("back-to-back read of QOS gave 0x%08h, programmed 0x%03h",
                                                        rdatas[i], qos));
          end else if (!writes[i] && addresses[i] == REG_ID && rdatas[i] !== ID_VALUE) begin
            cbc_report::fail("register link", $sformatf("back-to-back read of ID gave 0x%08h", rdatas[i]));
          end
        end
      end
      traffic_on = 0;
      wait_quiet();
      ring_service();
      ring_auto = 0;
      for (int s = 0; s < SLICES; s++) begin
        reg_write(slice_reg(REG_INJECT_LO, s), 0);
        reg_write(slice_reg(REG_INJECT_HI, s), 0);
      end

      // Delays that put the reset in the request frame, at the target and in
      // the response frame
      for (int target = 0; target <= SLICES; target++) begin
        link_access_cut(target, 1, (2 * longest[target] * (1 + 2 * target)) / 12);
        link_access_cut(target, 0, (2 * longest[target] * (2 + 2 * target)) / 12);
      end
      wait_quiet();
      check_all_slices();
    endtask

    // -------------------------------------------------------------------------
    // test=random: random traffic against the model
    // -------------------------------------------------------------------------
    task automatic test_random();
      int unsigned requests = 450;
      void'($value$plusargs("requests=%d", requests));
      watchdog_cycles = 120000;
      build_pool(6, 8);
      start_up();
      for (int done = 0; done < requests && !cbc_report::finished; done += 150) begin
        step($sformatf("random traffic, requests %0d to %0d", done, done + 149));
        random_profile();
        if (random.chance(30)) begin
          traffic_slices = 1 << random.below(SLICES);
        end else begin
          traffic_slices = 4'hF;
        end
        stat_reads_start();
        random_traffic(150);
        wait_quiet();
        check_all_slices();
      end
      traffic_slices = 4'hF;
      profile(100, 0, 100, 100, 100);
      ring_service();
      wait_quiet();
      ring_service();
      model.final_ring_check();
      check_all_slices();
      cbc_report::note($sformatf("statuses: MISS %0d HIT %0d INSTALLED %0d UPDATED %0d ALLOC_FAIL %0d ECC_ERROR %0d, %0d packets checked, %0d install bursts placed, %0d ring slots",
                                 model.status_count[0], model.status_count[1], model.status_count[2], model.status_count[3],
                                 model.status_count[4], model.status_count[5], stream_packets_checked, installs_checked,
                                 ring_slots_read));
      for (int k = 0; k < 4; k++) begin
        if (model.status_count[k] == 0) begin
          cbc_report::fail("case", $sformatf("random traffic gave no %s", status_name(k)));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // test=workload: sustained throughput and activity
    // -------------------------------------------------------------------------
    task automatic test_workload();
      logic [42:0] wide[$];
      logic [42:0] hot[SLICES][WAYS];
      real         rate;
      real         percent;
      real         best_percent = 0.0;
      int unsigned lookups;
      int unsigned busiest = 0;
      int unsigned best_lookups = 0;
      watchdog_cycles = 80000;
      build_pool(6, 8);
      start_up();
      profile(100, 0, 100, 100, 100);

      step("payload write window: installs with no eviction");
      for (int i = 0; i < 16; i++) begin
        wide.push_back(blk(i % SLICES, 10 + i % SLICES, 64'h4000 + i));
      end
      u_noc.w_beat_cycles.delete();
      u_noc.record_beats = 1;
      foreach (wide[i]) begin
        send(i % 2, (i % 3 == 2) ? OP_FILL : OP_WRITE, wide[i], 256);
      end
      wait_quiet();
      u_noc.record_beats = 0;
      rate = beat_rate(u_noc.w_beat_cycles);
      $display("FIGURE payload_write_bytes_per_cycle %0.2f", rate);

      step("payload read window: read hits");
      u_sink.beat_cycles.delete();
      u_sink.record_beats = 1;
      foreach (wide[i]) begin
        send(i % 2, OP_READ, wide[i]);
      end
      wait_quiet();
      u_sink.record_beats = 0;
      rate = beat_rate(u_sink.beat_cycles);
      $display("FIGURE payload_read_bytes_per_cycle %0.2f", rate);

      step("lookup rate window with a hot set");
      for (int s = 0; s < SLICES; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          hot[s][w] = blk(s, 200, 64'h5000 + w);
          send(w % 2, OP_FILL, hot[s][w], 1);
        end
      end
      wait_quiet();
      take_snapshot();
      for (int i = 0; i < 1600; i++) begin
        int unsigned port = i % 2;
        int unsigned pick = random.below(100);
        if (i >= 800) begin
          send(port, (pick < 60) ? OP_READ : OP_INVALIDATE,
               (pick < 25) ? hot[2][pick % WAYS] : blk(2, 200, 64'h6000 + random.below(64)));
        end else if (pick < 20) begin
          send(port, OP_READ, hot[2][pick % WAYS]);
        end else if (pick < 85) begin
          send(port, (pick < 75) ? OP_READ : OP_INVALIDATE, blk(2, random.below(SETS), 64'h7000 + random.below(4096)));
        end else begin
          send(port, OP_READ, blk(pick % SLICES, random.below(SETS), 64'h8000 + random.below(4096)));
        end
        throttle(8);
      end
      wait_quiet();
      for (int s = 0; s < SLICES; s++) begin
        lookup_rate(s, percent, lookups);
        cbc_report::note($sformatf("slice %0d: %0d lookups, rate %0.2f percent", s, lookups, percent));
        if (lookups > best_lookups) begin
          busiest = s;
          best_lookups = lookups;
          best_percent = percent;
        end
      end
      cbc_report::note($sformatf("busiest slice %0d", busiest));
      $display("FIGURE slice_lookup_pct %0.2f", best_percent);

      step("mixed traffic for activity");
      for (int round = 0; round < 3 && !cbc_report::finished; round++) begin
        random_profile();
        random_traffic(200);
        wait_quiet();
        check_all_slices();
      end
      profile(100, 0, 100, 100, 100);
      ring_service();
      wait_quiet();
      ring_service();
      model.final_ring_check();
      check_all_slices();
    endtask

  endclass

  cbc_bench bench = new();

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "latency";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", cbc_report::max_errors));
    trace = $test$plusargs("trace");
    cbc_report::test_name = test;
    random = new(seed);
    u_noc.random = new(seed * 7 + 1);
    u_source.random = new(seed * 7 + 2);
    u_sink.random = new(seed * 7 + 3);
    u_port0.random = new(seed * 7 + 4);
    u_port1.random = new(seed * 7 + 5);
    u_ahb.random = new(seed * 7 + 6);
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);

    case (test)
      "workload":   bench.test_workload();
      "latency":    bench.test_latency();
      "install_stream": bench.test_install_stream();
      "staging":    bench.test_staging();
      "order":      bench.test_order();
      "inflight":   bench.test_inflight();
      "frames":     bench.test_frames();
      "ring":       bench.test_ring();
      "ecc":        bench.test_ecc();
      "core_reset": bench.test_core_reset();
      "fab_reset":  bench.test_fab_reset();
      "registers":  bench.test_registers();
      "random":     bench.test_random();
      default:      cbc_report::fail("bench", $sformatf("no test named %s", test));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    bench.stat_read_summary();
    cbc_report::finish();
  end

endmodule
