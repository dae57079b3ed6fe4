// Slice reference model
package gemv_ref_pkg;

  typedef logic [511:0] beat_t;
  typedef logic [127:0] flit_t;
  typedef logic [63:0] sign_word_t;
  typedef logic [767:0] act_word_t;
  typedef logic [43:0] result_t;

  class gemv_reference;

    // Magnitude table by the ordering rule, and the table the decoder uses
    static logic [15:0] magnitude_rule [256];
    static logic [15:0] magnitude_table [256];
    static bit table_parity [256];

    // Rounding events seen so far
    static int tie_even_count = 0;
    static int tie_odd_count = 0;
    static int saturate_count = 0;
    static int floor_count = 0;

    static function int half_unit_norm(int vector_value);
      int norm;
      norm = 0;
      for (int j = 0; j < 8; j++) begin
        int m;
        m = (vector_value >> (2 * j)) & 3;
        norm += (2 * m + 1) * (2 * m + 1);
      end
      return norm;
    endfunction

    // Order {0..3}^8 by norm, then by base-4 value with m_0 least significant
    static function void build_magnitude_rule();
      int count;
      count = 0;
      for (int norm = 8; count < 256; norm += 8)
        for (int v = 0; v < 65536 && count < 256; v++)
          if (half_unit_norm(v) == norm) begin
            magnitude_rule[count] = 16'(v);
            count++;
          end
    endfunction

    // Parity of the magnitude digits, which sets the eighth sign
    static function void index_table();
      for (int i = 0; i < 256; i++) begin
        int digit_sum;
        digit_sum = 0;
        for (int j = 0; j < 8; j++)
          digit_sum += int'(magnitude_table[i][2 * j +: 2]);
        table_parity[i] = digit_sum[0];
      end
    endfunction

    // Weight j of a code in quarter units
    static function int code_weight(logic [15:0] code, int j);
      int m;
      bit sign;
      m = int'(magnitude_table[code[7:0]][2 * j +: 2]);
      if (j < 7)
        sign = code[8 + j];
      else
        sign = (^code[14:8]) ^ table_parity[code[7:0]];
      return (sign ? -1 : 1) * (4 * m + 2) + (code[15] ? -1 : 1);
    endfunction

    // Shift by three with round-half-to-even, then saturate to 12 bits
    static function int round_saturate(int y);
      int q;
      int remainder;
      q = y >>> 3;
      remainder = y & 7;
      if (remainder == 4 && q[0] == 1'b0)
        tie_even_count++;
      if (remainder == 4 && q[0] == 1'b1)
        tie_odd_count++;
      if (remainder > 4 || (remainder == 4 && q[0] == 1'b1))
        q++;
      if (q > 2047) begin
        saturate_count++;
        q = 2047;
      end
      if (q == -2048)
        floor_count++;
      return q;
    endfunction

    // Flip, 128-point Walsh-Hadamard in Sylvester order, round
    static function void rotate_pair(beat_t first, beat_t second, sign_word_t first_signs,
                                     sign_word_t second_signs, output act_word_t sum_word,
                                     output act_word_t difference_word);
      int x [128];
      for (int i = 0; i < 64; i++) begin
        x[i] = int'($signed(first[8 * i +: 8]));
        x[64 + i] = int'($signed(second[8 * i +: 8]));
        if (first_signs[i])
          x[i] = -x[i];
        if (second_signs[i])
          x[64 + i] = -x[64 + i];
      end
      for (int stride = 1; stride < 128; stride *= 2)
        for (int i = 0; i < 128; i++)
          if ((i & stride) == 0) begin
            int a;
            int b;
            a = x[i];
            b = x[i + stride];
            x[i] = a + b;
            x[i + stride] = a - b;
          end
      for (int i = 0; i < 64; i++) begin
        sum_word[12 * i +: 12] = 12'(round_saturate(x[i]));
        difference_word[12 * i +: 12] = 12'(round_saturate(x[64 + i]));
      end
    endfunction

    // One flit against one activation word
    static function int beat_sum(act_word_t word, flit_t flit);
      int sum;
      sum = 0;
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 8; j++)
          sum += code_weight(flit[16 * k +: 16], j) * int'($signed(word[12 * (8 * k + j) +: 12]));
      return sum;
    endfunction

  endclass

endpackage
