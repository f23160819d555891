// -----------------------------------------------------------------------------
// cbc_sram_256x128.sv
// 256 x 128 single-port SRAM with gated clock
// -----------------------------------------------------------------------------
module cbc_sram_256x128 (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     addr,
  input  logic [127:0]    write_data,
  output logic [127:0]    read_data
);

  logic macro_clk;

  // The macro clock runs only in cycles with an access
  cbc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
