// -----------------------------------------------------------------------------
// cbc_secded_decode.sv
// (64,57) SEC-DED decoder with error flags
// -----------------------------------------------------------------------------
module cbc_secded_decode
  import cbc_pkg::*;
(
  input  logic [CODE_BITS-1:0]  code,
  output logic [ENTRY_BITS-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [5:0]           syndrome;
  logic                 parity;
  logic [CODE_BITS-1:0] fixed;

  // Syndrome and parity
  always_comb begin
    syndrome = '0;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < CODE_BITS; position++) begin
        if (((position >> check) & 1) == 1) begin
          syndrome[check] = syndrome[check] ^ code[position];
        end
      end
    end
    parity = ^code;
  end

  // An odd parity marks a single error at the syndrome's position, and a
  // syndrome of zero then points at the parity bit itself.
  always_comb begin
    for (int position = 0; position < CODE_BITS; position++) begin
      fixed[position] = code[position] ^ (parity && (syndrome == 6'(position)));
    end
  end

  // Data extraction
  always_comb begin
    int index;
    index = 0;
    data  = '0;
    for (int position = 1; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = fixed[position];
        index++;
      end
    end
  end

  assign corrected     = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
