// Dot-product array

module dot_array #(
  parameter int CODES_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s2_valid,
  input  logic         s3_valid,
  input  logic         s4_valid,
  input  logic         s5_valid,
  input  logic [127:0] code_word,
  input  logic [767:0] activation_word,
  output logic [31:0]  beat_sum,
  output logic [31:0]  beat_carry
);

  localparam int GROUPS      = CODES_PER_CYCLE;
  localparam int GROUP_WIDTH = 19;
  localparam int SUM_ROWS    = 2 * GROUPS + 1;

  // Every lane adds 2^11 + 2^12 + 2^14 through its biased rows
  localparam int LANE_BIAS = 22528;
  localparam logic [31:0] CORRECTION = 32'(-(8 * GROUPS * LANE_BIAS));

  logic [SUM_ROWS*32-1:0] sum_rows;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [15:0] code;
    logic [95:0] activations;
    logic [GROUP_WIDTH-1:0] group_sum;
    logic [GROUP_WIDTH-1:0] group_carry;

    // Take codes 0..3 then 4..7 when the array is half width. Each group
    // toggles its own half flags on the stage valid bits, because one
    // shared flag would drive every select of the array, and synthesis
    // merges plain copies of a register.
    if (CODES_PER_CYCLE == 8) begin : full
      assign code = code_word[16*g +: 16];
      assign activations = activation_word[96*g +: 96];
    end else begin : half
      logic code_half;
      logic activation_half;

      always_ff @(posedge clk) begin
        if (rst) begin
          code_half <= 1'b0;
        end else if (s2_valid) begin
          code_half <= ~code_half;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          activation_half <= 1'b0;
        end else if (s3_valid) begin
          activation_half <= ~activation_half;
        end
      end

      assign code = code_half ? code_word[16*(g+GROUPS) +: 16] : code_word[16*g +: 16];
      assign activations = activation_half ? activation_word[96*(g+GROUPS) +: 96] : activation_word[96*g +: 96];
    end

    lane_group lanes (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .s2_valid    (s2_valid),
      .s3_valid    (s3_valid),
      .s4_valid    (s4_valid),
      .code        (code),
      .activations (activations),
      .group_sum   (group_sum),
      .group_carry (group_carry)
    );

    assign sum_rows[2*g*32 +: 32] = 32'(group_sum);
    assign sum_rows[(2*g+1)*32 +: 32] = 32'(group_carry);
  end

  // Combine the group pairs with the bias correction, modulo 2^32
  logic [31:0] combined_sum;
  logic [31:0] combined_carry;

  assign sum_rows[SUM_ROWS*32-1 -: 32] = CORRECTION;

  carry_save_tree #(
    .INPUTS (SUM_ROWS),
    .WIDTH  (32)
  ) tree (
    .rows  (sum_rows),
    .sum   (combined_sum),
    .carry (combined_carry)
  );

  // Register the pair beside the accumulator
  logic s5_clk;

  clock_gate s5_gate (
    .clk         (clk),
    .enable      (s5_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    beat_sum <= combined_sum;
    beat_carry <= combined_carry;
  end

endmodule
