// Carry-save reduction tree

module carry_save_tree #(
  parameter int INPUTS = 3,
  parameter int WIDTH  = 8
) (
  input  logic [INPUTS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  localparam int GROUPS  = INPUTS / 3;
  localparam int LEFT    = INPUTS % 3;
  localparam int OUTPUTS = 2 * GROUPS + LEFT;

  // Carries out of the top bit are dropped. Every caller either feeds
  // non-negative rows whose total fits WIDTH, or works modulo 2^WIDTH.
  if (INPUTS == 1) begin : single
    assign sum = rows;
    assign carry = '0;
  end else if (INPUTS == 2) begin : pair
    assign sum = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : level
    logic [OUTPUTS*WIDTH-1:0] reduced;

    // Compress each group of three rows to two
    for (genvar g = 0; g < GROUPS; g++) begin : compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*g*WIDTH +: WIDTH];
      assign b = rows[(3*g+1)*WIDTH +: WIDTH];
      assign c = rows[(3*g+2)*WIDTH +: WIDTH];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*g*WIDTH +: WIDTH] = a ^ b ^ c;
      assign reduced[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
    end

    // Pass the rows left over
    if (LEFT != 0) begin : pass
      assign reduced[OUTPUTS*WIDTH-1:2*GROUPS*WIDTH] = rows[INPUTS*WIDTH-1:3*GROUPS*WIDTH];
    end

    carry_save_tree #(
      .INPUTS (OUTPUTS),
      .WIDTH  (WIDTH)
    ) next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
