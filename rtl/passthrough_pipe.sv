// Pass-through bus stages

module passthrough_pipe #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pt_in,
  output logic [WIDTH-1:0] pt_out
);

  logic [WIDTH-1:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= pt_in;
    pt_out <= north_stage;
  end

endmodule
