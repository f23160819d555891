// -----------------------------------------------------------------------------
// cbc_alloc_class_search.sv
// Size class choice for a pop or split
// -----------------------------------------------------------------------------
module cbc_alloc_class_search
  import cbc_pkg::*;
(
  input  logic [CLASSES-1:0]   nonempty,
  input  logic [UNIT_BITS-1:0] asked_class,
  output logic                 found,
  output logic [UNIT_BITS-1:0] split_class
);

  logic [CLASSES-1:0]   large_enough;
  logic [UNIT_BITS-1:0] largest_class;

  // Nonempty classes of at least the asked size
  assign large_enough = nonempty & ({CLASSES{1'b1}} << asked_class);
  assign found        = |large_enough;

  // Largest nonempty class
  always_comb begin
    largest_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (nonempty[c]) begin
        largest_class = UNIT_BITS'(c);
      end
    end
  end

  // The asked class wins if it has filled since the request was accepted
  assign split_class = nonempty[asked_class] ? asked_class : largest_class;

endmodule
