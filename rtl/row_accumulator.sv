// Row accumulator

module row_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s6_valid,
  input  logic        s6_first,
  input  logic        s6_last,
  input  logic        s6_last_row,
  input  logic [31:0] beat_sum,
  input  logic [31:0] beat_carry,
  output logic        push,
  output logic [43:0] push_data,
  output logic        vec_done
);

  logic accumulator_clk;

  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (s6_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Add the beat to the running sum, starting afresh at a row's first beat
  logic [31:0] accumulator;
  logic [31:0] base;
  logic [31:0] partial_sum;
  logic [30:0] majority;
  logic [31:0] partial_carry;

  assign base = s6_first ? 32'b0 : accumulator;
  assign partial_sum = base ^ beat_sum ^ beat_carry;
  assign majority = (base[30:0] & beat_sum[30:0]) | (base[30:0] & beat_carry[30:0]) | (beat_sum[30:0] & beat_carry[30:0]);
  assign partial_carry = {majority, 1'b0};

  always_ff @(posedge accumulator_clk) begin
    accumulator <= partial_sum + partial_carry;
  end

  // Push the finished row from the register in the next cycle
  logic        row_finished;
  logic        vector_finished;
  logic [11:0] row_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_finished <= 1'b0;
      vector_finished <= 1'b0;
    end else begin
      row_finished <= s6_valid & s6_last;
      vector_finished <= s6_valid & s6_last & s6_last_row;
    end
  end

  // Count rows as they finish, which is in row order
  always_ff @(posedge clk) begin
    if (rst) begin
      row_index <= '0;
    end else if (row_finished) begin
      row_index <= vector_finished ? 12'd0 : row_index + 12'd1;
    end
  end

  assign push = row_finished;
  assign push_data = {row_index, accumulator};
  assign vec_done = vector_finished;

endmodule
