// Butterfly stage of the Walsh-Hadamard transform

module butterfly_stage #(
  parameter int WIDTH  = 9,
  parameter int STRIDE = 32
) (
  input  logic [64*WIDTH-1:0]     values_in,
  output logic [64*(WIDTH+1)-1:0] values_out
);

  localparam int WIDTH_OUT = WIDTH + 1;

  // Pair element i with element i + STRIDE for every i with that bit clear
  for (genvar i = 0; i < 64; i++) begin : g_lane
    if ((i & STRIDE) == 0) begin : g_pair
      logic signed [WIDTH_OUT-1:0] upper;
      logic signed [WIDTH_OUT-1:0] lower;

      assign upper = WIDTH_OUT'($signed(values_in[i*WIDTH +: WIDTH]));
      assign lower = WIDTH_OUT'($signed(values_in[(i+STRIDE)*WIDTH +: WIDTH]));

      assign values_out[i*WIDTH_OUT +: WIDTH_OUT] = upper + lower;
      assign values_out[(i+STRIDE)*WIDTH_OUT +: WIDTH_OUT] = upper - lower;
    end
  end

endmodule
