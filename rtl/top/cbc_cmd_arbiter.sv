// -----------------------------------------------------------------------------
// cbc_cmd_arbiter.sv
// Merges slice payload commands onto the eastbound bus
// -----------------------------------------------------------------------------
module cbc_cmd_arbiter
  import cbc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Slice command ports
  input  logic [3:0]       cmd_valid,
  output logic [3:0]       cmd_ready,
  input  logic [3:0][79:0] cmd_data,

  // Eastbound command bus, one credit per east queue place
  output logic             link_valid,
  output logic [1:0]       link_slice,
  output logic [79:0]      link_data,
  input  logic [3:0]       link_credit,

  // Acknowledges from the east
  input  logic [3:0]       east_free_ack,
  input  logic [3:0]       east_evict_ack,
  output logic [3:0]       free_ack,
  output logic [3:0]       evict_ack
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [3:0]                  held;
  logic [3:0]                  take;
  logic [3:0]                  send;
  logic [3:0][79:0]            head;
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [3:0]                  eligible;
  logic [1:0]                  last_grant;
  logic [1:0]                  grant_slice;
  logic                        grant_any;
  logic                        link_clk;

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------
  // Each slice's command is taken into a buffer of two words, and cmd_ready is
  // a register that is high while a word is free at the coming edge. The grant
  // below then works on registers alone, so no combinational path runs from
  // one slice's pins to another's. Two words keep one command a cycle.
  for (genvar s = 0; s < 4; s++) begin : g_buffer
    logic             nonempty;
    logic             room;
    logic             write_select;
    logic             read_select;
    logic [1:0][79:0] words;
    logic [1:0]       count;
    logic [1:0]       count_next;

    assign held[s]      = nonempty;
    assign cmd_ready[s] = room;
    assign take[s]      = cmd_valid[s] && room;
    assign count        = nonempty ? (room ? 2'd1 : 2'd2) : 2'd0;
    assign count_next   = count + 2'(take[s]) - 2'(send[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty     <= 1'b0;
        room         <= 1'b0;
        write_select <= 1'b0;
        read_select  <= 1'b0;
      end else begin
        nonempty <= count_next != 2'd0;
        room     <= count_next != 2'd2;
        if (take[s]) begin
          write_select <= !write_select;
        end
        if (send[s]) begin
          read_select <= !read_select;
        end
      end
    end

    for (genvar w = 0; w < 2; w++) begin : g_word
      logic word_clk;

      cbc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take[s] && write_select == 1'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        words[w] <= cmd_data[s];
      end
    end

    assign head[s] = words[read_select];
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = held[s] && (credits[s] != '0);
  end

  always_comb begin
    grant_any   = 1'b0;
    grant_slice = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!grant_any && eligible[2'(last_grant + 2'(offset))]) begin
        grant_any   = 1'b1;
        grant_slice = 2'(last_grant + 2'(offset));
      end
    end
  end

  always_comb begin
    send = '0;
    send[grant_slice] = grant_any;
  end

  // ---------------------------------------------------------------------------
  // Credits and grant state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      last_grant <= 2'd3;
      link_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credits[s] <= credits[s] - CREDIT_BITS'(send[s]) + CREDIT_BITS'(link_credit[s]);
      end
      if (grant_any) begin
        last_grant <= grant_slice;
      end
      link_valid <= grant_any;
    end
  end

  // ---------------------------------------------------------------------------
  // Bus register
  // ---------------------------------------------------------------------------
  cbc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_slice <= grant_slice;
    link_data  <= head[grant_slice];
  end

  // ---------------------------------------------------------------------------
  // Acknowledge registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ack  <= '0;
      evict_ack <= '0;
    end else begin
      free_ack  <= east_free_ack;
      evict_ack <= east_evict_ack;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The east returns no credit that was not taken
  for (genvar s = 0; s < 4; s++) begin : g_check
    a_credit_range : assert property (@(posedge clk) disable iff (!rst_n)
      credits[s] <= CREDIT_BITS'(QUEUE_DEPTH));
  end

endmodule
