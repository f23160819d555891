// -----------------------------------------------------------------------------
// cbc_secded_encode.sv
// (64,57) Hamming encoder with overall parity
// -----------------------------------------------------------------------------
module cbc_secded_encode
  import cbc_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] data,
  output logic [CODE_BITS-1:0]  code
);

  // Bit 0 is the overall parity, bits at powers of two are check bits and
  // the data fills the remaining positions in ascending order.
  always_comb begin
    int index;
    index = 0;
    code  = '0;

    // Data placement
    for (int position = 1; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[index];
        index++;
      end
    end

    // Check bits
    for (int check = 0; check < 6; check++) begin
      for (int position = 3; position < CODE_BITS; position++) begin
        if (((position & (position - 1)) != 0) && ((position >> check) & 1) == 1) begin
          code[1 << check] = code[1 << check] ^ code[position];
        end
      end
    end

    // Overall parity
    code[0] = ^code[CODE_BITS-1:1];
  end

endmodule
