// -----------------------------------------------------------------------------
// cbc_stat_counters.sv
// Per-slice statistics event counters
// -----------------------------------------------------------------------------
module cbc_stat_counters
  import cbc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Event pulses
  input  logic [SLICES-1:0][EVENTS-1:0]  events,

  // Register bus, read only
  input  logic                           reg_valid,
  input  logic [1:0]                     reg_slice,
  input  logic [3:0]                     reg_counter,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata
);

  logic [SLICES-1:0][EVENTS-1:0] event_q;
  logic [31:0]                   count [SLICES][EVENTS];

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar k = 0; k < EVENTS; k++) begin : g_counter
      logic        counter_clk;
      logic [31:0] counter;

      // The gate also opens in reset, so that the counter clears
      cbc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (event_q[s][k] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          counter <= '0;
        end else begin
          counter <= counter + 1'b1;
        end
      end

      assign count[s][k] = counter;
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      reg_rdata <= '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < EVENTS; k++) begin
          if (reg_slice == 2'(s) && reg_counter == 4'(k)) begin
            reg_rdata <= count[s][k];
          end
        end
      end
    end
  end

endmodule
