ECO 2, stepping B bench
Made with git diff of tb/, design.json and designs/ from 2e056db to ebc3ce2 Stepping B bench, ECO 2: eviction AWQOS against THRESHOLD and egress occupancy, directed cases in the ring run, QoS trace
on branch eco-bench. Applied by eco/eco.mk after eco2_eviction_qos.patch.

diff --git a/tb/cbc_axi_slave.sv b/tb/cbc_axi_slave.sv
index da43b39..049740c 100644
--- a/tb/cbc_axi_slave.sv
+++ b/tb/cbc_axi_slave.sv
@@ -48,6 +48,8 @@ module cbc_axi_slave
   int unsigned     read_latency_min = 0;
   int unsigned     read_latency_max = 0;
   bit              hold_reads;
+  bit              hold_addresses;
+  bit              hold_data;
   int unsigned     write_errors;
   int unsigned     read_errors;
   longint unsigned seed = 3;
@@ -62,6 +64,10 @@ module cbc_axi_slave
   cbc_noc_transfer aw_queue[$];
   logic [DATA_BITS-1:0] w_beats[$];
   bit              w_lasts[$];
+  longint unsigned w_cycles[$];
+  longint unsigned aw_handshakes[$];
+  longint unsigned aw_shown;
+  bit              aw_taken;
   cbc_noc_transfer b_queue[$];
   longint unsigned b_due[$];
   cbc_noc_transfer ar_queue[$];
@@ -161,6 +167,9 @@ module cbc_axi_slave
       aw_queue.delete();
       w_beats.delete();
       w_lasts.delete();
+      w_cycles.delete();
+      aw_handshakes.delete();
+      aw_taken = 1;
       b_queue.delete();
       b_due.delete();
       ar_queue.delete();
@@ -170,6 +179,12 @@ module cbc_axi_slave
       last_wvalid = 0;
       last_arvalid = 0;
     end else begin
+      // A burst is shown from the first cycle of AWVALID after a handshake
+      if (awvalid && (aw_taken || !last_awvalid)) begin
+        aw_shown = core_cycle;
+      end
+      aw_taken = awvalid && awready;
+
       // Stable until accepted
       if (last_awvalid && !last_awready
           && (!awvalid || awaddr !== last_awaddr || awlen !== last_awlen || awqos !== last_awqos)) begin
@@ -205,12 +220,20 @@ module cbc_axi_slave
         t.len = awlen;
         t.qos = awqos;
         t.cycle = core_cycle;
+        t.valid_cycle = aw_shown;
+        t.address_cycle = core_cycle;
+        t.queued_from = (aw_handshakes.size() == 2) ? aw_handshakes[0] : 0;
+        aw_handshakes.push_back(core_cycle);
+        if (aw_handshakes.size() > 2) begin
+          void'(aw_handshakes.pop_front());
+        end
         check_burst("write", awaddr, awlen);
         aw_queue.push_back(t);
       end
       if (wvalid && wready) begin
         w_beats.push_back(wdata);
         w_lasts.push_back(wlast);
+        w_cycles.push_back(core_cycle);
         w_count++;
         if (record_beats) begin
           w_beat_cycles.push_back(core_cycle);
@@ -223,6 +246,7 @@ module cbc_axi_slave
           bit last;
           last = w_lasts.pop_front();
           t.beats.push_back(w_beats.pop_front());
+          t.beat_cycles.push_back(w_cycles.pop_front());
           if (last != (b == t.len)) begin
             cbc_report::fail("noc", $sformatf("WLAST is %0d on beat %0d of a %0d-beat burst to 0x%010h",
                                              last, b, t.len + 1, t.address));
@@ -284,8 +308,8 @@ module cbc_axi_slave
       rresp_q <= 0;
       rlast_q <= 0;
     end else begin
-      awready_q <= random.chance(ready_percent);
-      wready_q <= random.chance(ready_percent);
+      awready_q <= random.chance(ready_percent) && !hold_addresses;
+      wready_q <= random.chance(ready_percent) && !hold_data;
       arready_q <= random.chance(ready_percent);
 
       // A valid stays up until it is taken
