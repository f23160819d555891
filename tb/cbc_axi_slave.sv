// -----------------------------------------------------------------------------
// cbc_axi_slave.sv
// NoC memory with random latency and back-pressure
// -----------------------------------------------------------------------------
module cbc_axi_slave
  import cbc_pkg::*;
  import cbc_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 sample,
  input  logic                 rst_n,

  input  logic [ADDR_BITS-1:0] awaddr,
  input  logic [7:0]           awlen,
  input  logic [3:0]           awqos,
  input  logic                 awvalid,
  output logic                 awready,

  input  logic [DATA_BITS-1:0] wdata,
  input  logic                 wlast,
  input  logic                 wvalid,
  output logic                 wready,

  output logic [1:0]           bresp,
  output logic                 bvalid,
  input  logic                 bready,

  input  logic [ADDR_BITS-1:0] araddr,
  input  logic [7:0]           arlen,
  input  logic [3:0]           arqos,
  input  logic                 arvalid,
  output logic                 arready,

  output logic [DATA_BITS-1:0] rdata,
  output logic [1:0]           rresp,
  output logic                 rlast,
  output logic                 rvalid,
  input  logic                 rready
);

  // ---------------------------------------------------------------------------
  // Settings, changed by the tests
  // ---------------------------------------------------------------------------
  int unsigned     ready_percent = 100;
  int unsigned     gap_percent = 0;
  int unsigned     latency_min = 0;
  int unsigned     latency_max = 0;
  int unsigned     read_latency_min = 0;
  int unsigned     read_latency_max = 0;
  bit              hold_reads;
  int unsigned     write_errors;
  int unsigned     read_errors;
  longint unsigned seed = 3;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // Writes land in memory when their response is given, so a read that the
  // design issues too early returns the old data.
  logic [DATA_BITS-1:0] memory [logic [ADDR_BITS-6:0]];

  cbc_noc_transfer aw_queue[$];
  logic [DATA_BITS-1:0] w_beats[$];
  bit              w_lasts[$];
  cbc_noc_transfer b_queue[$];
  longint unsigned b_due[$];
  cbc_noc_transfer ar_queue[$];
  longint unsigned ar_due[$];
  int unsigned     r_beat;

  // Logs for the bench: writes as they land, reads as they are accepted
  cbc_noc_transfer write_log[$];
  cbc_noc_transfer read_log[$];

  longint unsigned w_count;
  longint unsigned r_count;
  bit              record_beats;
  longint unsigned w_beat_cycles[$];

  cbc_random       random;

  logic                 awready_q;
  logic                 wready_q;
  logic                 arready_q;
  logic                 bvalid_q;
  logic [1:0]           bresp_q;
  logic                 rvalid_q;
  logic [DATA_BITS-1:0] rdata_q;
  logic [1:0]           rresp_q;
  logic                 rlast_q;
  logic                 bready_seen;
  logic                 rready_seen;

  logic                 last_awvalid;
  logic                 last_awready;
  logic [ADDR_BITS-1:0] last_awaddr;
  logic [7:0]           last_awlen;
  logic [3:0]           last_awqos;
  logic                 last_wvalid;
  logic                 last_wready;
  logic [DATA_BITS-1:0] last_wdata;
  logic                 last_wlast;
  logic                 last_arvalid;
  logic                 last_arready;
  logic [ADDR_BITS-1:0] last_araddr;
  logic [7:0]           last_arlen;
  logic [3:0]           last_arqos;

  initial begin
    random = new(seed);
  end

  // The partner shares core_rst_n, so its valids drop with it
  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid  = bvalid_q & rst_n;
  assign bresp   = bresp_q;
  assign rvalid  = rvalid_q & rst_n;
  assign rdata   = rdata_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;

  function automatic logic [DATA_BITS-1:0] read_word(logic [ADDR_BITS-1:0] address);
    if (memory.exists(address[ADDR_BITS-1:5])) begin
      return memory[address[ADDR_BITS-1:5]];
    end
    return unwritten_beat(address);
  endfunction

  function automatic void write_word(logic [ADDR_BITS-1:0] address, logic [DATA_BITS-1:0] data);
    memory[address[ADDR_BITS-1:5]] = data;
  endfunction

  function automatic bit idle();
    return aw_queue.size() == 0 && w_beats.size() == 0 && b_queue.size() == 0 && ar_queue.size() == 0
           && !bvalid_q && !rvalid_q;
  endfunction

  function automatic int unsigned latency();
    return random.span(latency_min, latency_max);
  endfunction

  function automatic void check_burst(string channel, logic [ADDR_BITS-1:0] address, logic [7:0] len);
    if (address[4:0] != 0) begin
      cbc_report::fail("noc", $sformatf("%s address 0x%010h is not aligned to a beat", channel, address));
    end
    if (len > 63) begin
      cbc_report::fail("noc", $sformatf("%s burst of %0d beats at 0x%010h is longer than 64", channel, len + 1, address));
    end
    if (({1'b0, address[10:5]} + len) > 63) begin
      cbc_report::fail("noc", $sformatf("%s burst of %0d beats at 0x%010h crosses a 2 KB boundary", channel, len + 1, address));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes, sampled just before the clock edge
  // ---------------------------------------------------------------------------
  always @(posedge sample) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_beats.delete();
      w_lasts.delete();
      b_queue.delete();
      b_due.delete();
      ar_queue.delete();
      ar_due.delete();
      r_beat = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      last_arvalid = 0;
    end else begin
      // Stable until accepted
      if (last_awvalid && !last_awready
          && (!awvalid || awaddr !== last_awaddr || awlen !== last_awlen || awqos !== last_awqos)) begin
        cbc_report::fail("noc", "AW changed or fell before it was accepted");
      end
      if (last_wvalid && !last_wready && (!wvalid || wdata !== last_wdata || wlast !== last_wlast)) begin
        cbc_report::fail("noc", "W changed or fell before it was accepted");
      end
      if (last_arvalid && !last_arready
          && (!arvalid || araddr !== last_araddr || arlen !== last_arlen || arqos !== last_arqos)) begin
        cbc_report::fail("noc", "AR changed or fell before it was accepted");
      end
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_awqos = awqos;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wlast = wlast;
      last_arvalid = arvalid;
      last_arready = arready;
      last_araddr = araddr;
      last_arlen = arlen;
      last_arqos = arqos;

      // Write address and data
      if (awvalid && awready) begin
        cbc_noc_transfer t;
        t = new();
        t.address = awaddr;
        t.len = awlen;
        t.qos = awqos;
        t.cycle = core_cycle;
        check_burst("write", awaddr, awlen);
        aw_queue.push_back(t);
      end
      if (wvalid && wready) begin
        w_beats.push_back(wdata);
        w_lasts.push_back(wlast);
        w_count++;
        if (record_beats) begin
          w_beat_cycles.push_back(core_cycle);
        end
      end
      while (aw_queue.size() > 0 && w_beats.size() > aw_queue[0].len) begin
        cbc_noc_transfer t;
        t = aw_queue.pop_front();
        for (int b = 0; b <= t.len; b++) begin
          bit last;
          last = w_lasts.pop_front();
          t.beats.push_back(w_beats.pop_front());
          if (last != (b == t.len)) begin
            cbc_report::fail("noc", $sformatf("WLAST is %0d on beat %0d of a %0d-beat burst to 0x%010h",
                                             last, b, t.len + 1, t.address));
          end
        end
        b_queue.push_back(t);
        b_due.push_back(core_cycle + latency());
      end

      // Write response; the data lands now
      if (bvalid && bready) begin
        cbc_noc_transfer t;
        t = b_queue.pop_front();
        void'(b_due.pop_front());
        for (int b = 0; b <= t.len; b++) begin
          write_word(t.address + ADDR_BITS'(32 * b), t.beats[b]);
        end
        t.cycle = core_cycle;
        write_log.push_back(t);
      end

      // Read address and data
      if (arvalid && arready) begin
        cbc_noc_transfer t;
        t = new();
        t.address = araddr;
        t.len = arlen;
        t.qos = arqos;
        t.cycle = core_cycle;
        check_burst("read", araddr, arlen);
        ar_queue.push_back(t);
        ar_due.push_back(core_cycle + random.span(read_latency_min, read_latency_max));
        read_log.push_back(t);
      end
      if (rvalid && rready) begin
        r_count++;
        if (r_beat == ar_queue[0].len) begin
          void'(ar_queue.pop_front());
          void'(ar_due.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs for the next cycle, driven after the clock edge
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!rst_n) begin
      awready_q <= 0;
      wready_q <= 0;
      arready_q <= 0;
      bvalid_q <= 0;
      rvalid_q <= 0;
      bresp_q <= 0;
      rresp_q <= 0;
      rlast_q <= 0;
    end else begin
      awready_q <= random.chance(ready_percent);
      wready_q <= random.chance(ready_percent);
      arready_q <= random.chance(ready_percent);

      // A valid stays up until it is taken
      if (!(bvalid_q && !bready_seen)) begin
        if (b_queue.size() > 0 && b_due[0] <= core_cycle && !random.chance(gap_percent)) begin
          bvalid_q <= 1;
          if (write_errors > 0) begin
            write_errors--;
            bresp_q <= 2'b10;
          end else begin
            bresp_q <= 2'b00;
          end
        end else begin
          bvalid_q <= 0;
        end
      end

      if (!(rvalid_q && !rready_seen)) begin
        if (ar_queue.size() > 0 && ar_due[0] <= core_cycle && !hold_reads && !random.chance(gap_percent)) begin
          rvalid_q <= 1;
          rdata_q <= read_word(ar_queue[0].address + ADDR_BITS'(32 * r_beat));
          rlast_q <= (r_beat == ar_queue[0].len);
          if (read_errors > 0 && r_beat == 0) begin
            read_errors--;
            rresp_q <= 2'b10;
          end else begin
            rresp_q <= 2'b00;
          end
        end else begin
          rvalid_q <= 0;
        end
      end
    end
  end

  // Whether the valid shown in the last cycle was taken
  always @(posedge sample) begin
    bready_seen <= bvalid & bready;
    rready_seen <= rvalid & rready;
  end

  // ---------------------------------------------------------------------------
  // Install and eviction burst order
  // ---------------------------------------------------------------------------
  // Bursts are told apart by address: ring payload, ring descriptor, and
  // installs everywhere else. The bench sets the ring bases as it writes them.
  localparam int INSTALLS_BETWEEN_UNITS = 3;

  logic [17:0]          ring_base = '0;
  logic [26:0]          ring_desc_base = '0;

  longint unsigned      read_returned [logic [DATA_BITS-1:0]];
  logic [DATA_BITS-1:0] read_first;
  int unsigned          read_beat;

  int unsigned          order_kind[$];
  int unsigned          order_installs[$];
  bit                   order_follows[$];
  logic [7:0]           order_slot[$];
  logic [2:0]           order_unit[$];
  int unsigned          installs_since_payload;
  bit                   payload_seen;
  logic [7:0]           payload_slot;
  logic [2:0]           payload_unit;

  longint unsigned      burst_first_cycle[$];
  logic [DATA_BITS-1:0] burst_first_data[$];
  bit                   burst_open;
  longint unsigned      previous_first_cycle;
  int unsigned          unit_pairs_judged;
  int unsigned          most_installs_between;

  localparam int INSTALL_BURST    = 0;
  localparam int PAYLOAD_BURST    = 1;
  localparam int DESCRIPTOR_BURST = 2;

  function automatic int unsigned burst_kind(logic [ADDR_BITS-1:0] address);
    if (address[39:22] == ring_base) begin
      return PAYLOAD_BURST;
    end
    if (address[39:13] == ring_desc_base) begin
      return DESCRIPTOR_BURST;
    end
    return INSTALL_BURST;
  endfunction

  always @(posedge sample) begin
    if (!rst_n) begin
      read_returned.delete();
      read_beat = 0;
      order_kind.delete();
      order_installs.delete();
      order_follows.delete();
      order_slot.delete();
      order_unit.delete();
      installs_since_payload = 0;
      payload_seen = 0;
      burst_first_cycle.delete();
      burst_first_data.delete();
      burst_open = 0;
    end else begin
      // Reads by their first beat, which is unique to one unit of one packet
      if (rvalid && rready) begin
        if (read_beat == 0) begin
          read_first = rdata;
        end
        read_beat++;
        if (rlast) begin
          read_returned[read_first] = core_cycle;
          read_beat = 0;
        end
      end

      // Write bursts in address order
      if (awvalid && awready) begin
        int unsigned kind;
        kind = burst_kind(awaddr);
        order_kind.push_back(kind);
        order_installs.push_back(installs_since_payload);
        order_slot.push_back(awaddr[21:14]);
        order_unit.push_back(awaddr[13:11]);
        order_follows.push_back(kind == PAYLOAD_BURST && payload_seen && awaddr[21:14] == payload_slot
                                && awaddr[13:11] == payload_unit + 3'd1);
        case (kind)
          INSTALL_BURST: installs_since_payload++;
          PAYLOAD_BURST: begin
            installs_since_payload = 0;
            payload_seen = 1;
            payload_slot = awaddr[21:14];
            payload_unit = awaddr[13:11];
          end
          default: payload_seen = 0;
        endcase
      end
      if (wvalid && wready) begin
        if (!burst_open) begin
          burst_first_cycle.push_back(core_cycle);
          burst_first_data.push_back(wdata);
        end
        burst_open = !wlast;
      end

      while (order_kind.size() > 0 && burst_first_cycle.size() > 0) begin
        int unsigned          kind;
        int unsigned          installs;
        bit                   follows;
        logic [7:0]           slot;
        logic [2:0]           unit;
        longint unsigned      first_cycle;
        logic [DATA_BITS-1:0] first_data;
        kind = order_kind.pop_front();
        installs = order_installs.pop_front();
        follows = order_follows.pop_front();
        slot = order_slot.pop_front();
        unit = order_unit.pop_front();
        first_cycle = burst_first_cycle.pop_front();
        first_data = burst_first_data.pop_front();
        if (kind == PAYLOAD_BURST) begin
          if (follows && read_returned.exists(first_data) && read_returned[first_data] < previous_first_cycle) begin
            unit_pairs_judged++;
            if (installs > most_installs_between) begin
              most_installs_between = installs;
            end
          end
          if (follows && installs > INSTALLS_BETWEEN_UNITS && read_returned.exists(first_data)
              && read_returned[first_data] < previous_first_cycle) begin
            cbc_report::fail("noc", $sformatf(
              "%0d install bursts between units %0d and %0d of the eviction to ring slot %0d, whose read returned at cycle %0d before unit %0d's data at %0d",
              installs, unit - 3'd1, unit, slot, read_returned[first_data], unit - 3'd1, previous_first_cycle));
          end
          previous_first_cycle = first_cycle;
        end
      end
    end
  end

endmodule
