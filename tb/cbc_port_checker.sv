// -----------------------------------------------------------------------------
// cbc_port_checker.sv
// Port gating checks across resets and the clear
// -----------------------------------------------------------------------------
module cbc_port_checker
  import cbc_tb_pkg::*;
(
  input  logic clk,
  input  logic sample,
  input  logic core_rst_n,
  input  logic lookup0_req_ready,
  input  logic lookup0_rsp_valid,
  input  logic lookup1_req_ready,
  input  logic lookup1_rsp_valid,
  input  logic stream_in_tready,
  input  logic stream_out_tvalid,
  input  logic noc_awvalid,
  input  logic noc_wvalid,
  input  logic noc_bready,
  input  logic noc_arvalid,
  input  logic noc_rready
);

  // The slices clear their tags and links for this many cycles after reset
  localparam int CLEAR_CYCLES = 256;

  int unsigned     since_release;
  int unsigned     resets_seen;
  int unsigned     first_ready_cycle;
  longint unsigned first_ready_at;
  longint unsigned quiet_samples;

  function automatic logic [10:0] gated();
    return {lookup0_req_ready, lookup0_rsp_valid, lookup1_req_ready, lookup1_rsp_valid, stream_in_tready,
            stream_out_tvalid, noc_awvalid, noc_wvalid, noc_bready, noc_arvalid, noc_rready};
  endfunction

  function automatic string names(logic [10:0] value);
    string text = "";
    string name[11] = '{"lookup0_req_ready", "lookup0_rsp_valid", "lookup1_req_ready", "lookup1_rsp_valid",
                        "stream_in_tready", "stream_out_tvalid", "noc_awvalid", "noc_wvalid", "noc_bready",
                        "noc_arvalid", "noc_rready"};
    for (int i = 0; i < 11; i++) begin
      if (value[10 - i]) begin
        text = {text, " ", name[i]};
      end
    end
    return text;
  endfunction

  // Every gated output falls as the reset arrives, clock or no clock
  always @(negedge core_rst_n) begin
    resets_seen++;
    #0.001;
    if (!core_rst_n && gated() != 0) begin
      cbc_report::fail("reset", $sformatf("high 1 ps after core_rst_n fell:%s", names(gated())));
    end
  end

  always @(posedge sample) begin
    if (!core_rst_n) begin
      since_release = 0;
      quiet_samples++;
      if (gated() != 0) begin
        cbc_report::fail("reset", $sformatf("high during core reset:%s", names(gated())));
      end
    end else begin
      since_release++;
      if (since_release <= CLEAR_CYCLES && (lookup0_req_ready || lookup1_req_ready || stream_in_tready)) begin
        cbc_report::fail("clear", $sformatf("a port is ready %0d cycles after core reset, inside the %0d-cycle clear",
                                            since_release, CLEAR_CYCLES));
      end
      if (first_ready_cycle == 0 && lookup0_req_ready) begin
        first_ready_cycle = since_release;
        first_ready_at = core_cycle;
      end
    end
  end

  always @(posedge core_rst_n) begin
    first_ready_cycle = 0;
  end

endmodule
