// -----------------------------------------------------------------------------
// cbc_reg_initiator.sv
// Initiator end of a serial register link
// -----------------------------------------------------------------------------
module cbc_reg_initiator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the register bridge, fields held until the acknowledge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // Link
  output logic        req_valid,
  output logic [3:0]  req_data,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_data
);

  // Step 0 is idle, steps 1 to 10 send the request nibbles and steps 11 to
  // 18 take the response nibbles.
  localparam logic [4:0] WAIT = 5'd11;
  localparam logic [4:0] LAST = 5'd18;

  logic [4:0] step;
  logic [3:0] nibble;
  logic       response_clk;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step       <= '0;
      req_valid  <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      access_ack <= rsp_valid && (step == LAST);
      if (step == 5'd0) begin
        if (access_valid) begin
          step      <= 5'd1;
          req_valid <= 1'b1;
        end
      end else if (step < WAIT) begin
        step      <= step + 5'd1;
        req_valid <= (step < WAIT - 5'd1);
      end else if (rsp_valid) begin
        step <= (step == LAST) ? 5'd0 : step + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request nibbles
  // ---------------------------------------------------------------------------
  // Step 0 loads the word address, step 1 the write flag and steps 2 to 9
  // the write data, which is zero for a read.
  always_comb begin
    nibble = '0;
    if (step == 5'd0) begin
      nibble = access_addr;
    end else if (step == 5'd1) begin
      nibble = {3'b000, access_write};
    end else if (step < WAIT - 5'd1 && access_write) begin
      nibble = access_wdata[4*3'(step - 5'd2) +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if ((step == 5'd0 && access_valid) || (step != 5'd0 && step < WAIT - 5'd1)) begin
      req_data <= nibble;
    end else begin
      req_data <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Response nibbles
  // ---------------------------------------------------------------------------
  // The read data shifts in from the top, so after eight nibbles the first
  // one stands in bits 3:0.
  cbc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    access_rdata <= {rsp_data, access_rdata[31:4]};
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // One access is outstanding at a time, and a response frame is exactly
  // eight consecutive nibbles after the request.
  a_one_access     : assert property (@(posedge clk) disable iff (!rst_n) access_valid |-> step == 5'd0);
  a_response_after : assert property (@(posedge clk) disable iff (!rst_n) rsp_valid |-> step >= WAIT);
  a_response_frame : assert property (@(posedge clk) disable iff (!rst_n) step > WAIT |-> rsp_valid);

endmodule
