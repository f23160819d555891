// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift harness for slice and top netlists
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS     = `SCAN_CHAINS;
  localparam int  MAX_CYCLES = 8192;
  localparam real HALF       = 0.625;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // Shift mode, resets held inactive, functional inputs left at 0
`ifdef SCAN_TOP
  cbc_top dut (
    .core_clk   (clk),
    .fab_clk    (clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  cbc_slice dut (
    .core_clk  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Inputs change and outputs are read on the falling edge
  initial begin
    string pattern_file;
    string capture_file;
    int    cycles;
    int    capture;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +patterns, +capture and +cycles (at most %0d) are needed", MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #HALF clk = 1'b0;
      $fwrite(capture, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #HALF clk = 1'b1;
    end

    $fclose(capture);
    $finish;
  end

endmodule
