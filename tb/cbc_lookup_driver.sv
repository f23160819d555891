// -----------------------------------------------------------------------------
// cbc_lookup_driver.sv
// Host side of one lookup port
// -----------------------------------------------------------------------------
module cbc_lookup_driver
  import cbc_pkg::*;
  import cbc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                sample,
  input  logic                rst_n,
  output logic                req_valid,
  input  logic                req_ready,
  output logic [REQ_BITS-1:0] req_data,
  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [RSP_BITS-1:0] rsp_data
);

  int unsigned         ready_percent = 100;
  bit                  hold;
  longint unsigned     seed = 11 + PORT;

  logic [REQ_BITS-1:0] requests[$];
  int unsigned         gaps[$];
  int unsigned         gap_left;
  longint unsigned     accepted;

  cbc_random           random;
  logic                req_valid_q;
  logic                taken;
  logic                last_rsp_valid;
  logic                last_rsp_ready;
  logic [RSP_BITS-1:0] last_rsp_data;

  initial begin
    random = new(seed);
  end

  assign req_valid = req_valid_q & rst_n;

  // gap is the number of idle cycles ahead of the request
  function automatic void push(logic [REQ_BITS-1:0] data, int unsigned gap);
    if (requests.size() == 0) begin
      gap_left = gap;
    end
    requests.push_back(data);
    gaps.push_back(gap);
  endfunction

  function automatic bit idle();
    return requests.size() == 0;
  endfunction

  always @(posedge sample) begin
    taken <= 0;
    if (!rst_n) begin
      requests.delete();
      gaps.delete();
      gap_left = 0;
      last_rsp_valid = 0;
    end else begin
      if (last_rsp_valid && !last_rsp_ready && (!rsp_valid || rsp_data !== last_rsp_data)) begin
        cbc_report::fail("lookup", $sformatf("port %0d response changed or fell before it was taken", PORT));
      end
      last_rsp_valid = rsp_valid;
      last_rsp_ready = rsp_ready;
      last_rsp_data = rsp_data;

      if (req_valid && req_ready) begin
        taken <= 1;
        accepted++;
        void'(requests.pop_front());
        void'(gaps.pop_front());
        gap_left = (gaps.size() > 0) ? gaps[0] : 0;
      end
    end
  end

  always @(negedge clk) begin
    rsp_ready <= random.chance(ready_percent);
    if (!rst_n) begin
      req_valid_q <= 0;
    end else if (!req_valid_q || taken) begin
      if (requests.size() > 0 && !hold && gap_left > 0) begin
        gap_left--;
        req_valid_q <= 0;
      end else if (requests.size() > 0 && !hold) begin
        req_valid_q <= 1;
        req_data <= requests[0];
      end else begin
        req_valid_q <= 0;
      end
    end
  end

endmodule
