ECO 1, stepping B bench
Made with git diff of tb/, design.json and designs/ from b9324a2 to 2e056db Stepping B bench, ECO 1: best-fit split rule in the model, best_fit run and fragmentation trace
on branch eco-bench. Applied by eco/eco.mk after eco1_best_fit.patch.
The run list's path was then changed by hand from tb/runs.txt to
tests/cases/runs.txt, where the project's test inputs stand.
The split install-rate limit of stepping B (BEST_FIT_SPLIT_CYCLES in the
model and its use in the frames run) was then added by hand.
The best_fit run was then moved by hand from slice 1 to slice 2.

diff --git a/design.json b/design.json
index 2447251..71fbc7f 100644
--- a/design.json
+++ b/design.json
@@ -95,7 +95,7 @@
       "+test=fab_reset",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=best_fit"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/cbc_slice.json b/designs/cbc_slice.json
index d97a17f..b4f4cd3 100644
--- a/designs/cbc_slice.json
+++ b/designs/cbc_slice.json
@@ -83,7 +83,7 @@
       "+test=fab_reset",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=best_fit"
     ],
     "instance": "dut.u_slice0"
   },
diff --git a/tb/cbc_ref_model.sv b/tb/cbc_ref_model.sv
index db0097e..fc9fa58 100644
--- a/tb/cbc_ref_model.sv
+++ b/tb/cbc_ref_model.sv
@@ -92,6 +92,10 @@ package cbc_ref_model;
   // Cycles between WRITE or FILL misses in a stream
   localparam int POP_INSTALL_CYCLES    = 2;
   localparam int SPLIT_INSTALL_CYCLES  = 5;
+  // Best fit sends the remainders of a one-unit stream to empty classes,
+  // whose push takes one cycle, so the split's own three cycles set the
+  // rate
+  localparam int BEST_FIT_SPLIT_CYCLES = 3;
   localparam int VICTIM_INSTALL_CYCLES = 2;
 
   // Only READs issued before a WRITE's install step, and one more, may send
@@ -209,6 +213,16 @@ package cbc_ref_model;
       return 0;
     endfunction
 
+    // Smallest class above the asked one that is on its list for certain
+    function int smallest_landed_above(int units);
+      for (int c = units + 1; c <= CLASSES; c++) begin
+        if (landed_count[c] > 0) begin
+          return c;
+        end
+      end
+      return 0;
+    endfunction
+
     function int largest_any();
       for (int c = CLASSES; c >= 1; c--) begin
         if (landed_count[c] + pending_count[c] > 0) begin
@@ -295,14 +309,24 @@ package cbc_ref_model;
                                             what, frame, units, start, size));
         return 1;
       end
+      // A frame still pending may have reached its list before the search,
+      // so only frames on their lists for certain bound the split class.
       if (check_rule && size != units) begin
+        int smallest = smallest_landed_above(units);
         if (landed_count[units] > 0) begin
           cbc_report::fail("split", $sformatf("%s: a %0d-unit frame was split although class %0d holds %0d frames",
                                               what, size, units, landed_count[units]));
-        end else if (size < largest_landed()) begin
+        end else if (stepping_b && smallest > 0 && size > smallest) begin
+          cbc_report::fail("split", $sformatf("%s: class %0d was split, not the smallest nonempty class %0d above class %0d",
+                                              what, size, smallest, units));
+        end else if (!stepping_b && size < largest_landed()) begin
           cbc_report::fail("split", $sformatf("%s: class %0d was split, not the largest nonempty class %0d",
                                               what, size, largest_landed()));
         end
+        if (stepping_b && frame != start) begin
+          cbc_report::fail("split", $sformatf("%s: frame %0d is not the first unit of the split %0d-unit frame %0d",
+                                              what, frame, size, start));
+        end
       end
       remove_free(start);
       if (size != units) begin
