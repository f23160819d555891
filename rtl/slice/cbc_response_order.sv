// -----------------------------------------------------------------------------
// cbc_response_order.sv
// Responses returned in request order
// -----------------------------------------------------------------------------
module cbc_response_order
  import cbc_pkg::*;
#(
  parameter int ORDER_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Place taken at issue
  input  logic                  allocate,
  output logic [ORDER_BITS-1:0] tail,
  output logic                  full,
  output logic                  empty,

  // Results from S5, with the port and id of every request
  input  logic                  pipe_write,
  input  logic [ORDER_BITS-1:0] pipe_order,
  input  logic                  pipe_port,
  input  logic [ID_BITS-1:0]    pipe_id,
  input  logic                  pipe_final,
  input  status_t               pipe_status,
  input  logic [FRAME_BITS-1:0] pipe_frame,
  input  logic [UNIT_BITS-1:0]  pipe_units_m1,

  // Results of deferred requests
  input  logic                  entry_write,
  input  logic [ORDER_BITS-1:0] entry_order,
  input  status_t               entry_status,
  input  logic [FRAME_BITS-1:0] entry_frame,
  input  logic [UNIT_BITS-1:0]  entry_units_m1,

  // Slice output register
  output logic                  rsp_valid,
  output slice_rsp_t            rsp_data
);

  localparam int DEPTH = 1 << ORDER_BITS;

  typedef struct packed {
    status_t               status;
    logic [FRAME_BITS-1:0] frame;
    logic [UNIT_BITS-1:0]  units_m1;
  } result_t;

  logic [ORDER_BITS:0]  head_pointer;
  logic [ORDER_BITS:0]  tail_pointer;
  logic [ORDER_BITS-1:0] head;
  logic [DEPTH-1:0]     filled;
  logic                 port_store   [DEPTH];
  logic [ID_BITS-1:0]   id_store     [DEPTH];
  result_t              result_store [DEPTH];
  result_t              pipe_result;
  result_t              entry_result;
  logic                 pipe_head;
  logic                 entry_head;
  logic                 head_ready;
  slice_rsp_t           head_response;

  assign head  = head_pointer[ORDER_BITS-1:0];
  assign tail  = tail_pointer[ORDER_BITS-1:0];
  assign full  = (tail_pointer - head_pointer) == (ORDER_BITS+1)'(DEPTH);
  assign empty = (tail_pointer == head_pointer) && !rsp_valid;

  assign pipe_result  = '{status: pipe_status, frame: pipe_frame, units_m1: pipe_units_m1};
  assign entry_result = '{status: entry_status, frame: entry_frame, units_m1: entry_units_m1};

  // Results for the head bypass the store, which keeps a READ hit at six
  // cycles from acceptance.
  assign pipe_head  = pipe_write && pipe_final && (pipe_order == head);
  assign entry_head = entry_write && (entry_order == head);
  assign head_ready = (tail_pointer != head_pointer) && (filled[head] || pipe_head || entry_head);

  always_comb begin
    head_response.port = (pipe_write && (pipe_order == head)) ? pipe_port : port_store[head];
    head_response.id   = (pipe_write && (pipe_order == head)) ? pipe_id : id_store[head];
    if (pipe_head) begin
      {head_response.status, head_response.frame, head_response.units_m1} = pipe_result;
    end else if (entry_head) begin
      {head_response.status, head_response.frame, head_response.units_m1} = entry_result;
    end else begin
      {head_response.status, head_response.frame, head_response.units_m1} = result_store[head];
    end
  end

  // Pointers and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      rsp_valid    <= 1'b0;
    end else begin
      if (allocate) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (head_ready) begin
        head_pointer <= head_pointer + 1'b1;
      end
      rsp_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= head_response;
  end

  // Filled flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (head_ready && (head == ORDER_BITS'(slot))) begin
          filled[slot] <= 1'b0;
        end else if ((pipe_write && pipe_final && (pipe_order == ORDER_BITS'(slot)))
                     || (entry_write && (entry_order == ORDER_BITS'(slot)))) begin
          filled[slot] <= 1'b1;
        end
      end
    end
  end

  // Store, clocked only when written
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic ident_clk;
    logic result_clk;
    logic pipe_here;
    logic entry_here;

    assign pipe_here  = pipe_write && (pipe_order == ORDER_BITS'(slot));
    assign entry_here = entry_write && (entry_order == ORDER_BITS'(slot));

    cbc_clock_gate u_ident_gate (
      .clk         (clk),
      .enable      (pipe_here),
      .test_enable (scan_en),
      .gated_clk   (ident_clk)
    );

    cbc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      ((pipe_here && pipe_final) || entry_here),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic               port_value;
    logic [ID_BITS-1:0] id_value;
    result_t            result_value;

    always_ff @(posedge ident_clk) begin
      port_value <= pipe_port;
      id_value   <= pipe_id;
    end

    always_ff @(posedge result_clk) begin
      result_value <= entry_here ? entry_result : pipe_result;
    end

    assign port_store[slot]   = port_value;
    assign id_store[slot]     = id_value;
    assign result_store[slot] = result_value;
  end

endmodule
