// Leading-one detection and shift of an intensity into exponent and mantissa.
module kkr_normalizer
  import kkr_pkg::*;
(
  input  logic [INTENSITY_W-1:0] intensity,   // at least INTENSITY_FLOOR
  output logic [2:0]             exponent,    // p - 4
  output logic [INTENSITY_W-2:0] mantissa     // m below its leading one
);

  // The floor keeps the leading one in bits 11 to 4, so only those are searched.
  always_comb begin
    exponent = '0;
    for (int position = 1; position < 8; position++) begin
      if (intensity[position+4]) begin
        exponent = 3'(position);
      end
    end
  end

  assign mantissa = (INTENSITY_W-1)'(intensity << (3'd7 - exponent));

endmodule
