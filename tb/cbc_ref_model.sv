// -----------------------------------------------------------------------------
// cbc_ref_model.sv
// Transaction model of the cache, used as scoreboard
// -----------------------------------------------------------------------------
package cbc_ref_model;

  import cbc_pkg::*;
  import cbc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Accepted request
  // ---------------------------------------------------------------------------
  class cbc_request;
    int unsigned     seq;
    bit              port;
    longint unsigned cycle;
    op_t             op;
    int unsigned     id;
    int unsigned     beats_m1;
    logic [42:0]     block;
    int unsigned     slice;
    int unsigned     set;
    longint unsigned tag;
    int              version = -1;

    bit              has_response;
    logic [31:0]     response;
    longint unsigned response_cycle;

    int unsigned     landed_parts[$];
    int unsigned     landed_units[$];

    bit              read_hit;
    int              read_version;
    int unsigned     read_beats_m1;
    bit              stream_seen;

    function string text();
      return $sformatf("%s id %0d port %0d block 0x%011h (slice %0d set %0d) beats %0d accepted at cycle %0d",
                       op_name(op), id, port, block, slice, set, beats_m1 + 1, cycle);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Tag way and eviction
  // ---------------------------------------------------------------------------
  typedef struct {
    bit              valid;
    bit              dirty;
    bit              referenced;
    longint unsigned tag;
    int unsigned     beats_m1;
    int              frame;
    int              version;
    int              ecc;
  } way_t;

  class cbc_eviction;
    int unsigned     slice;
    logic [42:0]     block;
    int unsigned     beats_m1;
    int              version;
    int unsigned     occurrence;
    string           cause;
  endclass

  class cbc_ring_entry;
    int unsigned          slot;
    int unsigned          slice;
    logic [42:0]          block;
    int unsigned          beats_m1;
    logic [DATA_BITS-1:0] beats[$];
    bit                   matched;
  endclass

  function automatic int unsigned units_of_beats(int unsigned beats_m1);
    return (beats_m1 >> 6) + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Timing rules
  // ---------------------------------------------------------------------------
  // Cycle after the release of core_rst_n in which the ports are first ready
  localparam int FIRST_READY_CYCLE     = 262;

  // Cycles with no issue after the one that takes REBUILD_s
  localparam int REBUILD_HOLD_CYCLES   = 258;

  // Issue at S0 to rsp_valid at the lookup port
  localparam int ISSUE_RESPONSE_CYCLES = 7;

  // Cycles between WRITE or FILL misses in a stream
  localparam int POP_INSTALL_CYCLES    = 2;
  localparam int SPLIT_INSTALL_CYCLES  = 5;
  localparam int VICTIM_INSTALL_CYCLES = 2;

  // Only READs issued before a WRITE's install step, and one more, may send
  // their commands ahead of its INSTALL. With the WRITE alone in the entries
  // of its slice that is about a dozen, so 16 bounds it with some room.
  localparam int LATER_READS_AHEAD     = 16;

  // Acceptance to rsp_valid of a WRITE or FILL miss into a free way of an
  // idle slice, popped from a class that holds a frame
  localparam int MISS_RESPONSE_CYCLES  = 13;

  // Push engine cycles for a frame put on an empty class and behind a tail
  localparam int EMPTY_PUSH_CYCLES     = 1;
  localparam int TAIL_PUSH_CYCLES      = 4;

  // SLICE_STATUS read against a timed free (latency run)
  localparam int PUSH_STATUS_FABRIC_CYCLES = 4;
  localparam int PUSH_LEAD_FIRST       = 7;
  localparam int PUSH_LEAD_LAST        = 30;

  // NoC write response latency of the burst order case (ring run)
  localparam int BURST_ORDER_RESPONSE_CYCLES = 600;

  // ---------------------------------------------------------------------------
  // One slice
  // ---------------------------------------------------------------------------
  class cbc_slice_model;
    int unsigned     slice;
    way_t            ways[SETS][WAYS];

    // Free frames by first unit. A frame freed or split off since the last
    // quiet point may not be on its list yet, so it is marked pending.
    int              free_size[int];
    bit              free_pending[int];
    int              landed_count[CLASSES+1];
    int              pending_count[CLASSES+1];
    int              lost_units;

    // Allocations whose units are only freed by a later request, which the
    // design may serve first because frees can overtake waiting entries
    cbc_request      deferred[$];
    int              deferred_frame[$];

    bit              inject_armed;
    logic [63:0]     inject_mask;

    longint unsigned stat[EVENTS];
    longint unsigned ecc_errors;
    int unsigned     allocations;
    int unsigned     splits;
    int unsigned     fallbacks;
    int unsigned     undecided;

    function new(int unsigned number);
      slice = number;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          ways[s][w] = '{valid: 0, dirty: 0, referenced: 0, tag: 0, beats_m1: 0, frame: -1, version: -1, ecc: 0};
        end
      end
      lost_units = 0;
      inject_armed = 0;
      inject_mask = '0;
      deferred.delete();
      deferred_frame.delete();
      for (int k = 0; k < EVENTS; k++) begin
        stat[k] = 0;
      end
      ecc_errors = 0;
      rebuild();
    endfunction

    function void rebuild();
      free_size.delete();
      free_pending.delete();
      for (int c = 0; c <= CLASSES; c++) begin
        landed_count[c] = 0;
        pending_count[c] = 0;
      end
      for (int f = 0; f < UNITS; f += CLASSES) begin
        free_size[f] = CLASSES;
        free_pending[f] = 0;
      end
      landed_count[CLASSES] = UNITS / CLASSES;
    endfunction

    // -------------------------------------------------------------------------
    // Free frames
    // -------------------------------------------------------------------------
    function int free_units();
      int total = 0;
      for (int c = 1; c <= CLASSES; c++) begin
        total += c * (landed_count[c] + pending_count[c]);
      end
      return total;
    endfunction

    function int held_units();
      int total = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (ways[s][w].valid) begin
            total += units_of_beats(ways[s][w].beats_m1);
          end
        end
      end
      return total;
    endfunction

    function bit empty();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (ways[s][w].valid) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function int largest_landed();
      for (int c = CLASSES; c >= 1; c--) begin
        if (landed_count[c] > 0) begin
          return c;
        end
      end
      return 0;
    endfunction

    function int largest_any();
      for (int c = CLASSES; c >= 1; c--) begin
        if (landed_count[c] + pending_count[c] > 0) begin
          return c;
        end
      end
      return 0;
    endfunction

    function void insert_free(int start, int size, bit pending);
      free_size[start] = size;
      free_pending[start] = pending;
      if (pending) begin
        pending_count[size]++;
      end else begin
        landed_count[size]++;
      end
    endfunction

    function void remove_free(int start);
      int size = free_size[start];
      if (free_pending[start]) begin
        pending_count[size]--;
      end else begin
        landed_count[size]--;
      end
      free_size.delete(start);
      free_pending.delete(start);
    endfunction

    // Start of the free frame that holds unit, or -1. Verilator's prev()
    // finds nothing for an index that the array does not hold, so the
    // CLASSES starts that can cover the unit are looked up one by one.
    function int free_frame_at(int unit);
      for (int start = unit; start >= 0 && start > unit - CLASSES; start--) begin
        if (free_size.exists(start)) begin
          return (start + free_size[start] > unit) ? start : -1;
        end
      end
      return -1;
    endfunction

    function bit overlaps_free(int start, int last);
      for (int unit = start; unit <= last; unit++) begin
        if (free_frame_at(unit) >= 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void add_free(int start, int size, string cause);
      int last = start + size - 1;
      if (size < 1 || size > CLASSES || start < 0 || last >= UNITS) begin
        cbc_report::fail("model", $sformatf("slice %0d frees a bad range %0d+%0d (%s)", slice, start, size, cause));
        return;
      end
      if (overlaps_free(start, last)) begin
        cbc_report::fail("frame", $sformatf("slice %0d frees units %0d to %0d, which are free already (%s)",
                                            slice, start, last, cause));
        return;
      end
      insert_free(start, size, 1);
      retry_deferred();
    endfunction

    // Take units frame .. frame+units-1 for an allocation of the asked class.
    // Returns 1 when taken, 0 when those units are not free yet, and fails on
    // a choice the allocator's rules forbid.
    function bit take_frame(int frame, int units, bit check_rule, string what);
      int start = free_frame_at(frame);
      int size;
      bit pending;
      if (start < 0) begin
        return 0;
      end
      size = free_size[start];
      pending = free_pending[start];
      if (frame + units > start + size) begin
        return 0;
      end
      if (frame != start && frame + units != start + size) begin
        cbc_report::fail("frame", $sformatf("%s: frame %0d of %0d units lies inside free frame %0d of %0d units, not at one end",
                                            what, frame, units, start, size));
        return 1;
      end
      if (check_rule && size != units) begin
        if (landed_count[units] > 0) begin
          cbc_report::fail("split", $sformatf("%s: a %0d-unit frame was split although class %0d holds %0d frames",
                                              what, size, units, landed_count[units]));
        end else if (size < largest_landed()) begin
          cbc_report::fail("split", $sformatf("%s: class %0d was split, not the largest nonempty class %0d",
                                              what, size, largest_landed()));
        end
      end
      remove_free(start);
      if (size != units) begin
        splits++;
        if (frame == start) begin
          insert_free(start + units, size - units, 1);
        end else begin
          insert_free(start, size - units, 1);
        end
      end
      allocations++;
      return 1;
    endfunction

    function void retry_deferred();
      for (int i = 0; i < deferred.size(); i++) begin
        if (take_frame(deferred_frame[i], units_of_beats(deferred[i].beats_m1), 0, deferred[i].text())) begin
          deferred.delete(i);
          deferred_frame.delete(i);
          i--;
        end
      end
    endfunction

    // Every free frame is on its list once the slice is idle
    function void quiet();
      int keys[$];
      foreach (free_pending[key]) begin
        if (free_pending[key]) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        int size = free_size[keys[i]];
        free_pending[keys[i]] = 0;
        pending_count[size]--;
        landed_count[size]++;
      end
      foreach (deferred[i]) begin
        cbc_report::fail("frame", $sformatf("slice %0d: frame %0d given to %s was never free",
                                            slice, deferred_frame[i], deferred[i].text()));
      end
      deferred.delete();
      deferred_frame.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Tag writes and error injection
    // -------------------------------------------------------------------------
    function void tag_write(int unsigned set, int unsigned way);
      if (inject_armed) begin
        int bits = $countones(inject_mask);
        inject_armed = 0;
        if (bits == 1) begin
          ways[set][way].ecc = 1;
        end else if (bits > 1) begin
          ways[set][way].ecc = 2;
        end
      end
    endfunction

    function void arm(logic [63:0] mask);
      inject_armed = 1;
      inject_mask = mask;
    endfunction

    // -------------------------------------------------------------------------
    // One request, in the slice's acceptance order
    // -------------------------------------------------------------------------
    function void execute(cbc_request r, ref cbc_eviction evictions[$], ref int unsigned eviction_count[logic [44:0]]);
      int unsigned status = r.response[19:17];
      int unsigned frame  = r.response[14:3];
      int unsigned units  = r.response[2:0] + 1;
      int          hit_way = -1;
      bit          uncorrectable = 0;
      int unsigned set = r.set;
      string       what = r.text();

      stat[EV_LOOKUP]++;

      // Tag read, correction and scrub
      for (int w = 0; w < WAYS; w++) begin
        if (ways[set][w].ecc == 1) begin
          stat[EV_CORRECTED]++;
          ways[set][w].ecc = 0;
          tag_write(set, w);
        end else if (ways[set][w].ecc == 2) begin
          stat[EV_UNCORRECTED]++;
          uncorrectable = 1;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (ways[set][w].valid && ways[set][w].ecc == 0 && ways[set][w].tag == r.tag) begin
          hit_way = w;
        end
      end

      if (r.response[16:15] != 2'(r.slice)) begin
        cbc_report::fail("response", $sformatf("%s: slice field %0d, expected %0d", what, r.response[16:15], r.slice));
      end
      if (status != ST_HIT && status != ST_INSTALLED && status != ST_UPDATED && r.response[14:0] != 0) begin
        cbc_report::fail("response", $sformatf("%s: %s with frame %0d and units_m1 %0d, expected zero",
                                               what, status_name(status), frame, units - 1));
      end

      if (hit_way < 0 && uncorrectable) begin
        expect_status(r, ST_ECC_ERROR);
        ecc_errors++;
        if (r.op == OP_INVALIDATE) begin
          for (int w = 0; w < WAYS; w++) begin
            if (ways[set][w].ecc == 2) begin
              if (ways[set][w].valid) begin
                lost_units += units_of_beats(ways[set][w].beats_m1);
              end
              ways[set][w].valid = 0;
              ways[set][w].ecc = 0;
              tag_write(set, w);
            end
          end
        end
        return;
      end

      case (r.op)
        OP_READ: begin
          if (hit_way >= 0) begin
            expect_hit(r, ST_HIT, ways[set][hit_way]);
            stat[EV_HIT]++;
            r.read_hit = 1;
            r.read_version = ways[set][hit_way].version;
            r.read_beats_m1 = ways[set][hit_way].beats_m1;
            if (!ways[set][hit_way].referenced) begin
              ways[set][hit_way].referenced = 1;
              tag_write(set, hit_way);
            end
          end else begin
            expect_status(r, ST_MISS);
            stat[EV_MISS]++;
          end
        end

        OP_INVALIDATE: begin
          if (hit_way >= 0) begin
            expect_hit(r, ST_HIT, ways[set][hit_way]);
            stat[EV_HIT]++;
            ways[set][hit_way].valid = 0;
            tag_write(set, hit_way);
            add_free(ways[set][hit_way].frame, units_of_beats(ways[set][hit_way].beats_m1), what);
          end else begin
            expect_status(r, ST_MISS);
            stat[EV_MISS]++;
          end
        end

        OP_FILL: begin
          if (hit_way >= 0) begin
            expect_hit(r, ST_HIT, ways[set][hit_way]);
            stat[EV_HIT]++;
          end else begin
            install(r, 0, evictions, eviction_count);
          end
        end

        default: begin
          if (hit_way >= 0) begin
            stat[EV_HIT]++;
            rewrite(r, hit_way);
          end else begin
            install(r, 1, evictions, eviction_count);
          end
        end
      endcase
    endfunction

    function void expect_status(cbc_request r, int unsigned expected);
      int unsigned status = r.response[19:17];
      if (status != expected) begin
        cbc_report::fail("status", $sformatf("%s: got %s, expected %s", r.text(), status_name(status), status_name(expected)));
      end
    endfunction

    function void expect_hit(cbc_request r, int unsigned expected, way_t way);
      int unsigned frame = r.response[14:3];
      int unsigned units_m1 = r.response[2:0];
      expect_status(r, expected);
      if (frame != way.frame || units_m1 != (way.beats_m1 >> 6)) begin
        cbc_report::fail("frame", $sformatf("%s: got frame %0d units_m1 %0d, the block holds frame %0d units_m1 %0d",
                                            r.text(), frame, units_m1, way.frame, way.beats_m1 >> 6));
      end
    endfunction

    // Rewrite of a block that hit
    function void rewrite(cbc_request r, int way);
      int unsigned status = r.response[19:17];
      int unsigned frame = r.response[14:3];
      int unsigned units_m1 = r.response[2:0];
      int unsigned old_units = units_of_beats(ways[r.set][way].beats_m1);
      int unsigned new_units = units_of_beats(r.beats_m1);
      string what = r.text();

      if (new_units <= old_units) begin
        way_t expected = ways[r.set][way];
        expected.beats_m1 = r.beats_m1;
        expect_hit(r, ST_UPDATED, expected);
        if (new_units < old_units) begin
          add_free(ways[r.set][way].frame + new_units, old_units - new_units, what);
        end
      end else if (status == ST_ALLOC_FAIL) begin
        if (largest_landed() >= new_units) begin
          cbc_report::fail("status", $sformatf("%s: growing rewrite got ALLOC_FAIL with a free %0d-unit frame on the lists",
                                               what, largest_landed()));
        end
        stat[EV_ALLOC_FAIL]++;

        // The refused data is newer than the cached copy, so the copy goes
        // without an eviction
        ways[r.set][way].valid = 0;
        tag_write(r.set, way);
        add_free(ways[r.set][way].frame, old_units, what);
        return;
      end else begin
        if (status != ST_UPDATED || units_m1 != new_units - 1) begin
          cbc_report::fail("status", $sformatf("%s: got %s units_m1 %0d, expected UPDATED units_m1 %0d in a new frame",
                                               what, status_name(status), units_m1, new_units - 1));
          return;
        end
        if (largest_any() < new_units) begin
          undecided++;
        end
        if (!take_frame(frame, new_units, 1, what)) begin
          deferred.push_back(r);
          deferred_frame.push_back(frame);
        end
        add_free(ways[r.set][way].frame, old_units, what);
        ways[r.set][way].frame = frame;
        stat[EV_INSTALL]++;
      end
      ways[r.set][way].beats_m1 = r.beats_m1;
      ways[r.set][way].version = r.version;
      ways[r.set][way].dirty = 1;
      ways[r.set][way].referenced = 1;
      tag_write(r.set, way);
    endfunction

    // WRITE or FILL that missed
    function void install(cbc_request r, bit dirty, ref cbc_eviction evictions[$],
                          ref int unsigned eviction_count[logic [44:0]]);
      int unsigned status = r.response[19:17];
      int unsigned frame = r.response[14:3];
      int unsigned units_m1 = r.response[2:0];
      int unsigned units = units_of_beats(r.beats_m1);
      int          victim = -1;
      int          reuse = -1;
      bit          aging = 0;
      bit          landed_ok = largest_landed() >= units;
      string       what = r.text();

      stat[EV_MISS]++;

      // Victim of the ordinary path
      for (int w = 0; w < WAYS && victim < 0; w++) begin
        if (!ways[r.set][w].valid) begin
          victim = w;
        end
      end
      for (int w = 0; w < WAYS && victim < 0; w++) begin
        if (!ways[r.set][w].referenced) begin
          victim = w;
        end
      end
      if (victim < 0) begin
        aging = 1;
        victim = 0;
      end

      // Victim of the fallback, whose frame is reused in place
      for (int w = 0; w < WAYS && reuse < 0; w++) begin
        if (ways[r.set][w].valid && units_of_beats(ways[r.set][w].beats_m1) >= units) begin
          reuse = w;
        end
      end

      if (status == ST_ALLOC_FAIL) begin
        if (landed_ok) begin
          cbc_report::fail("status", $sformatf("%s: ALLOC_FAIL with a free %0d-unit frame on the lists",
                                               what, largest_landed()));
        end else if (reuse >= 0) begin
          cbc_report::fail("status", $sformatf("%s: ALLOC_FAIL although way %0d holds a %0d-unit frame to reuse",
                                               what, reuse, units_of_beats(ways[r.set][reuse].beats_m1)));
        end
        stat[EV_ALLOC_FAIL]++;
        return;
      end
      if (status != ST_INSTALLED || units_m1 != units - 1) begin
        cbc_report::fail("status", $sformatf("%s: got %s units_m1 %0d, expected INSTALLED units_m1 %0d",
                                             what, status_name(status), units_m1, units - 1));
        return;
      end

      if (!landed_ok && reuse >= 0 && frame == ways[r.set][reuse].frame) begin
        // Fallback: evict the way and keep the front of its frame
        int unsigned old_units = units_of_beats(ways[r.set][reuse].beats_m1);
        victim = reuse;
        aging = 0;
        fallbacks++;
        evict(r, victim, "reused in place", evictions, eviction_count);
        if (old_units > units) begin
          add_free(frame + units, old_units - units, what);
        end
      end else begin
        if (aging) begin
          for (int w = 0; w < WAYS; w++) begin
            ways[r.set][w].referenced = 0;
          end
        end
        if (ways[r.set][victim].valid) begin
          evict(r, victim, "victim", evictions, eviction_count);
          add_free(ways[r.set][victim].frame, units_of_beats(ways[r.set][victim].beats_m1), what);
        end
        if (largest_any() < units) begin
          undecided++;
        end
        if (!take_frame(frame, units, 1, what)) begin
          deferred.push_back(r);
          deferred_frame.push_back(frame);
        end
      end

      stat[EV_INSTALL]++;
      ways[r.set][victim] = '{valid: 1, dirty: dirty, referenced: 1, tag: r.tag, beats_m1: r.beats_m1,
                               frame: frame, version: r.version, ecc: 0};
      tag_write(r.set, victim);
    endfunction

    function void evict(cbc_request r, int way, string cause, ref cbc_eviction evictions[$],
                        ref int unsigned eviction_count[logic [44:0]]);
      cbc_eviction e;
      logic [44:0] key;
      if (!ways[r.set][way].dirty) begin
        return;
      end
      e = new();
      e.slice = slice;
      e.block = block_of(slice, r.set, ways[r.set][way].tag);
      e.beats_m1 = ways[r.set][way].beats_m1;
      e.version = ways[r.set][way].version;
      e.cause = $sformatf("%s of %s", cause, r.text());
      key = {2'(slice), e.block};
      if (!eviction_count.exists(key)) begin
        eviction_count[key] = 0;
      end
      e.occurrence = eviction_count[key];
      eviction_count[key]++;
      evictions.push_back(e);
      stat[EV_EVICTION]++;
    endfunction

    // Way that holds a block
    function bit holds(logic [42:0] block, output way_t way);
      int unsigned set = block[9:2];
      for (int w = 0; w < WAYS; w++) begin
        if (ways[set][w].valid && ways[set][w].tag == block[42:10]) begin
          way = ways[set][w];
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Whole design
  // ---------------------------------------------------------------------------
  class cbc_model;
    cbc_slice_model  slices[SLICES];
    cbc_request      waiting[SLICES][$];
    cbc_eviction     evictions[$];
    int unsigned     eviction_count[logic [44:0]];
    cbc_ring_entry   ring[$];
    longint unsigned ring_commit[logic [44:0]][$];
    int unsigned     executed;
    int unsigned     status_count[8];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        slices[s] = new(s);
      end
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].reset();
        waiting[s].delete();
      end
      evictions.delete();
      eviction_count.delete();
      ring.delete();
      ring_commit.delete();
    endfunction

    function void accept(cbc_request r);
      waiting[r.slice].push_back(r);
    endfunction

    // Requests of a slice are executed in acceptance order as their responses
    // arrive. Returns the executed requests.
    function void advance(int unsigned slice, ref cbc_request done[$]);
      while (waiting[slice].size() > 0 && waiting[slice][0].has_response) begin
        cbc_request r = waiting[slice].pop_front();
        slices[slice].execute(r, evictions, eviction_count);
        status_count[r.response[19:17]]++;
        executed++;
        if (r.op == OP_READ && r.response[19:17] == ST_MISS) begin
          check_ring_before_miss(r);
        end
        done.push_back(r);
      end
      match_ring();
    endfunction

    function int unsigned outstanding();
      int unsigned total = 0;
      for (int s = 0; s < SLICES; s++) begin
        total += waiting[s].size();
      end
      return total;
    endfunction

    // A READ that misses on a block evicted by an earlier request must not
    // answer before the block's copy is in the ring.
    function void check_ring_before_miss(cbc_request r);
      logic [44:0] key = {2'(r.slice), r.block};
      int unsigned occurrence;
      if (!eviction_count.exists(key) || eviction_count[key] == 0) begin
        return;
      end
      occurrence = eviction_count[key] - 1;
      if (!ring_commit.exists(key) || ring_commit[key].size() <= occurrence) begin
        cbc_report::fail("ring", $sformatf("%s: answered MISS at cycle %0d before its evicted copy was in the ring",
                                           r.text(), r.response_cycle));
      end else if (ring_commit[key][occurrence] > r.response_cycle) begin
        cbc_report::fail("ring", $sformatf("%s: answered MISS at cycle %0d, its evicted copy reached the ring at cycle %0d",
                                           r.text(), r.response_cycle, ring_commit[key][occurrence]));
      end
    endfunction

    function void commit_ring(int unsigned slice, logic [42:0] block, longint unsigned cycle);
      logic [44:0] key = {2'(slice), block};
      ring_commit[key].push_back(cycle);
    endfunction

    function void observe_ring(cbc_ring_entry entry);
      ring.push_back(entry);
      match_ring();
    endfunction

    // Pair expected evictions with ring slots read by the host
    function void match_ring();
      for (int i = 0; i < evictions.size(); i++) begin
        for (int j = 0; j < ring.size(); j++) begin
          if (!ring[j].matched && ring[j].slice == evictions[i].slice && ring[j].block == evictions[i].block) begin
            check_ring_entry(evictions[i], ring[j]);
            ring[j].matched = 1;
            evictions.delete(i);
            i--;
            break;
          end
        end
      end
      while (ring.size() > 0 && ring[0].matched) begin
        void'(ring.pop_front());
      end
    endfunction

    function void check_ring_entry(cbc_eviction e, cbc_ring_entry entry);
      if (entry.beats_m1 != e.beats_m1) begin
        cbc_report::fail("ring", $sformatf("slot %0d: descriptor beats_m1 %0d, expected %0d for the %s",
                                           entry.slot, entry.beats_m1, e.beats_m1, e.cause));
        return;
      end
      for (int b = 0; b <= e.beats_m1; b++) begin
        if (entry.beats[b] !== payload_beat(e.version, b)) begin
          cbc_report::fail("ring", $sformatf("slot %0d beat %0d: payload differs from version %0d of block 0x%011h, %s",
                                             entry.slot, b, e.version, e.block, e.cause));
          return;
        end
      end
    endfunction

    // At the end of a run every eviction must have reached the ring
    function void final_ring_check();
      foreach (evictions[i]) begin
        cbc_report::fail("ring", $sformatf("block 0x%011h of slice %0d never reached the ring (%s)",
                                           evictions[i].block, evictions[i].slice, evictions[i].cause));
      end
      foreach (ring[i]) begin
        if (!ring[i].matched) begin
          cbc_report::fail("ring", $sformatf("slot %0d holds block 0x%011h of slice %0d, which was not evicted",
                                             ring[i].slot, ring[i].block, ring[i].slice));
        end
      end
    endfunction

    function void quiet();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].quiet();
      end
    endfunction
  endclass

endpackage
