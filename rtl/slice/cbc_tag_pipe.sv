// -----------------------------------------------------------------------------
// cbc_tag_pipe.sv
// Tag lookup pipeline, stages S0 to S5
// -----------------------------------------------------------------------------
module cbc_tag_pipe
  import cbc_pkg::*;
#(
  parameter int SLOT_BITS  = 3,
  parameter int ORDER_BITS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Requests
  input  logic                                 req_valid,
  output logic                                 req_ready,
  input  slice_req_t                           req_data,
  input  logic                                 run,
  input  logic                                 issue_permit,
  output slice_req_t                           s0_request,
  output logic                                 issue,
  input  logic [SLOT_BITS-1:0]                 issue_slot,
  input  logic [ORDER_BITS-1:0]                issue_order,
  output logic [2:0]                           commands_reserved,
  output logic                                 free_claim,
  output logic                                 free_unclaimed,
  output logic                                 pipeline_busy,

  // Tag ways
  output logic [WAYS-1:0]                      way_enable,
  output logic [WAYS-1:0]                      way_write,
  output logic [SET_BITS-1:0]                  way_addr,
  output logic [WAYS-1:0][CODE_BITS-1:0]       way_write_data,
  input  logic [WAYS-1:0][CODE_BITS-1:0]       way_read_data,
  output logic                                 clear_done,
  output logic                                 empty,

  // Decisions for WRITE and FILL
  output logic                                 decide,
  output logic [SLOT_BITS-1:0]                 decide_slot,
  output logic                                 decide_alloc,
  output logic                                 decide_hit,
  output logic                                 decide_keep,
  output logic                                 decide_fill,
  output logic [TAG_BITS-1:0]                  decide_tag,
  output logic [BEAT_BITS-1:0]                 decide_beats_m1,
  output logic [WAYS-1:0][ENTRY_BITS-1:0]      decide_words,
  output logic [1:0]                           decide_way,
  output logic                                 decide_aging,
  output logic                                 decide_fallback,
  output logic [1:0]                           decide_fallback_way,
  output logic [ORDER_BITS-1:0]                decide_order,

  // Responses
  output logic                                 rsp_write,
  output logic [ORDER_BITS-1:0]                rsp_order,
  output logic                                 rsp_port,
  output logic [ID_BITS-1:0]                   rsp_id,
  output logic                                 rsp_final,
  output status_t                              rsp_status,
  output logic [FRAME_BITS-1:0]                rsp_frame,
  output logic [UNIT_BITS-1:0]                 rsp_units_m1,

  // Commands from S5
  output logic                                 command_valid,
  output slice_cmd_t                           command,

  // Tag writes of the in-flight entries
  input  logic                                 entry_write_valid,
  input  logic [SET_BITS-1:0]                  entry_write_set,
  input  logic [WAYS-1:0]                      entry_write_mask,
  input  logic [WAYS-1:0][ENTRY_BITS-1:0]      entry_write_words,
  input  logic [WAYS-1:0]                      entry_write_old_valid,
  input  logic                                 entry_write_remove,
  output logic                                 entry_write_grant,

  // Error injection
  input  logic [CODE_BITS-1:0]                 inject_mask,
  input  logic                                 inject_armed,
  input  logic                                 inject_one,
  input  logic                                 inject_many,
  output logic                                 inject_consumed,

  // Events
  output logic                                 hit_event,
  output logic                                 miss_event,
  output logic                                 corrected_event,
  output logic                                 uncorrected_event,
  output logic                                 tag_write_event,
  output logic                                 event_backlog
);

  typedef struct packed {
    logic                  referenced;
    logic                  dirty;
    logic                  valid;
    logic [FRAME_BITS-1:0] frame;
    logic [BEAT_BITS-1:0]  length;
    logic [TAG_BITS-1:0]   tag;
  } tag_entry_t;

  // Way flags replaced by a tag write that a younger request did not read
  typedef struct packed {
    logic [WAYS-1:0] written;
    logic [WAYS-1:0] valid;
    logic [WAYS-1:0] referenced;
    logic [WAYS-1:0] corrected;
    logic [WAYS-1:0] uncorrectable;
  } forward_t;

  function automatic forward_t forward_merge(input forward_t older, input forward_t newer, input logic apply);
    forward_t merged;
    merged = older;
    for (int way = 0; way < WAYS; way++) begin
      if (apply && newer.written[way]) begin
        merged.written[way]       = 1'b1;
        merged.valid[way]         = newer.valid[way];
        merged.referenced[way]    = newer.referenced[way];
        merged.corrected[way]     = newer.corrected[way];
        merged.uncorrectable[way] = newer.uncorrectable[way];
      end
    end
    return merged;
  endfunction

  function automatic logic [1:0] first_set(input logic [WAYS-1:0] bits);
    logic [1:0] way;
    way = 2'd0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (bits[index]) begin
        way = 2'(index);
      end
    end
    return way;
  endfunction

  function automatic logic [2:0] count_ways(input logic [WAYS-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < WAYS; index++) begin
      total = total + 3'(bits[index]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Post-reset clear
  // ---------------------------------------------------------------------------
  logic                clear_active;
  logic [SET_BITS-1:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr   <= '0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == SET_BITS'(SETS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_done = !clear_active;

  // ---------------------------------------------------------------------------
  // S0, input register and issue
  // ---------------------------------------------------------------------------
  logic s0_valid;
  logic s5_write_valid;
  logic accept;
  logic s0_clk;

  assign issue     = s0_valid && run && issue_permit && !s5_write_valid && !clear_active;
  assign req_ready = run && !clear_active && (!s0_valid || issue);
  assign accept    = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (accept) begin
      s0_valid <= 1'b1;
    end else if (issue) begin
      s0_valid <= 1'b0;
    end
  end

  cbc_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_request <= req_data;
  end

  // ---------------------------------------------------------------------------
  // S1, SRAM read
  // ---------------------------------------------------------------------------
  logic                  s1_valid;
  slice_req_t            s1_request;
  logic [SLOT_BITS-1:0]  s1_slot;
  logic [ORDER_BITS-1:0] s1_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_request <= s0_request;
    s1_slot    <= issue_slot;
    s1_order   <= issue_order;
  end

  // ---------------------------------------------------------------------------
  // S2, raw way words
  // ---------------------------------------------------------------------------
  logic                            fwd5_valid;
  logic [SET_BITS-1:0]             fwd5_set;
  forward_t                        fwd5;

  logic                            s2_valid;
  slice_req_t                      s2_request;
  logic [SLOT_BITS-1:0]            s2_slot;
  logic [ORDER_BITS-1:0]           s2_order;
  logic [WAYS-1:0][CODE_BITS-1:0]  s2_raw;
  forward_t                        s2_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_request <= s1_request;
    s2_slot    <= s1_slot;
    s2_order   <= s1_order;
    s2_raw     <= way_read_data;
    s2_forward <= forward_merge('0, fwd5, fwd5_valid && (fwd5_set == s1_request.set));
  end

  // ---------------------------------------------------------------------------
  // S3, SEC-DED correction
  // ---------------------------------------------------------------------------
  logic [WAYS-1:0][ENTRY_BITS-1:0] decoded;
  logic [WAYS-1:0]                 decoded_corrected;
  logic [WAYS-1:0]                 decoded_uncorrectable;

  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    cbc_secded_decode u_decode (
      .code          (s2_raw[way]),
      .data          (decoded[way]),
      .corrected     (decoded_corrected[way]),
      .uncorrectable (decoded_uncorrectable[way])
    );
  end

  logic                  s3_valid;
  slice_req_t            s3_request;
  logic [SLOT_BITS-1:0]  s3_slot;
  logic [ORDER_BITS-1:0] s3_order;
  tag_entry_t            s3_word [WAYS];
  logic [WAYS-1:0]       s3_corrected;
  logic [WAYS-1:0]       s3_uncorrectable;
  forward_t              s3_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_request       <= s2_request;
    s3_slot          <= s2_slot;
    s3_order         <= s2_order;
    s3_corrected     <= decoded_corrected;
    s3_uncorrectable <= decoded_uncorrectable;
    s3_forward       <= forward_merge(s2_forward, fwd5, fwd5_valid && (fwd5_set == s2_request.set));
    for (int way = 0; way < WAYS; way++) begin
      s3_word[way] <= decoded[way];
    end
  end

  // ---------------------------------------------------------------------------
  // S4, forwarding, compare and victim choice
  // ---------------------------------------------------------------------------
  logic                  s4_valid;
  slice_req_t            s4_request;
  logic [SLOT_BITS-1:0]  s4_slot;
  logic [ORDER_BITS-1:0] s4_order;
  tag_entry_t            s4_word [WAYS];
  logic [WAYS-1:0]       s4_valid_way;
  logic [WAYS-1:0]       s4_corrected;
  logic [WAYS-1:0]       s4_uncorrectable;
  logic                  s4_hit_any;
  logic                  s4_ecc_error;
  logic                  s4_fits;
  logic                  s4_final;
  logic [1:0]            s4_hit_way;
  logic [1:0]            s4_victim_way;
  logic                  s4_aging;
  logic                  s4_fallback;
  logic [1:0]            s4_fallback_way;

  logic     fwd4_valid;
  forward_t fwd4;
  forward_t compare_forward;

  // Writes are applied oldest first: the entries carried along, then the
  // write now in S5, then the one that S4 is about to make.
  assign compare_forward = forward_merge(
      forward_merge(s3_forward, fwd5, fwd5_valid && (fwd5_set == s3_request.set)),
      fwd4, fwd4_valid && (s4_request.set == s3_request.set));

  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_referenced;
  logic [WAYS-1:0]      way_corrected;
  logic [WAYS-1:0]      way_uncorrectable;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_large;
  logic [UNIT_BITS-1:0] asked_units_m1;

  assign asked_units_m1 = units_of(s3_request.beats_m1);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way]         = compare_forward.written[way] ? compare_forward.valid[way]         : s3_word[way].valid;
      way_referenced[way]    = compare_forward.written[way] ? compare_forward.referenced[way]    : s3_word[way].referenced;
      way_corrected[way]     = compare_forward.written[way] ? compare_forward.corrected[way]     : s3_corrected[way];
      way_uncorrectable[way] = compare_forward.written[way] ? compare_forward.uncorrectable[way] : s3_uncorrectable[way];
      way_hit[way]           = way_valid[way] && !way_uncorrectable[way] && (s3_word[way].tag == s3_request.tag);
      way_large[way]         = way_valid[way] && !way_uncorrectable[way]
                               && (units_of(s3_word[way].length) >= asked_units_m1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_request       <= s3_request;
    s4_slot          <= s3_slot;
    s4_order         <= s3_order;
    s4_valid_way     <= way_valid;
    s4_corrected     <= way_corrected;
    s4_uncorrectable <= way_uncorrectable;
    s4_hit_any       <= |way_hit;
    s4_ecc_error     <= !(|way_hit) && (|way_uncorrectable);
    s4_fits          <= |(way_hit & way_large);

    // WRITE and FILL misses and growing rewrites answer from their entry
    case (s3_request.op)
      OP_WRITE: s4_final <= (|way_hit) ? (|(way_hit & way_large)) : (|way_uncorrectable);
      OP_FILL:  s4_final <= (|way_hit) || (|way_uncorrectable);
      default:  s4_final <= 1'b1;
    endcase
    s4_hit_way       <= first_set(way_hit);
    s4_fallback      <= |way_large;
    s4_fallback_way  <= first_set(way_large);

    // Normal victim: invalid way, else first unreferenced, else way 0 with aging
    s4_aging <= 1'b0;
    if (|(~way_valid)) begin
      s4_victim_way <= first_set(~way_valid);
    end else if (|(~way_referenced)) begin
      s4_victim_way <= first_set(~way_referenced);
    end else begin
      s4_victim_way <= 2'd0;
      s4_aging      <= 1'b1;
    end

    for (int way = 0; way < WAYS; way++) begin
      s4_word[way]            <= s3_word[way];
      s4_word[way].valid      <= way_valid[way];
      s4_word[way].referenced <= way_referenced[way];
    end
  end

  // ---------------------------------------------------------------------------
  // S4 to S5, response and tag write-back
  // ---------------------------------------------------------------------------
  logic                  hit_any;
  logic                  ecc_error;
  tag_entry_t            hit_word;
  logic [UNIT_BITS-1:0]  hit_units_m1;
  logic [UNIT_BITS-1:0]  request_units_m1;
  logic                  is_write;
  logic                  is_fill;
  logic [WAYS-1:0]       write_mask;
  tag_entry_t            write_word [WAYS];
  logic                  s4_write;
  logic                  command_found;

  assign hit_any          = s4_hit_any;
  assign ecc_error        = s4_ecc_error;
  assign hit_word         = s4_word[s4_hit_way];
  assign hit_units_m1     = units_of(hit_word.length);
  assign request_units_m1 = units_of(s4_request.beats_m1);
  assign is_write         = (s4_request.op == OP_WRITE);
  assign is_fill          = (s4_request.op == OP_FILL);

  always_comb begin
    // Scrub of corrected words by default
    write_mask = s4_corrected;
    for (int way = 0; way < WAYS; way++) begin
      write_word[way] = s4_word[way];
    end

    rsp_status      = ST_MISS;
    rsp_frame       = '0;
    rsp_units_m1    = '0;
    command_found   = 1'b0;
    command         = '0;
    command.id      = s4_request.id;
    command.set     = s4_request.set;
    command.tag     = s4_request.tag;
    decide_alloc    = 1'b0;
    decide_hit      = hit_any;
    decide_keep     = 1'b0;

    if (hit_any) begin
      rsp_status   = ST_HIT;
      rsp_frame    = hit_word.frame;
      rsp_units_m1 = hit_units_m1;
    end else if (ecc_error) begin
      rsp_status = ST_ECC_ERROR;
    end

    case (s4_request.op)
      OP_READ: begin
        if (hit_any) begin
          write_mask[s4_hit_way]            = write_mask[s4_hit_way] | !hit_word.referenced;
          write_word[s4_hit_way].referenced = 1'b1;
          command_found                     = 1'b1;
          command.kind                      = CMD_READ;
          command.frame                     = hit_word.frame;
          command.units_m1                  = hit_units_m1;
          command.beats_m1                  = hit_word.length;
        end
      end
      OP_INVALIDATE: begin
        if (hit_any) begin
          write_mask[s4_hit_way] = 1'b1;
          write_word[s4_hit_way] = '0;
          command_found          = 1'b1;
          command.kind           = CMD_FREE;
          command.frame          = hit_word.frame;
          command.units_m1       = hit_units_m1;
        end else if (ecc_error) begin
          write_mask = write_mask | s4_uncorrectable;
          for (int way = 0; way < WAYS; way++) begin
            if (s4_uncorrectable[way]) begin
              write_word[way] = '0;
            end
          end
        end
      end
      OP_WRITE: begin
        if (hit_any && s4_fits) begin
          // Rewrite in place
          decide_keep                       = 1'b1;
          write_mask[s4_hit_way]            = 1'b1;
          write_word[s4_hit_way].length     = s4_request.beats_m1;
          write_word[s4_hit_way].dirty      = 1'b1;
          write_word[s4_hit_way].referenced = 1'b1;
          rsp_status                        = ST_UPDATED;
          rsp_units_m1                      = request_units_m1;
        end else if (hit_any || !ecc_error) begin
          decide_alloc = 1'b1;
        end
      end
      default: begin
        if (!hit_any && !ecc_error) begin
          decide_alloc = 1'b1;
        end
      end
    endcase
  end

  assign s4_write      = s4_valid && (|write_mask);
  assign command_valid = s4_valid && command_found;

  // Forward record of the S4 write for the request one stage behind
  always_comb begin
    fwd4_valid = s4_write;
    for (int way = 0; way < WAYS; way++) begin
      fwd4.written[way]       = write_mask[way];
      fwd4.valid[way]         = write_word[way].valid;
      fwd4.referenced[way]    = write_word[way].referenced;
      fwd4.corrected[way]     = inject_armed && inject_one;
      fwd4.uncorrectable[way] = inject_armed && inject_many;
    end
  end

  // Responses, also of deferred ones, so that their port and id are held
  assign rsp_write = s4_valid;
  assign rsp_final = s4_final;
  assign rsp_order = s4_order;
  assign rsp_port  = s4_request.port;
  assign rsp_id    = s4_request.id;

  // Decisions for the in-flight entry
  assign decide              = s4_valid && (is_write || is_fill);
  assign decide_slot         = s4_slot;
  assign decide_fill         = is_fill;
  assign decide_tag          = s4_request.tag;
  assign decide_beats_m1     = s4_request.beats_m1;
  assign decide_way          = hit_any ? s4_hit_way : s4_victim_way;
  assign decide_aging        = s4_aging;
  assign decide_fallback     = s4_fallback;
  assign decide_fallback_way = s4_fallback_way;
  assign decide_order        = s4_order;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      decide_words[way] = s4_word[way];
    end
  end

  // ---------------------------------------------------------------------------
  // S5, tag write register
  // ---------------------------------------------------------------------------
  logic                            load_write;
  logic                            load_remove;
  logic [WAYS-1:0]                 load_mask;
  logic [SET_BITS-1:0]             load_set;
  logic [WAYS-1:0][ENTRY_BITS-1:0] load_words;
  logic [WAYS-1:0]                 load_old_valid;
  logic [WAYS-1:0][CODE_BITS-1:0]  load_code;
  logic [WAYS-1:0]                 new_valid;
  logic [WAYS-1:0]                 gained;
  logic [WAYS-1:0]                 lost;
  logic                            s5_clk;
  logic [WAYS-1:0]                 s5_mask;
  logic [SET_BITS-1:0]             s5_set;
  logic [WAYS-1:0][CODE_BITS-1:0]  s5_code;
  logic                            s5_remove;
  logic [CODE_BITS-1:0]            flag_code;
  logic [WAYS-1:0][CODE_BITS-1:0]  s5_data;

  // S4 writes cannot wait, so an entry write takes the cycles that S4 leaves
  assign entry_write_grant = entry_write_valid && !s4_write;
  assign load_write        = s4_write || entry_write_valid;
  assign load_remove       = entry_write_grant && entry_write_remove;
  assign inject_consumed   = load_write && inject_armed;

  always_comb begin
    if (s4_write) begin
      load_mask = write_mask;
      load_set  = s4_request.set;
      for (int way = 0; way < WAYS; way++) begin
        load_words[way]     = write_word[way];
        load_old_valid[way] = s4_valid_way[way] && !s4_uncorrectable[way];
      end
    end else begin
      load_mask      = entry_write_mask;
      load_set       = entry_write_set;
      load_words     = entry_write_words;
      load_old_valid = entry_write_old_valid;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_encode
    logic [CODE_BITS-1:0] clean_code;

    cbc_secded_encode u_encode (
      .data (load_words[way]),
      .code (clean_code)
    );

    assign load_code[way] = clean_code ^ (inject_armed ? inject_mask : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_write_valid <= 1'b0;
      fwd5_valid     <= 1'b0;
    end else begin
      s5_write_valid <= load_write;
      fwd5_valid     <= s4_write;
    end
  end

  cbc_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_mask   <= load_mask;
    s5_set    <= load_set;
    s5_code   <= load_code;
    fwd5_set  <= s4_request.set;
    fwd5      <= fwd4;
    s5_remove <= load_remove;
  end

  // An entry that removes its block writes its usual word, whose flags are
  // all set. The code share of those flags is XORed out after the S5
  // register, which leaves an invalid word and keeps the removal off the
  // encoder path. Injected errors stay in the word.
  cbc_secded_encode u_flag_code (
    .data ({3'b111, (ENTRY_BITS - 3)'(0)}),
    .code (flag_code)
  );

  assign s5_data = s5_remove ? (s5_code ^ {WAYS{flag_code}}) : s5_code;

  // ---------------------------------------------------------------------------
  // Valid way count
  // ---------------------------------------------------------------------------
  // A word written with a mask of two or more bits will not decode, so it is
  // not counted as valid.
  logic [10:0] valid_ways;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_entry_t word;
      word           = load_words[way];
      new_valid[way] = word.valid && !(inject_armed && inject_many) && !load_remove;
      gained[way]    = load_mask[way] && new_valid[way] && !load_old_valid[way];
      lost[way]      = load_mask[way] && !new_valid[way] && load_old_valid[way];
    end
  end

  // The count lags the write by a cycle, which only delays a rebuild
  logic [2:0] ways_gained;
  logic [2:0] ways_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ways_gained <= '0;
      ways_lost   <= '0;
      valid_ways  <= '0;
    end else begin
      ways_gained <= load_write ? count_ways(gained) : 3'd0;
      ways_lost   <= load_write ? count_ways(lost) : 3'd0;
      valid_ways  <= valid_ways + 11'(ways_gained) - 11'(ways_lost);
    end
  end

  assign empty = (valid_ways == '0);

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  always_comb begin
    if (clear_active) begin
      way_enable     = '1;
      way_write      = '1;
      way_addr       = clear_addr;
      way_write_data = '0;
    end else if (s5_write_valid) begin
      way_enable     = s5_mask;
      way_write      = s5_mask;
      way_addr       = s5_set;
      way_write_data = s5_data;
    end else begin
      way_enable     = {WAYS{issue}};
      way_write      = '0;
      way_addr       = s0_request.set;
      way_write_data = s5_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and reservations
  // ---------------------------------------------------------------------------
  // Several ways of one read can hold errors, so their events queue here and
  // leave one per cycle.
  logic [4:0] corrected_backlog;
  logic [4:0] uncorrected_backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_backlog   <= '0;
      uncorrected_backlog <= '0;
    end else begin
      corrected_backlog <= corrected_backlog - 5'(corrected_backlog != '0)
                           + (s4_valid ? 5'(count_ways(s4_corrected)) : 5'd0);
      uncorrected_backlog <= uncorrected_backlog - 5'(uncorrected_backlog != '0)
                             + (s4_valid ? 5'(count_ways(s4_uncorrectable)) : 5'd0);
    end
  end

  assign hit_event         = s4_valid && hit_any;
  assign miss_event        = s4_valid && !hit_any;
  assign corrected_event   = (corrected_backlog != '0);
  assign uncorrected_event = (uncorrected_backlog != '0);
  assign tag_write_event   = s5_write_valid;
  assign event_backlog     = corrected_backlog[4] || corrected_backlog[3]
                             || uncorrected_backlog[4] || uncorrected_backlog[3];

  function automatic logic needs_command(input logic valid, input op_t op);
    return valid && ((op == OP_READ) || (op == OP_INVALIDATE));
  endfunction

  assign commands_reserved = 3'(needs_command(s1_valid, s1_request.op))
                           + 3'(needs_command(s2_valid, s2_request.op))
                           + 3'(needs_command(s3_valid, s3_request.op))
                           + 3'(needs_command(s4_valid, s4_request.op));

  // Every request that can free claims a free queue place one cycle after
  // issue. An INVALIDATE that misses returns its place from S4.
  assign free_claim     = s1_valid && (s1_request.op != OP_READ);
  assign free_unclaimed = s4_valid && (s4_request.op == OP_INVALIDATE) && !hit_any;

  assign pipeline_busy = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid;

endmodule
