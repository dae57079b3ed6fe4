// Lane group of one code

module lane_group (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s2_valid,
  input  logic        s3_valid,
  input  logic        s4_valid,
  input  logic [15:0] code,
  input  logic [95:0] activations,
  output logic [18:0] group_sum,
  output logic [18:0] group_carry
);

  localparam int LANE_WIDTH  = 16;
  localparam int PAIR_WIDTH  = 17;
  localparam int GROUP_WIDTH = 19;

  // Gate each stage register by its valid bit
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  clock_gate s2_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  clock_gate s3_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  clock_gate s4_gate (
    .clk         (clk),
    .enable      (s4_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  // Decode the code and register the weights beside the lanes
  logic [39:0] decoded;
  logic [39:0] weights;

  code_decoder decoder (
    .code    (code),
    .weights (decoded)
  );

  always_ff @(posedge s2_clk) begin
    weights <= decoded;
  end

  // Form the lane rows and reduce each lane pair
  logic [4*PAIR_WIDTH-1:0] pair_sum;
  logic [4*PAIR_WIDTH-1:0] pair_carry;

  for (genvar p = 0; p < 4; p++) begin : pair
    logic [8*LANE_WIDTH-1:0] lane_rows;
    logic [8*PAIR_WIDTH-1:0] tree_rows;

    for (genvar k = 0; k < 2; k++) begin : lane
      lane_product product (
        .weight     (weights[5*(2*p+k) +: 5]),
        .activation (activations[12*(2*p+k) +: 12]),
        .rows       (lane_rows[4*k*LANE_WIDTH +: 4*LANE_WIDTH])
      );
    end

    for (genvar r = 0; r < 8; r++) begin : widen
      assign tree_rows[r*PAIR_WIDTH +: PAIR_WIDTH] = {1'b0, lane_rows[r*LANE_WIDTH +: LANE_WIDTH]};
    end

    carry_save_tree #(
      .INPUTS (8),
      .WIDTH  (PAIR_WIDTH)
    ) tree (
      .rows  (tree_rows),
      .sum   (pair_sum[p*PAIR_WIDTH +: PAIR_WIDTH]),
      .carry (pair_carry[p*PAIR_WIDTH +: PAIR_WIDTH])
    );
  end

  logic [4*PAIR_WIDTH-1:0] pair_sum_s3;
  logic [4*PAIR_WIDTH-1:0] pair_carry_s3;

  always_ff @(posedge s3_clk) begin
    pair_sum_s3 <= pair_sum;
    pair_carry_s3 <= pair_carry;
  end

  // Reduce the four lane pairs to one pair of rows
  logic [8*GROUP_WIDTH-1:0] group_rows;
  logic [GROUP_WIDTH-1:0]   reduced_sum;
  logic [GROUP_WIDTH-1:0]   reduced_carry;

  for (genvar p = 0; p < 4; p++) begin : group_input
    assign group_rows[2*p*GROUP_WIDTH +: GROUP_WIDTH] = {2'b0, pair_sum_s3[p*PAIR_WIDTH +: PAIR_WIDTH]};
    assign group_rows[(2*p+1)*GROUP_WIDTH +: GROUP_WIDTH] = {2'b0, pair_carry_s3[p*PAIR_WIDTH +: PAIR_WIDTH]};
  end

  carry_save_tree #(
    .INPUTS (8),
    .WIDTH  (GROUP_WIDTH)
  ) tree (
    .rows  (group_rows),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  always_ff @(posedge s4_clk) begin
    group_sum <= reduced_sum;
    group_carry <= reduced_carry;
  end

endmodule