diff --git a/tb/cbc_tb.sv b/tb/cbc_tb.sv
index 9480578..22320fd 100644
--- a/tb/cbc_tb.sv
+++ b/tb/cbc_tb.sv
@@ -320,6 +320,7 @@ module cbc_tb;
   cbc_model         model;
   cbc_random        random;
   string            test;
+  string            stepping = "B";
   longint unsigned  seed = 1;
   longint unsigned  watchdog_cycles = 200000;
   bit               trace;
@@ -2199,16 +2200,19 @@ module cbc_tb;
         logic [42:0] odd[SLICES][$];
 
         // A two-unit block rewritten with one beat frees its second unit,
-        // and one-unit FILLs then take every one-unit frame
+        // and one-unit FILLs then take every one-unit frame. Best fit also
+        // serves two units from the small frames that earlier steps left,
+        // which may start on odd units, so stepping B writes twice as many.
+        int unsigned pairs = stepping_b ? 16 : 8;
         for (int s = 0; s < SLICES; s++) begin
-          for (int i = 0; i < 8; i++) begin
-            send((s + i) % 2, OP_WRITE, blk(s, 100 + i, 64'hA00 + i), 65);
+          for (int i = 0; i < pairs; i++) begin
+            send((s + i) % 2, OP_WRITE, blk(s, (i < 8) ? 100 + i : 132 + i, 64'hA00 + i), 65);
           end
         end
         wait_quiet();
         for (int s = 0; s < SLICES; s++) begin
-          for (int i = 0; i < 8; i++) begin
-            send((s + i) % 2, OP_WRITE, blk(s, 100 + i, 64'hA00 + i), 1);
+          for (int i = 0; i < pairs; i++) begin
+            send((s + i) % 2, OP_WRITE, blk(s, (i < 8) ? 100 + i : 132 + i, 64'hA00 + i), 1);
           end
         end
         wait_quiet();
@@ -2393,7 +2397,8 @@ module cbc_tb;
         for (int i = 0; i < 64; i++) begin
           installs.push_back(blk(1, i, 64'hE00 + i));
         end
-        install_window("one-unit FILLs that split a frame", installs, SPLIT_INSTALL_CYCLES);
+        install_window("one-unit FILLs that split a frame", installs,
+                       stepping_b ? BEST_FIT_SPLIT_CYCLES : SPLIT_INSTALL_CYCLES);
         foreach (installs[i]) begin
           send(i % 2, OP_INVALIDATE, installs[i]);
         end
@@ -2453,6 +2458,10 @@ module cbc_tb;
       end
       wait_quiet();
       check_all_slices();
+      if (stepping_b) begin
+        frames_best_fit();
+        return;
+      end
       for (int s = 0; s < SLICES; s++) begin
         if (model.slices[s].largest_landed() != 6) begin
           cbc_report::fail("case", $sformatf("largest free class of slice %0d is %0d, the case needs 6", s,
@@ -2561,6 +2570,309 @@ module cbc_tb;
       check_all_slices();
     endtask
 
+    // Under best fit the one-unit installs split class 8 only while every
+    // smaller class is empty, so most class 8 frames stay whole. The cases
+    // that need no large frame free are made in test best_fit, because the
+    // lists get there only by 5-unit installs into every class 8 frame.
+    task automatic frames_best_fit();
+      logic [42:0] l = blk(0, 7, 64'hD00);
+      for (int s = 0; s < SLICES; s++) begin
+        cbc_report::note($sformatf("slice %0d free lists after the one-unit installs: %s", s, lists_text(s)));
+        if (model.slices[s].landed_count[CLASSES] < 256) begin
+          cbc_report::fail("split", $sformatf("slice %0d keeps only %0d class 8 frames after 1023 one-unit installs",
+                                              s, model.slices[s].landed_count[CLASSES]));
+        end
+      end
+
+      step("every unit of slice 0 freed, then rebuilt");
+      for (int set = 0; set < SETS; set++) begin
+        for (int way = 0; way < WAYS; way++) begin
+          if (model.slices[0].ways[set][way].valid) begin
+            send(way % 2, OP_INVALIDATE, blk(0, set, model.slices[0].ways[set][way].tag));
+          end
+        end
+        throttle(6);
+      end
+      wait_quiet();
+      check_slice(0);
+      reg_write(slice_reg(REG_REBUILD, 0), 1);
+      model.slices[0].rebuild();
+      reg_expect(slice_reg(REG_REBUILD, 0), 1, '1, "rebuild of the empty slice");
+      send(0, OP_WRITE, l, 449);
+      send(1, OP_READ, l, 1, 2);
+      wait_quiet();
+      expect_last(l, ST_HIT, "READ after the rebuild");
+      expect_lists(0, "8:511", "after the rebuild and one 8-unit install");
+      reg_write(slice_reg(REG_REBUILD, 0), 1);
+      reg_expect(slice_reg(REG_REBUILD, 0), 2, '1, "rebuild of a slice that holds a block");
+      check_all_slices();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // Free lists of a slice
+    // -------------------------------------------------------------------------
+    // Frames on each list, as "class:frames" for every nonempty class
+    function automatic string lists_text(int unsigned s);
+      string text = "";
+      for (int c = 1; c <= CLASSES; c++) begin
+        if (model.slices[s].landed_count[c] > 0) begin
+          text = {text, (text == "") ? "" : " ", $sformatf("%0d:%0d", c, model.slices[s].landed_count[c])};
+        end
+      end
+      return (text == "") ? "none" : text;
+    endfunction
+
+    // Called at a quiet point, when every free frame is on its list
+    function automatic void expect_lists(int unsigned s, string expected, string what);
+      if (lists_text(s) != expected) begin
+        cbc_report::fail("case", $sformatf("%s: free lists of slice %0d hold %s, expected %s", what, s,
+                                           lists_text(s), expected));
+      end
+    endfunction
+
+    function automatic int unsigned beats_of_units(int unsigned units);
+      return 64 * (units - 1) + 1;
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // test=best_fit: split class of an empty asked class (stepping B)
+    // -------------------------------------------------------------------------
+    task automatic test_best_fit();
+      int unsigned s = 2;
+      logic [42:0] x;
+      logic [42:0] six;
+      logic [42:0] big;
+      logic [42:0] five[$];
+      int unsigned fails;
+      int unsigned left;
+
+      // Units asked by each WRITE and the free lists that follow it
+      int unsigned chain_units[$] = '{1, 1, 1, 1, 1, 1, 1, 1, 3, 6, 3, 4, 1, 7, 3};
+      string       chain_lists[$] = '{"7:1 8:511", "6:1 8:511", "5:1 8:511", "4:1 8:511", "3:1 8:511",
+                                      "2:1 8:511", "1:1 8:511", "8:511", "5:1 8:510", "2:1 5:1 8:509",
+                                      "2:2 8:509", "2:2 4:1 8:508", "1:1 2:1 4:1 8:508",
+                                      "1:2 2:1 4:1 8:507", "1:3 2:1 8:507"};
+      watchdog_cycles = 260000;
+      if (!stepping_b) begin
+        cbc_report::fail("bench", "test best_fit checks the split rule of stepping B");
+        return;
+      end
+      start_up();
+
+      step("only class 8 free: a one-unit install splits it");
+      x = blk(s, 1, 64'h100);
+      send(0, OP_WRITE, x, 1);
+      wait_quiet();
+      expect_last(x, ST_INSTALLED, "one-unit install on fresh lists");
+      expect_lists(s, chain_lists[0], "one-unit install on fresh lists");
+      if (frame_of(x) % CLASSES != 0) begin
+        cbc_report::fail("case", $sformatf("the first install got frame %0d, not the first unit of a class 8 frame",
+                                           frame_of(x)));
+      end
+
+      step("empty class served by the smallest larger class while class 8 is free too");
+      for (int i = 1; i < chain_units.size(); i++) begin
+        x = blk(s, 1 + i, 64'h100 + i);
+        send(i % 2, OP_WRITE, x, beats_of_units(chain_units[i]));
+        wait_quiet();
+        expect_last(x, ST_INSTALLED, $sformatf("install %0d of the split chain", i));
+        expect_lists(s, chain_lists[i], $sformatf("%0d-unit install %0d of the split chain", chain_units[i], i));
+        if (i == 9) begin
+          six = x;
+        end
+      end
+      check_slice(s);
+
+      step("a freed frame is split like any other");
+      send(0, OP_INVALIDATE, six);
+      wait_quiet();
+      expect_lists(s, "1:3 2:1 6:1 8:507", "6-unit block invalidated");
+      send(1, OP_WRITE, blk(s, 20, 64'h120), beats_of_units(5));
+      wait_quiet();
+      expect_lists(s, "1:4 2:1 8:507", "5-unit install after the free");
+      send(0, OP_WRITE, blk(s, 21, 64'h121), beats_of_units(2));
+      wait_quiet();
+      expect_lists(s, "1:4 8:507", "2-unit install that pops class 2");
+      send(1, OP_WRITE, blk(s, 22, 64'h122), beats_of_units(2));
+      wait_quiet();
+      expect_lists(s, "1:4 6:1 8:506", "2-unit install that splits class 8");
+      check_slice(s);
+
+      // A 5-unit install leaves 3 units, too few for the next one, so each
+      // takes a class 8 frame of its own.
+      step("5-unit installs take every frame of 5 units and more");
+      big = blk(s, 200, 64'h2000);
+      send(0, OP_WRITE, big, beats_of_units(8));
+      wait_quiet();
+      expect_lists(s, "1:4 6:1 8:505", "8-unit install");
+      left = 0;
+      for (int c = 5; c <= CLASSES; c++) begin
+        left += model.slices[s].landed_count[c];
+      end
+      for (int i = 0; i < left && !cbc_report::finished; i++) begin
+        x = blk(s, 32 + i / WAYS, 64'h3000 + i % WAYS);
+        send(i % 2, OP_WRITE, x, beats_of_units(5));
+        five.push_back(x);
+        throttle(6);
+      end
+      wait_quiet();
+      expect_lists(s, "1:5 3:505", "every frame of 5 units and more taken");
+      check_slice(s);
+
+      step("none free: an 8-unit WRITE with no way to reuse ends with ALLOC_FAIL");
+      x = blk(s, 201, 64'h4000);
+      send(0, OP_WRITE, x, beats_of_units(8));
+      send(1, OP_READ, x, 1, 4);
+      wait_quiet();
+      expect_last(x, ST_MISS, "READ after the refused install");
+      fails = model.slices[s].stat[EV_ALLOC_FAIL];
+      if (fails != 1) begin
+        cbc_report::fail("case", $sformatf("slice %0d counted %0d allocation failures, the case needs 1", s, fails));
+      end
+      expect_lists(s, "1:5 3:505", "after the refused install");
+
+      step("none free: an 8-unit miss reuses the 8-unit way in place although other ways are invalid");
+      x = blk(s, 200, 64'h2001);
+      send(1, OP_WRITE, x, beats_of_units(8));
+      send(0, OP_READ, x, 1, 4);
+      wait_quiet();
+      ring_service();
+      expect_last(x, ST_HIT, "READ of the install by reuse in place");
+      if (frame_of(x) != frame_of(big) || model.slices[s].fallbacks != 1) begin
+        cbc_report::fail("case", $sformatf("the 8-unit install got frame %0d, not frame %0d of the 8-unit way",
+                                           frame_of(x), frame_of(big)));
+      end
+      send(0, OP_READ, big);
+      wait_quiet();
+      expect_last(big, ST_MISS, "READ of the block whose frame was reused");
+
+      step("none free: a 4-unit miss reuses a 5-unit way and frees its last unit");
+      x = blk(s, 32, 64'h4001);
+      send(0, OP_WRITE, x, beats_of_units(4));
+      wait_quiet();
+      ring_service();
+      if (frame_of(x) != frame_of(five[0]) || model.slices[s].fallbacks != 2) begin
+        cbc_report::fail("case", $sformatf("the 4-unit install got frame %0d, not frame %0d of way 0",
+                                           frame_of(x), frame_of(five[0])));
+      end
+      expect_lists(s, "1:6 3:505", "after the 4-unit reuse");
+
+      step("none free: a growing rewrite without a frame removes only its own block");
+      send(1, OP_WRITE, five[5], beats_of_units(8));
+      send(0, OP_READ, five[5], 1, 4);
+      send(0, OP_READ, five[4]);
+      wait_quiet();
+      expect_last(five[5], ST_MISS, "READ after the refused rewrite");
+      expect_last(five[4], ST_HIT, "READ of another 5-unit block of the set");
+      expect_lists(s, "1:6 3:505 5:1", "after the refused rewrite");
+
+      step("none free: a 7-unit WRITE into a set of 5-unit blocks ends with ALLOC_FAIL");
+      x = blk(s, 34, 64'h4002);
+      send(0, OP_WRITE, x, beats_of_units(7));
+      wait_quiet();
+      expect_last(x, ST_ALLOC_FAIL, "7-unit WRITE among 5-unit ways");
+      if (model.slices[s].stat[EV_ALLOC_FAIL] != 3) begin
+        cbc_report::fail("case", "the 7-unit WRITE among 5-unit ways did not end with ALLOC_FAIL");
+      end
+      check_slice(s);
+
+      // The 8-unit block shrinks first, so that no free frame of 8 units
+      // comes back.
+      step("every unit free, no 8-unit frame");
+      send(0, OP_WRITE, blk(s, 200, 64'h2001), beats_of_units(7));
+      wait_quiet();
+      expect_last(blk(s, 200, 64'h2001), ST_UPDATED, "shrinking rewrite of the 8-unit block");
+      for (int set = 0; set < SETS; set++) begin
+        for (int way = 0; way < WAYS; way++) begin
+          if (model.slices[s].ways[set][way].valid) begin
+            send(way % 2, OP_INVALIDATE, blk(s, set, model.slices[s].ways[set][way].tag));
+          end
+        end
+        throttle(6);
+      end
+      wait_quiet();
+      ring_service();
+      check_slice(s);
+      x = blk(s, 7, 64'h4003);
+      send(0, OP_WRITE, x, beats_of_units(8));
+      wait_quiet();
+      expect_last(x, ST_ALLOC_FAIL, "8-unit WRITE with all units free but fragmented");
+
+      step("rebuild restores class 8");
+      reg_write(slice_reg(REG_REBUILD, s), 1);
+      model.slices[s].rebuild();
+      reg_expect(slice_reg(REG_REBUILD, s), 1, '1, "rebuild of the fragmented empty slice");
+      send(0, OP_WRITE, x, beats_of_units(8));
+      send(1, OP_READ, x, 1, 2);
+      wait_quiet();
+      expect_last(x, ST_HIT, "READ after the rebuild");
+      expect_lists(s, "8:511", "after the rebuild and one 8-unit install");
+      ring_service();
+      wait_quiet();
+      model.final_ring_check();
+      check_all_slices();
+    endtask
+
+    // -------------------------------------------------------------------------
+    // test=fragmentation: free lists under a long install and free workload
+    // -------------------------------------------------------------------------
+    // The requests depend on the seed alone, so both steppings get the same
+    // workload. Each sample is printed as a CSV row at a quiet point.
+    task automatic test_fragmentation();
+      int unsigned s = 2;
+      int unsigned requests = 3600;
+      int unsigned every = 100;
+      int unsigned weights[CLASSES] = '{5, 10, 15, 15, 15, 15, 15, 10};
+      watchdog_cycles = 2000000;
+      void'($value$plusargs("requests=%d", requests));
+      start_up();
+      profile(100, 0, 100, 100, 100);
+      fragmentation_row(s, 0, 1);
+
+      for (int done = 0; done < requests && !cbc_report::finished; done += every) begin
+        step($sformatf("fragmentation workload, requests %0d to %0d", done, done + every - 1));
+        for (int i = 0; i < every; i++) begin
+          logic [42:0] block = blk(s, random.below(SETS), 64'h100 + random.below(WAYS));
+          if (random.chance(15)) begin
+            send(i % 2, OP_INVALIDATE, block);
+          end else begin
+            int unsigned pick = random.below(100);
+            int unsigned units = 1;
+            while (units < CLASSES && pick >= weights[units - 1]) begin
+              pick -= weights[units - 1];
+              units++;
+            end
+            send(i % 2, OP_WRITE, block, beats_of_units(units) + random.below(16));
+          end
+          throttle(4);
+        end
+        wait_quiet();
+        ring_service();
+        check_slice(s);
+        fragmentation_row(s, done + every, 0);
+      end
+      check_all_slices();
+    endtask
+
+    function automatic void fragmentation_row(int unsigned s, int unsigned requests, bit header);
+      cbc_slice_model m = model.slices[s];
+      string row;
+      if (header) begin
+        row = "stepping,requests,cycle,held_units,free_units";
+        for (int c = 1; c <= CLASSES; c++) begin
+          row = {row, $sformatf(",free_units_class%0d", c)};
+        end
+        $display("CSV fragmentation %s,largest_free_class,allocations,splits,alloc_fails,fallback_reuses", row);
+      end
+      row = $sformatf("%s,%0d,%0d,%0d,%0d", stepping_b ? "B" : "A", requests, core_cycle, m.held_units(),
+                      m.free_units());
+      for (int c = 1; c <= CLASSES; c++) begin
+        row = {row, $sformatf(",%0d", c * m.landed_count[c])};
+      end
+      $display("CSV fragmentation %s,%0d,%0d,%0d,%0d,%0d", row, m.largest_landed(), m.allocations, m.splits,
+               m.stat[EV_ALLOC_FAIL], m.fallbacks);
+    endfunction
+
     // -------------------------------------------------------------------------
     // test=ring: evictions, the full ring and its descriptors
     // -------------------------------------------------------------------------
@@ -3465,6 +3777,11 @@ module cbc_tb;
       test = "latency";
     end
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("stepping=%s", stepping));
+    if (stepping != "A" && stepping != "B") begin
+      cbc_report::fail("bench", $sformatf("no stepping %s", stepping));
+    end
+    stepping_b = stepping == "B";
     void'($value$plusargs("max_errors=%d", cbc_report::max_errors));
     trace = $test$plusargs("trace");
     cbc_report::test_name = test;
@@ -3475,7 +3792,7 @@ module cbc_tb;
     u_port0.random = new(seed * 7 + 4);
     u_port1.random = new(seed * 7 + 5);
     u_ahb.random = new(seed * 7 + 6);
-    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);
+    $display("test %s seed %0d core period %0.3f ns stepping %s", test, seed, core_period, stepping);
 
     case (test)
       "workload":   bench.test_workload();
@@ -3489,6 +3806,8 @@ module cbc_tb;
       "fab_reset":  bench.test_fab_reset();
       "registers":  bench.test_registers();
       "random":     bench.test_random();
+      "best_fit":   bench.test_best_fit();
+      "fragmentation": bench.test_fragmentation();
       default:      cbc_report::fail("bench", $sformatf("no test named %s", test));
     endcase
 
diff --git a/tb/cbc_tb_pkg.sv b/tb/cbc_tb_pkg.sv
index 59b5f8b..88f8d3d 100644
--- a/tb/cbc_tb_pkg.sv
+++ b/tb/cbc_tb_pkg.sv
@@ -52,6 +52,13 @@ package cbc_tb_pkg;
     endfunction
   endclass
 
+  // ---------------------------------------------------------------------------
+  // Stepping under test
+  // ---------------------------------------------------------------------------
+  // +stepping=A holds stepping A's rules, so that the same runs can be made
+  // on both steppings for comparison.
+  bit stepping_b = 1;
+
   // ---------------------------------------------------------------------------
   // Random numbers
   // ---------------------------------------------------------------------------
diff --git a/tests/cases/runs.txt b/tests/cases/runs.txt
index 11a793a..5a6a745 100644
--- a/tests/cases/runs.txt
+++ b/tests/cases/runs.txt
@@ -10,3 +10,4 @@
 +test=registers
 +test=random +seed=1
 +test=random +seed=2
++test=best_fit
diff --git a/tb/tb.mk b/tb/tb.mk
index 52a96f4..ba91a4a 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -73,3 +73,44 @@ sim-4state:
 	@mkdir -p $(TB_BUILD)
 	@printf '%s\n' --timescale 1ns/1ps $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/files.f
 	$(call simulate,$(TB_BUILD)/files.f,cbc_tb,$(SEED)) +test=$(TEST) $(ARGS) +period_ns=$(TB_PERIOD)
+
+# =============================================================================
+# Stepping traces
+# =============================================================================
+# The bench is also built on stepping A's RTL, which TRACE_RTL_A names by an
+# absolute path, so that both steppings run the same fragmentation workload.
+# Each run prints its table as lines that start with "CSV NAME", and must pass.
+TRACE_DIR   := $(TB_BUILD)/trace
+TRACE_RTL_A ?=
+TRACE_BIN_A := $(TRACE_DIR)/obj_a/bench
+TRACE_RUNS  := fragmentation_b:B:fragmentation:+test=fragmentation \
+               fragmentation_a:A:fragmentation:+test=fragmentation+stepping=A
+
+.PHONY: trace
+
+$(TRACE_BIN_A): $(if $(TRACE_RTL_A),$(patsubst rtl/%,$(TRACE_RTL_A)/%,$(TB_RTL))) $(TB_MODELS) $(TB_FILES)
+	@test -n "$(TRACE_RTL_A)" || { echo "ERROR: TRACE_RTL_A must name the rtl folder of stepping A"; exit 1; }
+	@mkdir -p $(TRACE_DIR)
+	$(TB_VERILATOR) --top-module cbc_tb --Mdir $(TRACE_DIR)/obj_a -o bench \
+	    $(patsubst rtl/%,$(TRACE_RTL_A)/%,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) \
+	    > $(TRACE_DIR)/build_a.log 2>&1 || { tail -30 $(TRACE_DIR)/build_a.log; exit 1; }
+
+trace: $(TB_BIN) $(TRACE_BIN_A)
+	@mkdir -p $(TRACE_DIR)
+	@failed=0; \
+	for run in $(TRACE_RUNS); do \
+	  name=$${run%%:*}; rest=$${run#*:}; \
+	  bin=$(TB_BIN); [ "$${rest%%:*}" = A ] && bin=$(TRACE_BIN_A); rest=$${rest#*:}; \
+	  table=$${rest%%:*}; args=$$(echo "$${rest#*:}" | sed 's/+/ +/g'); \
+	  log=$(TRACE_DIR)/$$name.log; csv=$(TRACE_DIR)/$$name.csv; \
+	  $$bin $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
+	  sed -n "s/^CSV $$table //p" $$log > $$csv; \
+	  last=$$(grep -v -E '^(FIGURE |CSV |- |\s*$$)' $$log | tail -1); \
+	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && [ $$(wc -l < $$csv) -gt 1 ]; then \
+	    printf 'PASS  %-18s %6d rows  %s\n' "$$name" $$(($$(wc -l < $$csv) - 1)) "$$csv"; \
+	  else \
+	    printf 'FAIL  %-18s %s\n' "$$name" "$$(grep -m1 '^ERROR' $$log)"; \
+	    failed=1; \
+	  fi; \
+	done; \
+	exit $$failed
