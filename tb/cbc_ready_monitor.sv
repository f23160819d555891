// -----------------------------------------------------------------------------
// cbc_ready_monitor.sv
// Ready patterns seen with traffic waiting
// -----------------------------------------------------------------------------
module cbc_ready_monitor
  import cbc_tb_pkg::*;
#(
  parameter string NAME = "ready"
) (
  input  logic sample,
  input  logic rst_n,
  input  logic valid,
  input  logic ready
);

  // A stretch counts once, in the cycle it reaches its length
  localparam int TOGGLE_CYCLES = 6;
  localparam int STALL_CYCLES  = 3;

  cbc_ready_count count;

  // History of the last two samples that had valid high
  logic        ready_1;
  logic        ready_2;
  int unsigned waiting_run;
  int unsigned toggle_run;
  int unsigned low_run;

  initial begin
    count = new();
    count.name = NAME;
    cbc_report::ready_counts.push_back(count);
  end

  always @(posedge sample) begin
    if (rst_n !== 1'b1 || valid !== 1'b1) begin
      waiting_run = 0;
      toggle_run = 0;
      low_run = 0;
    end else begin
      count.waiting++;
      waiting_run++;

      if (waiting_run >= 3 && ready_2 === 1'b1 && ready_1 === 1'b0 && ready === 1'b1) begin
        count.drops++;
      end

      if (waiting_run >= 2 && ready !== ready_1) begin
        toggle_run++;
      end else begin
        toggle_run = 1;
      end
      if (toggle_run == TOGGLE_CYCLES) begin
        count.toggles++;
      end

      if (ready === 1'b0) begin
        low_run++;
        if (low_run == STALL_CYCLES) begin
          count.stalls++;
        end
        if (low_run > count.longest_stall) begin
          count.longest_stall = low_run;
        end
      end else begin
        low_run = 0;
      end

      ready_2 = ready_1;
      ready_1 = ready;
    end
  end

endmodule
