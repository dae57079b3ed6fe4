// Lane product rows

module lane_product (
  // Bit 0 of an odd weight is always set, so it is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  weight,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] activation,
  output logic [63:0] rows
);

  logic       sign;
  logic [1:0] magnitude;
  logic       offset;

  // Recover sign, magnitude and offset from the weight
  assign sign = weight[4];
  assign magnitude = weight[3:2] ^ {2{weight[4]}};
  assign offset = ~weight[1];

  // Split the weight into (1 - 2o) + (1 - 2s)(2 + {0, 4, 8}). The table
  // never holds a magnitude of 3, so two terms follow the sign and one
  // of them is zero or a shift by two or three.
  logic [11:0] unit_term;
  logic [11:0] signed_term;
  logic [14:2] scaled_term;

  assign unit_term = activation ^ {12{offset}};
  assign signed_term = activation ^ {12{sign}};

  assign scaled_term = (magnitude == 2'd1) ? {signed_term[11], signed_term} :
                       (magnitude == 2'd2) ? {signed_term, 1'b0} : 13'd0;

  // Bias every term by flipping its sign bit, which keeps each row
  // non-negative. The lane adds 2^11 + 2^12 + 2^14, which dot_array
  // removes. The +1 of each inverted term goes in a spare row bit.
  assign rows[15:0] = {4'b0, ~unit_term[11], unit_term[10:0]};
  assign rows[31:16] = {3'b0, ~signed_term[11], signed_term[10:0], offset};
  assign rows[47:32] = {1'b0, ~scaled_term[14], scaled_term[13:2], sign, 1'b0};
  assign rows[63:48] = {12'b0, sign & (magnitude == 2'd2), sign & (magnitude == 2'd1), 2'b00};

endmodule
