// Activation rotation

module rotation_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // beats from the ingress
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  output logic         beat_take,

  // sign store read port
  input  logic         sign_busy,
  output logic         sign_read,
  output logic [6:0]   sign_read_addr,
  input  logic [63:0]  sign_word,

  // parameters of the current vector
  input  logic [6:0]   vec_beats,
  input  logic         vec_tile,

  // activation buffer write port
  output logic         ab_wr_en,
  output logic [5:0]   ab_wr_addr,
  output logic [767:0] ab_wr_data,
  output logic         vector_written,

  // second beat of a pair taken on the link, for the latency check
  input  logic         pair_accepted
);

  logic [5:0]        entry_index;
  logic              entry_last;

  logic [6:1]        stage_valid;
  logic [6:1][5:0]   stage_index;
  logic [6:1]        stage_last;

  logic [64*8-1:0]   entry_beat;
  logic [64*9-1:0]   flipped;
  logic [64*9-1:0]   flipped_next;
  logic [64*10-1:0]  stride32;
  logic [64*10-1:0]  stride32_next;
  logic [64*11-1:0]  stride16;
  logic [64*11-1:0]  stride16_next;
  logic [64*12-1:0]  stride8_next;
  logic [64*13-1:0]  stride4;
  logic [64*13-1:0]  stride4_next;
  logic [64*14-1:0]  stride2_next;
  logic [64*15-1:0]  stride1;
  logic [64*15-1:0]  stride1_next;
  logic [64*15-1:0]  pair_first;
  logic [767:0]      sum_rounded;
  logic [767:0]      difference_rounded;
  logic [767:0]      difference_word;
  logic [767:0]      write_word;

  logic              first_beat;
  logic              second_beat;
  logic              sum_phase;
  logic              write_enable;
  logic [5:0]        write_addr;
  logic              pair_last;
  logic              write_last;

  logic              gclk_entry;
  logic              gclk_flip;
  logic              gclk_stride32;
  logic              gclk_stride16;
  logic              gclk_stride4;
  logic              gclk_stride1;
  logic              gclk_pair;
  logic              gclk_difference;
  logic              gclk_write;

  function automatic logic [11:0] round_saturate(input logic [15:0] value);
    logic [12:0] quotient;
    logic        round_up;
    logic [12:0] rounded;

    // Round half to even on the three dropped bits
    quotient = value[15:3];
    round_up = value[2] & (value[1] | value[0] | value[3]);
    rounded = quotient + 13'(round_up);

    // Clip to the 12-bit range
    if (!rounded[12] && rounded[11]) begin
      return 12'h7ff;
    end else if (rounded[12] && !rounded[11]) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // Admit a beat unless the crossing holds the sign store this cycle
  assign beat_take = beat_valid & ~sign_busy;
  assign sign_read = beat_take;
  assign sign_read_addr = {vec_tile, entry_index};
  assign entry_last = {1'b0, entry_index} == vec_beats - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_index <= '0;
    end else if (beat_take) begin
      entry_index <= entry_last ? 6'd0 : entry_index + 6'd1;
    end
  end

  // Carry valid, beat index and last flag beside the data
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], beat_take};
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[5:1], entry_index};
    stage_last <= {stage_last[5:1], entry_last};
  end

  // Cycle 0: capture the beat
  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (beat_take | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_entry)
  );

  always_ff @(posedge gclk_entry) begin
    entry_beat <= beat_data;
  end

  // Cycle 1: negate each element under its sign bit
  for (genvar i = 0; i < 64; i++) begin : g_flip
    logic signed [8:0] element;

    assign element = 9'($signed(entry_beat[8*i +: 8]));
    assign flipped_next[9*i +: 9] = sign_word[i] ? -element : element;
  end

  clock_gate u_gate_flip (
    .clk         (clk),
    .enable      (stage_valid[1] | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_flip)
  );

  always_ff @(posedge gclk_flip) begin
    flipped <= flipped_next;
  end

  // Cycle 2: stride 32
  butterfly_stage #(.WIDTH(9), .STRIDE(32)) u_stride32 (
    .values_in  (flipped),
    .values_out (stride32_next)
  );

  clock_gate u_gate_stride32 (
    .clk         (clk),
    .enable      (stage_valid[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_stride32)
  );

  always_ff @(posedge gclk_stride32) begin
    stride32 <= stride32_next;
  end

  // Cycle 3: stride 16
  butterfly_stage #(.WIDTH(10), .STRIDE(16)) u_stride16 (
    .values_in  (stride32),
    .values_out (stride16_next)
  );

  clock_gate u_gate_stride16 (
    .clk         (clk),
    .enable      (stage_valid[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_stride16)
  );

  always_ff @(posedge gclk_stride16) begin
    stride16 <= stride16_next;
  end

  // Cycle 4: strides 8 and 4
  butterfly_stage #(.WIDTH(11), .STRIDE(8)) u_stride8 (
    .values_in  (stride16),
    .values_out (stride8_next)
  );

  butterfly_stage #(.WIDTH(12), .STRIDE(4)) u_stride4 (
    .values_in  (stride8_next),
    .values_out (stride4_next)
  );

  clock_gate u_gate_stride4 (
    .clk         (clk),
    .enable      (stage_valid[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_stride4)
  );

  always_ff @(posedge gclk_stride4) begin
    stride4 <= stride4_next;
  end

  // Cycle 5: strides 2 and 1
  butterfly_stage #(.WIDTH(13), .STRIDE(2)) u_stride2 (
    .values_in  (stride4),
    .values_out (stride2_next)
  );

  butterfly_stage #(.WIDTH(14), .STRIDE(1)) u_stride1 (
    .values_in  (stride2_next),
    .values_out (stride1_next)
  );

  clock_gate u_gate_stride1 (
    .clk         (clk),
    .enable      (stage_valid[5] | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_stride1)
  );

  always_ff @(posedge gclk_stride1) begin
    stride1 <= stride1_next;
  end

  // Cycle 6: park the first beat of a pair
  assign first_beat = stage_valid[6] & ~stage_index[6][0];
  assign second_beat = stage_valid[6] & stage_index[6][0];

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (first_beat | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_pair)
  );

  always_ff @(posedge gclk_pair) begin
    pair_first <= stride1;
  end

  // Cycle 6: both halves of the pair stage with the second beat
  for (genvar i = 0; i < 64; i++) begin : g_pair
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [15:0] sum;
    logic signed [15:0] difference;

    assign first = 16'($signed(pair_first[15*i +: 15]));
    assign second = 16'($signed(stride1[15*i +: 15]));
    assign sum = first + second;
    assign difference = first - second;
    assign sum_rounded[12*i +: 12] = round_saturate(sum);
    assign difference_rounded[12*i +: 12] = round_saturate(difference);
  end

  clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (second_beat | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_difference)
  );

  always_ff @(posedge gclk_difference) begin
    difference_word <= difference_rounded;
  end

  // Cycles 7 and 8: sum word, then the held difference word
  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (second_beat | sum_phase | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    write_word <= second_beat ? sum_rounded : difference_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_phase <= 1'b0;
      write_enable <= 1'b0;
      write_last <= 1'b0;
    end else begin
      sum_phase <= second_beat;
      write_enable <= second_beat | sum_phase;
      write_last <= sum_phase & pair_last;
    end
  end

  always_ff @(posedge clk) begin
    if (second_beat) begin
      write_addr <= {stage_index[6][5:1], 1'b0};
      pair_last <= stage_last[6];
    end else if (sum_phase) begin
      write_addr[0] <= 1'b1;
    end
  end

  assign ab_wr_en = write_enable;
  assign ab_wr_addr = write_addr;
  assign ab_wr_data = write_word;
  assign vector_written = write_last;

  // Check the 12-cycle limit from a pair's second beat on the link to its
  // last buffer write. Pairs finish in order, so every pair taken more than
  // 12 cycles ago must have been written.
  logic [11:0] accept_history;
  logic [3:0]  pairs_open;
  logic        pair_written;
  /* verilator lint_off PROCASSINIT */
  logic        latency_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign pair_written = write_enable & ~sum_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_history <= '0;
      pairs_open <= '0;
      latency_armed <= 1'b1;
    end else begin
      accept_history <= {accept_history[10:0], pair_accepted};
      pairs_open <= pairs_open + 4'(pair_accepted) - 4'(pair_written);
    end
  end

  // Arm the checks at the first reset, since the registers start unknown
  write_slots_apart: assert property (@(posedge clk) disable iff (rst || !latency_armed) !(second_beat && sum_phase));

  rotation_latency: assert property (@(posedge clk) disable iff (rst || !latency_armed) pairs_open <= 4'($countones(accept_history)));

endmodule