diff --git a/tb/cbc_tb.sv b/tb/cbc_tb.sv
index 22320fd..8acdfc9 100644
--- a/tb/cbc_tb.sv
+++ b/tb/cbc_tb.sv
@@ -533,6 +533,128 @@ module cbc_tb;
     end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Egress occupancy seen from the ports
+  // ---------------------------------------------------------------------------
+  // Every R beat enters egress staging, and READ and eviction payload beats
+  // leave it by stream_out and W, so the count at the ports is an upper
+  // bound of the occupancy. The lower bound takes R beats LAG_CYCLES late,
+  // because the occupancy register counts them a few cycles after the R
+  // handshake, and FLIGHT_BEATS less for beats that have left the staging
+  // but not yet reached a port. Both figures are the bench's own margins.
+  localparam int HISTORY      = 16384;
+  localparam int FLIGHT_BEATS = 32;
+  localparam int LAG_CYCLES   = 4;
+
+  longint unsigned  r_total[HISTORY];
+  longint unsigned  s_total[HISTORY];
+  int unsigned      e_count[HISTORY];
+  longint unsigned  e_total;
+  longint unsigned  history_last;
+  longint unsigned  history_first;
+  longint unsigned  r_base;
+  longint unsigned  s_base;
+
+  logic [7:0]       qos_threshold;
+  bit               qos_rows;
+  bit               collect_writes;
+  cbc_noc_transfer  collected[$];
+  int unsigned      qos_judged[3];
+
+  always @(negedge core_clk) begin
+    if (core_cycle > 0) begin
+      history_last = core_cycle - 1;
+      r_total[history_last % HISTORY] = u_noc.r_count - r_base;
+      s_total[history_last % HISTORY] = u_sink.beats_taken - s_base;
+      e_count[core_cycle % HISTORY] = 0;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    history_first = core_cycle + 1;
+    r_base = u_noc.r_count;
+    s_base = u_sink.beats_taken;
+    e_total = 0;
+    qos_threshold = '0;
+  end
+
+  function automatic void eviction_beats_out(cbc_noc_transfer t);
+    foreach (t.beat_cycles[i]) begin
+      if (t.beat_cycles[i] >= history_first && history_last - t.beat_cycles[i] < HISTORY) begin
+        e_count[t.beat_cycles[i] % HISTORY]++;
+        e_total++;
+      end
+    end
+  endfunction
+
+  // Occupancy in 64-byte units over cycles first to last, or 0 when those
+  // cycles are no longer or not yet in the history
+  function automatic bit occupancy_bounds(longint unsigned first, longint unsigned last, output int low,
+                                          output int high);
+    longint unsigned evicted = e_total;
+    low = 0;
+    high = 0;
+    if (first < history_first + LAG_CYCLES || last < first || last > history_last
+        || history_last - first + LAG_CYCLES >= HISTORY - 2) begin
+      return 0;
+    end
+    low = 1 << 30;
+    high = -(1 << 30);
+    for (longint unsigned c = history_last; c >= first; c--) begin
+      int upper = int'(r_total[c % HISTORY]) - int'(s_total[c % HISTORY]) - int'(evicted);
+      int lower = int'(r_total[(c - LAG_CYCLES) % HISTORY]) - int'(s_total[c % HISTORY]) - int'(evicted)
+                  - FLIGHT_BEATS;
+      if (c <= last) begin
+        high = (upper > high) ? upper : high;
+        low = (lower < low) ? lower : low;
+      end
+      evicted -= e_count[c % HISTORY];
+    end
+    high = (high + 2) / 2;
+    low = (low > 0) ? low / 2 : 0;
+    return 1;
+  endfunction
+
+  // AWQOS of an eviction burst: 0 the base value, 1 raised, 2 either
+  function automatic int evict_qos_expected(cbc_noc_transfer t, output int low, output int high);
+    bit known = occupancy_bounds(t.queued_from, t.valid_cycle - 1, low, high);
+    if (!stepping_b || qos_threshold == 0) begin
+      return 0;
+    end else if (known && low > qos_threshold) begin
+      return 1;
+    end else if (known && high <= qos_threshold) begin
+      return 0;
+    end
+    return 2;
+  endfunction
+
+  function automatic void check_evict_qos(cbc_noc_transfer t, string what);
+    int low;
+    int high;
+    int expected = evict_qos_expected(t, low, high);
+    string judged = (expected == 0) ? "base" : (expected == 1) ? "raised" : "either";
+    qos_judged[expected]++;
+    if (t.qos != qos[7:4] && !(stepping_b && qos_threshold != 0 && t.qos == 4'hF)) begin
+      cbc_report::fail("qos", $sformatf("%s write AWQOS %0d, QOS gives %0d and THRESHOLD %0d", what, t.qos, qos[7:4],
+                                        qos_threshold));
+    end else if (expected == 0 && t.qos != qos[7:4]) begin
+      cbc_report::fail("qos", $sformatf("%s write AWQOS %0d at an occupancy of %0d to %0d units, THRESHOLD %0d gives %0d",
+                                        what, t.qos, low, high, qos_threshold, qos[7:4]));
+    end else if (expected == 1 && t.qos != 4'hF) begin
+      cbc_report::fail("qos", $sformatf("%s write AWQOS %0d at an occupancy of %0d to %0d units, THRESHOLD %0d gives 15",
+                                        what, t.qos, low, high, qos_threshold));
+    end
+    qos_row(t, what, low, high, judged);
+  endfunction
+
+  function automatic void qos_row(cbc_noc_transfer t, string kind, int low, int high, string judged);
+    if (qos_rows) begin
+      $display("CSV evict_qos %s,%s,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%s", stepping_b ? "B" : "A", kind, t.valid_cycle,
+               t.address_cycle, t.len + 1, t.qos, (kind == "install") ? qos[3:0] : qos[7:4], qos_threshold, low, high,
+               judged);
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // NoC transfers
   // ---------------------------------------------------------------------------
@@ -593,6 +715,9 @@ module cbc_tb;
     if (trace) begin
       $display("cycle %0d: NoC write of %0d beats to 0x%010h done", core_cycle, t.len + 1, t.address);
     end
+    if (collect_writes) begin
+      collected.push_back(t);
+    end
     if (s >= 0) begin
       if (t.address[10:0] != 0) begin
         cbc_report::fail("noc", $sformatf("install burst at 0x%010h does not start a unit", t.address));
@@ -600,12 +725,17 @@ module cbc_tb;
       if (t.qos != qos[3:0]) begin
         cbc_report::fail("noc", $sformatf("install write AWQOS %0d, QOS gives %0d", t.qos, qos[3:0]));
       end
+      if (qos_rows) begin
+        int low;
+        int high;
+        void'(evict_qos_expected(t, low, high));
+        qos_row(t, "install", low, high, "base");
+      end
       install_landed(s, t);
     end else if (t.address[39:22] == ring_base) begin
       int unsigned slot = t.address[21:14];
-      if (t.qos != qos[7:4]) begin
-        cbc_report::fail("noc", $sformatf("eviction write AWQOS %0d, QOS gives %0d", t.qos, qos[7:4]));
-      end
+      eviction_beats_out(t);
+      check_evict_qos(t, "eviction");
       if (slot >= (1 << ring_size_log)) begin
         cbc_report::fail("ring", $sformatf("payload write to slot %0d of a %0d-slot ring", slot, 1 << ring_size_log));
       end else if (slot_full[slot]) begin
@@ -614,9 +744,7 @@ module cbc_tb;
     end else if (t.address[39:13] == ring_desc_base) begin
       int unsigned slot = t.address[12:5];
       logic [255:0] beat = t.beats[0];
-      if (t.qos != qos[7:4]) begin
-        cbc_report::fail("noc", $sformatf("descriptor write AWQOS %0d, QOS gives %0d", t.qos, qos[7:4]));
-      end
+      check_evict_qos(t, "descriptor");
       if (t.len != 0) begin
         cbc_report::fail("ring", $sformatf("descriptor write of %0d beats", t.len + 1));
       end
@@ -1023,6 +1151,9 @@ module cbc_tb;
       end
       set_ring(18'h2D2D2, 27'h5B5B5B5, 4);
       set_qos(12'h6A3);
+      if (stepping_b) begin
+        set_qos_threshold(8'd24);
+      end
       for (int s = 0; s < SLICES; s++) begin
         reg_expect(REG_REGION_BASE + 12'(4 * s), 32'(bases[s]), 32'hFFFF_FFFF, "region base");
       end
@@ -1046,6 +1177,25 @@ module cbc_tb;
       reg_expect(REG_QOS, 32'(value), 32'hFFFF_FFFF, "QOS");
     endtask
 
+    // Stepping A has no threshold, and the access ends with ERROR
+    task automatic set_qos_threshold(logic [7:0] value);
+      logic [31:0] data;
+      int          result;
+      reg_access(1, REG_QOS_THRESHOLD, 32'(value), data, result);
+      if (!stepping_b) begin
+        if (result != 1) begin
+          cbc_report::fail("ahb", "write of EVICT_QOS_THRESHOLD did not end with ERROR in stepping A");
+        end
+        return;
+      end
+      qos_threshold = value;
+      if (result != 0) begin
+        cbc_report::fail("ahb", $sformatf("write of 0x%02h to EVICT_QOS_THRESHOLD ended with %s", value,
+                                          result == 1 ? "ERROR" : "abandoned"));
+      end
+      reg_expect(REG_QOS_THRESHOLD, 32'(value), '1, "EVICT_QOS_THRESHOLD");
+    endtask
+
     // Accesses may end with ERROR until the fabric side sees the core reset end
     task automatic ready_body();
       logic [31:0] data;
@@ -1583,6 +1733,18 @@ module cbc_tb;
                                       12'h09C, 12'h0F4, 12'h128, 12'h13C, 12'h200, 12'h800, 12'hFFC};
       watchdog_cycles = 40000;
 
+      // Stepping B maps EVICT_QOS_THRESHOLD at 0x070, and 0x074 to 0x07C stay unmapped
+      if (stepping_b) begin
+        rw_address.push_back(REG_QOS_THRESHOLD);
+        rw_mask.push_back(32'hFF);
+        foreach (bad_address[i]) begin
+          if (bad_address[i] == REG_QOS_THRESHOLD) begin
+            bad_address[i] = 12'h074;
+          end
+        end
+        bad_address.push_back(12'h078);
+      end
+
       step("reset values");
       core_rst_n = 0;
       fab_rst_n = 0;
@@ -2958,6 +3120,9 @@ module cbc_tb;
       wait_quiet();
       reg_expect(REG_NOC_ERRORS, 2, '1, "NOC_ERRORS after one write and one read error");
 
+      if (stepping_b) begin
+        evict_qos_cases();
+      end
       ring_service();
       wait_quiet();
       ring_service();
@@ -2968,6 +3133,245 @@ module cbc_tb;
       check_all_slices();
     endtask
 
+    // -------------------------------------------------------------------------
+    // test=evict_qos: eviction AWQOS at, below and above the threshold
+    // -------------------------------------------------------------------------
+    task automatic test_evict_qos();
+      watchdog_cycles = 60000;
+      start_up();
+      evict_qos_cases();
+      ring_service();
+      wait_quiet();
+      ring_service();
+      model.final_ring_check();
+      check_all_slices();
+    endtask
+
+    task automatic wait_read_beats(longint unsigned count, string what);
+      longint unsigned start = core_cycle;
+      while (u_noc.r_count < count) begin
+        @(posedge core_sample);
+        if (core_cycle - start > 4000) begin
+          cbc_report::fail("case", $sformatf("%s: %0d of %0d R beats after 4000 cycles", what, u_noc.r_count, count));
+          return;
+        end
+      end
+      cycles(30);
+    endtask
+
+    // The eviction's bursts are held back behind two install bursts that
+    // fill the write address queue while AW is stalled. The victim's 40
+    // beats and a READ whose payload is read after them are then held in
+    // egress staging, so the occupancy is still and exact in the cycle in
+    // which the payload burst is queued.
+    task automatic evict_qos_cases();
+      logic [42:0] held = blk(1, 30, 64'h7100);
+      logic [42:0] odd = blk(1, 31, 64'h7101);
+      logic [42:0] filler[3];
+      logic [42:0] victim = blk(1, 20, 64'h7000);
+      logic [42:0] x;
+      logic [31:0] staging;
+      longint unsigned reads;
+      longint unsigned writes;
+      int unsigned thresholds[$] = '{70, 71, 69, 20, 0, 70};
+      int unsigned read_beats[$] = '{100, 100, 100, 100, 100, 101};
+      string       names[$] = '{"at the threshold", "one below", "one above", "far above", "rise off",
+                                "at the threshold, odd beat count"};
+
+      step("EVICT_QOS_THRESHOLD holds bits 7:0 and reads QOS unchanged");
+      if (stepping_b) begin
+        reg_write(REG_QOS_THRESHOLD, 32'hFFFF_FFFF);
+        reg_expect(REG_QOS_THRESHOLD, 32'h0000_00FF, '1, "EVICT_QOS_THRESHOLD after a write of ones");
+        reg_write(REG_QOS_THRESHOLD, 32'hA5A5_A55A);
+        reg_expect(REG_QOS_THRESHOLD, 32'h0000_005A, '1, "EVICT_QOS_THRESHOLD after a write of 0xA5A5A55A");
+        reg_expect(REG_QOS, 32'(qos), '1, "QOS beside EVICT_QOS_THRESHOLD");
+      end
+      set_qos_threshold(0);
+      for (int i = 0; i < 3; i++) begin
+        filler[i] = blk(1, 20, 64'h7010 + i);
+      end
+      send(0, OP_WRITE, victim, 40);
+      foreach (filler[i]) begin
+        send(0, OP_FILL, filler[i], 1);
+      end
+      send(1, OP_WRITE, held, 100);
+      send(1, OP_WRITE, odd, 101);
+      wait_quiet();
+
+      foreach (thresholds[k]) begin
+        logic [42:0] install = blk(3, 40 + k, 64'h7200 + k);
+        logic [42:0] next = blk(1, 20, 64'h7001 + k);
+        int unsigned occupancy = (40 + read_beats[k]) / 2;
+        int unsigned payload = 0;
+        int unsigned descriptor = 0;
+        int unsigned installs_ahead = 0;
+        logic [3:0]  expected;
+        bit          decided;
+        int unsigned low;
+        longint unsigned released;
+        longint unsigned start;
+
+        step($sformatf("eviction at an occupancy of %0d units and THRESHOLD %0d, %s", occupancy, thresholds[k],
+                       names[k]));
+
+        // Every way is referenced, so the miss ages the set and evicts the
+        // dirty block in way 0
+        foreach (filler[i]) begin
+          send(i % 2, OP_READ, filler[i]);
+        end
+        wait_quiet();
+        set_qos_threshold(thresholds[k]);
+        collected.delete();
+        collect_writes = 1;
+        u_noc.hold_addresses = 1;
+        u_sink.stall = 1;
+        writes = u_noc.w_count;
+        send(0, OP_WRITE, install, 100);
+        start = core_cycle;
+        while (u_noc.w_count < writes + 100 && core_cycle - start < 4000) begin
+          @(posedge core_sample);
+        end
+        cycles(20);
+        reads = u_noc.r_count;
+        send(0, OP_WRITE, next, 40);
+        wait_read_beats(reads + 40, "victim payload in egress staging");
+        send(0, OP_READ, (read_beats[k] == 101) ? odd : held);
+        wait_read_beats(reads + 40 + read_beats[k], "victim and READ payload in egress staging");
+        reg_expect(REG_STAGING, (40 + read_beats[k]) << 16, 32'h03FF_0000, "egress staging behind the eviction");
+        released = core_cycle;
+        u_noc.hold_addresses = 0;
+        start = core_cycle;
+        while (!collected.size() || collected[collected.size() - 1].address[39:13] != ring_desc_base) begin
+          @(posedge core_sample);
+          if (core_cycle - start > 4000) begin
+            cbc_report::fail("case", "no descriptor written 4000 cycles after the release");
+            break;
+          end
+        end
+        u_sink.stall = 0;
+        send(1, OP_READ, victim);
+        wait_quiet();
+        ring_service();
+        collect_writes = 0;
+
+        foreach (collected[i]) begin
+          if (collected[i].address[39:22] == ring_base && payload == 0) begin
+            payload = i + 1;
+          end else if (collected[i].address[39:13] == ring_desc_base && descriptor == 0) begin
+            descriptor = i + 1;
+          end else if (region_of(collected[i].address) == 3 && payload == 0) begin
+            installs_ahead++;
+          end
+        end
+        if (payload == 0 || descriptor == 0) begin
+          cbc_report::fail("case", "no eviction payload and descriptor burst were written");
+          continue;
+        end
+        if (installs_ahead != 2 || collected[payload - 1].valid_cycle <= released) begin
+          cbc_report::fail("case", $sformatf("the payload burst was shown at cycle %0d, after %0d install bursts, before the release at cycle %0d",
+                                             collected[payload - 1].valid_cycle, installs_ahead, released));
+        end
+
+        expected = (stepping_b && thresholds[k] != 0 && occupancy > thresholds[k]) ? 4'hF : qos[7:4];
+        if (collected[payload - 1].qos != expected) begin
+          cbc_report::fail("qos", $sformatf("eviction payload AWQOS %0d at an occupancy of %0d units and THRESHOLD %0d, expected %0d",
+                                            collected[payload - 1].qos, occupancy, thresholds[k], expected));
+        end
+
+        // The descriptor is queued after payload beats have left, and the
+        // stalled stream_out lets at most FLIGHT_BEATS of the READ leave, so
+        // it is judged only where that whole range lies on one side of the
+        // threshold
+        low = (read_beats[k] - FLIGHT_BEATS) / 2;
+        decided = 1;
+        if (!stepping_b || thresholds[k] == 0 || thresholds[k] >= occupancy) begin
+          expected = qos[7:4];
+        end else if (thresholds[k] < low) begin
+          expected = 4'hF;
+        end else begin
+          decided = 0;
+        end
+        if (decided && collected[descriptor - 1].qos != expected) begin
+          cbc_report::fail("qos", $sformatf("descriptor AWQOS %0d at an occupancy of %0d to %0d units and THRESHOLD %0d, expected %0d",
+                                            collected[descriptor - 1].qos, low, occupancy, thresholds[k], expected));
+        end
+        expect_last(victim, ST_MISS, "READ of the evicted block");
+        victim = next;
+      end
+
+      // A READ held on stream_out keeps the egress occupancy still
+      step("install writes keep QOS[3:0] with the occupancy at, below and above THRESHOLD");
+      u_sink.stall = 1;
+      reads = u_noc.r_count;
+      send(1, OP_READ, held);
+      wait_read_beats(reads + 100, "READ payload in egress staging");
+      reg_read(REG_STAGING, staging);
+      for (int k = 0; k < 3; k++) begin
+        int unsigned occupancy = staging[25:17];
+        longint unsigned start = core_cycle;
+        set_qos_threshold((k == 0) ? occupancy : (k == 1) ? occupancy + 1 : occupancy - 1);
+        collected.delete();
+        collect_writes = 1;
+        x = blk(3, 80 + k, 64'h7300 + k);
+        send(0, OP_WRITE, x, 100);
+        while (collected.size() < 2 && core_cycle - start < 4000) begin
+          @(posedge core_sample);
+        end
+        collect_writes = 0;
+        if (collected.size() < 2) begin
+          cbc_report::fail("case", "the install bursts were not written while the READ was held");
+        end
+        foreach (collected[i]) begin
+          if (region_of(collected[i].address) != 3 || collected[i].qos != qos[3:0]) begin
+            cbc_report::fail("qos", $sformatf("write at 0x%010h with AWQOS %0d at an occupancy of %0d units and THRESHOLD %0d, expected an install with %0d",
+                                              collected[i].address, collected[i].qos, occupancy, qos_threshold,
+                                              qos[3:0]));
+          end
+        end
+        reg_expect(REG_STAGING, staging, 32'h03FF_0000, "egress staging while the READ is held");
+      end
+      u_sink.stall = 0;
+      wait_quiet();
+      set_qos_threshold(0);
+    endtask
+
+    // -------------------------------------------------------------------------
+    // test=evict_qos_trace: AWQOS of every write burst under random traffic
+    // -------------------------------------------------------------------------
+    // A slow stream_out lets READ hits fill egress staging while evictions
+    // are written. Each write burst is printed as a CSV row.
+    task automatic test_evict_qos_trace();
+      int unsigned thresholds[$] = '{0, 8, 24, 48, 96};
+      int unsigned requests = 300;
+      watchdog_cycles = 1000000;
+      void'($value$plusargs("requests=%d", requests));
+      build_pool(6, 8);
+      start_up();
+      $display("CSV evict_qos stepping,kind,awvalid_cycle,aw_handshake_cycle,beats,awqos,qos_field,threshold,occupancy_low_units,occupancy_high_units,expected");
+      qos_rows = 1;
+      foreach (thresholds[i]) begin
+        step($sformatf("random traffic with THRESHOLD %0d", thresholds[i]));
+        set_qos_threshold(thresholds[i]);
+        profile(90, 20, 25, 100, 100);
+        random_traffic(requests);
+        wait_quiet();
+        ring_service();
+        check_all_slices();
+      end
+      profile(100, 0, 100, 100, 100);
+      ring_service();
+      wait_quiet();
+      ring_service();
+      qos_rows = 0;
+      model.final_ring_check();
+      check_all_slices();
+      cbc_report::note($sformatf("eviction bursts judged: %0d base, %0d raised, %0d either", qos_judged[0], qos_judged[1],
+                                 qos_judged[2]));
+      if (stepping_b && (qos_judged[0] == 0 || qos_judged[1] == 0)) begin
+        cbc_report::fail("case", "the trace holds no eviction burst judged base or none judged raised");
+      end
+    endtask
+
     // -------------------------------------------------------------------------
     // test=ecc: SEC-DED correction and detection by error injection
     // -------------------------------------------------------------------------
@@ -3807,6 +4211,8 @@ module cbc_tb;
       "random":     bench.test_random();
       "best_fit":   bench.test_best_fit();
       "fragmentation": bench.test_fragmentation();
+      "evict_qos":  bench.test_evict_qos();
+      "evict_qos_trace": bench.test_evict_qos_trace();
       default:      cbc_report::fail("bench", $sformatf("no test named %s", test));
     endcase
 
diff --git a/tb/cbc_tb_pkg.sv b/tb/cbc_tb_pkg.sv
index 88f8d3d..ff5bf5f 100644
--- a/tb/cbc_tb_pkg.sv
+++ b/tb/cbc_tb_pkg.sv
@@ -176,6 +176,13 @@ package cbc_tb_pkg;
     logic [3:0]           qos;
     logic [DATA_BITS-1:0] beats[$];
     longint unsigned      cycle;
+
+    // Write address timing: AWVALID first seen for the burst, its handshake,
+    // and the handshake of the burst two ahead of it
+    longint unsigned      valid_cycle;
+    longint unsigned      address_cycle;
+    longint unsigned      queued_from;
+    longint unsigned      beat_cycles[$];
   endclass
 
   // Register access and bench step, each done by one service process
@@ -217,6 +224,7 @@ package cbc_tb_pkg;
   localparam logic [11:0] REG_QOS            = 12'h064;
   localparam logic [11:0] REG_NOC_ERRORS     = 12'h068;
   localparam logic [11:0] REG_STAGING        = 12'h06C;
+  localparam logic [11:0] REG_QOS_THRESHOLD  = 12'h070;
   localparam logic [11:0] REG_SLICE_STATUS   = 12'h080;
   localparam logic [11:0] REG_INJECT_LO      = 12'h084;
   localparam logic [11:0] REG_INJECT_HI      = 12'h088;
diff --git a/tb/tb.mk b/tb/tb.mk
index ba91a4a..553f706 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -84,7 +84,8 @@ TRACE_DIR   := $(TB_BUILD)/trace
 TRACE_RTL_A ?=
 TRACE_BIN_A := $(TRACE_DIR)/obj_a/bench
 TRACE_RUNS  := fragmentation_b:B:fragmentation:+test=fragmentation \
-               fragmentation_a:A:fragmentation:+test=fragmentation+stepping=A
+               fragmentation_a:A:fragmentation:+test=fragmentation+stepping=A \
+               evict_qos_b:B:evict_qos:+test=evict_qos_trace
 
 .PHONY: trace
 
