// Sweep control

module sweep_control #(
  parameter int CODES_PER_CYCLE = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        vec_loaded,
  input  logic [6:0]  vec_beats,
  input  logic [12:0] vec_rows,
  output logic        sweep_reads_done,
  input  logic        code_available,
  output logic        code_read,
  output logic        ab_rd_en,
  output logic [5:0]  ab_rd_addr,
  input  logic        result_popped,
  output logic        s2_valid,
  output logic        s3_valid,
  output logic        s4_valid,
  output logic        s5_valid,
  output logic        s6_valid,
  output logic        s6_first,
  output logic        s6_last,
  output logic        s6_last_row
);

  // Each beat takes two cycles when the array is half width
  localparam bit HALF_WIDTH  = (CODES_PER_CYCLE == 4);
  localparam int QUEUE_DEPTH = 8;

  logic [5:0]  beat;
  logic [11:0] row;
  logic        half;
  logic        vector_issued;
  logic [3:0]  reserved;

  // Find where the next beat stands in its row and vector
  logic first_beat;
  logic last_beat;
  logic last_row;

  assign first_beat = (beat == 6'd0) & ~half;
  assign last_beat = ({1'b0, beat} == vec_beats - 7'd1) & (half == HALF_WIDTH);
  assign last_row = ({1'b0, row} == vec_rows - 13'd1);

  // Issue a beat when its flit is in the read buffer, and the second half
  // of a beat right after the first. A row starts only when the result
  // queue has a place for it and for every row in flight.
  logic flit_ready;
  logic room;
  logic issue;

  assign flit_ready = half | code_available;
  assign room = ~first_beat | (reserved != 4'(QUEUE_DEPTH));
  assign issue = vec_loaded & ~vector_issued & flit_ready & room;
  assign code_read = issue & ~half;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      row <= '0;
      half <= 1'b0;
    end else if (issue) begin
      half <= HALF_WIDTH & ~half;
      if (half == HALF_WIDTH) begin
        beat <= last_beat ? 6'd0 : beat + 6'd1;
      end
      if (last_beat) begin
        row <= last_row ? 12'd0 : row + 12'd1;
      end
    end
  end

  // Stop after the last beat until the vector is released
  always_ff @(posedge clk) begin
    if (rst) begin
      vector_issued <= 1'b0;
    end else if (issue & last_beat & last_row) begin
      vector_issued <= 1'b1;
    end else if (~vec_loaded) begin
      vector_issued <= 1'b0;
    end
  end

  // Count rows started and not yet out of the result queue
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(issue & first_beat) - 4'(result_popped);
    end
  end

  // Carry the beat flags down the pipeline
  logic       s1_valid;
  logic [5:0] s1_beat;
  logic [2:0] s1_flags;
  logic [2:0] s2_flags;
  logic [2:0] s3_flags;
  logic [2:0] s4_flags;
  logic [2:0] s5_flags;
  logic [2:0] s6_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_beat <= beat;
    s1_flags <= {last_row, last_beat, first_beat};
    s2_flags <= s1_flags;
    s3_flags <= s2_flags;
    s4_flags <= s3_flags;
    s5_flags <= s4_flags;
    s6_flags <= s5_flags;
  end

  // Read the activation word one cycle after the code word. A half-width
  // array reads it again for the second half, because the buffer holds
  // read data for one cycle only.
  assign ab_rd_en = s1_valid;
  assign ab_rd_addr = s1_beat;
  assign sweep_reads_done = s1_valid & s1_flags[2] & s1_flags[1];

  assign s6_first = s6_flags[0];
  assign s6_last = s6_flags[1];
  assign s6_last_row = s6_flags[2];

endmodule
