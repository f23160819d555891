// -----------------------------------------------------------------------------
// cbc_reg_target.sv
// Target end of a serial register link
// -----------------------------------------------------------------------------
module cbc_reg_target #(
  parameter int ADDR_BITS  = 4,
  parameter int WRITE_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Link
  input  logic                  req_valid,
  input  logic [3:0]            req_data,
  output logic                  rsp_valid,
  output logic [3:0]            rsp_data,

  // Register access
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [ADDR_BITS-1:0]  reg_addr,
  output logic [WRITE_BITS-1:0] reg_wdata,
  input  logic                  reg_ack,
  input  logic [31:0]           reg_rdata
);

  // Steps 0 to 9 take the request nibbles, step 10 waits for the register
  // unit and steps 11 to 18 send the read data.
  localparam logic [4:0] ACCESS = 5'd10;
  localparam logic [4:0] LAST   = 5'd18;

  logic [4:0] step;
  logic       respond;
  logic [2:0] nibble;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step      <= '0;
      reg_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      reg_valid <= req_valid && (step == ACCESS - 5'd1);
      if (step < ACCESS) begin
        if (req_valid) begin
          step <= step + 5'd1;
        end
      end else if (step == ACCESS) begin
        if (reg_ack) begin
          step      <= step + 5'd1;
          rsp_valid <= 1'b1;
        end
      end else if (step == LAST) begin
        step      <= '0;
        rsp_valid <= 1'b0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------
  // Nibble 0 is the word address, nibble 1 the write flag and nibbles 2 to 9
  // the write data, low nibble first.
  always_ff @(posedge clk) begin
    if (req_valid && step == 5'd0) begin
      reg_addr <= req_data[ADDR_BITS-1:0];
    end
    if (req_valid && step == 5'd1) begin
      reg_write <= req_data[0];
    end
    for (int b = 0; b < WRITE_BITS; b++) begin
      if (req_valid && step == 5'(2 + b / 4)) begin
        reg_wdata[b] <= req_data[b % 4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // The register unit holds its read data from the acknowledge until the next
  // access, so the nibbles are taken from it in turn. A write answers zero.
  assign respond = (step == ACCESS && reg_ack) || (step > ACCESS && step < LAST);
  assign nibble  = 3'(step - ACCESS);

  always_ff @(posedge clk) begin
    if (respond && !reg_write) begin
      rsp_data <= reg_rdata[4*nibble +: 4];
    end else begin
      rsp_data <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A request frame is exactly ten nibbles, and the next one waits for the
  // response to the last: nibbles outside steps 0 to 9 or a gap inside a
  // frame fail here.
  a_request_idle  : assert property (@(posedge clk) disable iff (!rst_n) req_valid |-> step < ACCESS);
  a_request_frame : assert property (@(posedge clk) disable iff (!rst_n) !req_valid && step < ACCESS |-> step == 5'd0);
  a_ack_asked     : assert property (@(posedge clk) disable iff (!rst_n) reg_ack |-> step == ACCESS);

endmodule
