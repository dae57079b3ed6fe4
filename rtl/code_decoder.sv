// E8 code decoder

module code_decoder (
  input  logic [15:0] code,
  output logic [39:0] weights
);

  logic [15:0] magnitude;
  logic        parity;
  logic [7:0]  sign;
  logic        offset;

  magnitude_table lookup (
    .index     (code[7:0]),
    .magnitude (magnitude),
    .parity    (parity)
  );

  // Complete the signs with even parity
  assign sign[6:0] = code[14:8];
  assign sign[7] = ^code[14:8] ^ parity;
  assign offset = code[15];

  // Form each weight (1 - 2s)(4m + 2) + (1 - 2o) in two's complement.
  // The value is always odd, and its bits reduce to plain XORs.
  for (genvar j = 0; j < 8; j++) begin : weight
    assign weights[5*j+4] = sign[j];
    assign weights[5*j+3] = magnitude[2*j+1] ^ sign[j];
    assign weights[5*j+2] = magnitude[2*j] ^ sign[j];
    assign weights[5*j+1] = ~offset;
    assign weights[5*j] = 1'b1;
  end

endmodule
