// Configuration and status registers

module csr (
  input  logic        clk,
  input  logic        rst,

  // register access from the crossing
  input  logic        access_perform,
  input  logic [11:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // sign store access port
  output logic        sign_access,
  output logic        sign_write,
  output logic [6:0]  sign_addr,
  output logic [63:0] sign_wdata,
  input  logic [63:0] sign_rdata,

  // vector control
  input  logic        vector_start,
  input  logic        vector_written,
  input  logic        sweep_reads_done,
  input  logic        vec_done,
  output logic        configured,
  output logic        vec_loaded,
  output logic [6:0]  vec_beats,
  output logic [12:0] vec_rows,
  output logic        vec_tile
);

  localparam logic [11:2] VEC_LEN_ADDR   = 10'h000;
  localparam logic [11:2] ROW_COUNT_ADDR = 10'h001;
  localparam logic [11:2] SIGN_TILE_ADDR = 10'h002;
  localparam logic [11:2] STATUS_ADDR    = 10'h003;

  logic [12:0] vec_len;
  logic [12:0] row_count;
  logic        sign_tile;
  logic        len_written;
  logic        rows_written;
  logic        bad_len;
  logic        bad_rows;
  logic [1:0]  vectors_open;
  logic        busy;
  logic        phase;
  logic [31:0] staging;

  logic        in_window;
  logic        high_half;
  logic        write_vec_len;
  logic        write_row_count;
  logic        write_sign_tile;
  logic        write_status;
  logic        write_low_half;
  logic [12:0] new_len;
  logic [12:0] new_rows;
  logic        len_legal;
  logic        rows_legal;
  logic        refused;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_error;
  logic        sign_read_pending;
  logic        sign_read_high;
  logic [31:0] sign_half;

  // Decode the access
  assign in_window = access_addr[11:10] == 2'b10;
  assign high_half = access_addr[2];
  assign write_vec_len = access_perform & access_write & (access_addr == VEC_LEN_ADDR);
  assign write_row_count = access_perform & access_write & (access_addr == ROW_COUNT_ADDR);
  assign write_sign_tile = access_perform & access_write & (access_addr == SIGN_TILE_ADDR);
  assign write_status = access_perform & access_write & (access_addr == STATUS_ADDR);
  assign write_low_half = access_perform & access_write & in_window & ~high_half;

  // Check the vector length and row count before taking them
  assign new_len = access_wdata[12:0];
  assign new_rows = access_wdata[12:0];
  assign len_legal = new_len[6:0] == 7'd0 && new_len[12:7] != 6'd0 && (!new_len[12] || new_len[11:7] == 5'd0);
  assign rows_legal = new_rows != 13'd0 && (!new_rows[12] || new_rows[11:0] == 12'd0);
  assign refused = write_vec_len & ~len_legal | write_row_count & ~rows_legal;

  // Update configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_len <= 13'd128;
      row_count <= 13'd1;
      sign_tile <= 1'b0;
      len_written <= 1'b0;
      rows_written <= 1'b0;
      bad_len <= 1'b0;
      bad_rows <= 1'b0;
    end else begin
      if (write_vec_len) begin
        if (len_legal) begin
          vec_len <= new_len;
          len_written <= 1'b1;
        end else begin
          bad_len <= 1'b1;
        end
      end
      if (write_row_count) begin
        if (rows_legal) begin
          row_count <= new_rows;
          rows_written <= 1'b1;
        end else begin
          bad_rows <= 1'b1;
        end
      end
      if (write_sign_tile) begin
        sign_tile <= access_wdata[0];
      end
      if (write_status && access_wdata[8]) begin
        bad_len <= 1'b0;
      end
      if (write_status && access_wdata[9]) begin
        bad_rows <= 1'b0;
      end
    end
  end

  assign configured = len_written & rows_written;

  // Stage the low half of a sign word
  always_ff @(posedge clk) begin
    if (write_low_half) begin
      staging <= access_wdata;
    end
  end

  // Drive the sign store port for reads and high-half writes
  assign sign_access = access_perform & in_window & (~access_write | high_half);
  assign sign_write = access_write;
  assign sign_addr = access_addr[9:3];
  assign sign_wdata = {access_wdata, staging};

  // Sample the vector parameters as its first beat is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_beats <= 7'd2;
      vec_rows <= 13'd1;
      vec_tile <= 1'b0;
    end else if (vector_start) begin
      vec_beats <= vec_len[12:6];
      vec_rows <= row_count;
      vec_tile <= sign_tile;
    end
  end

  // Track the vectors between first beat and last result
  always_ff @(posedge clk) begin
    if (rst) begin
      vectors_open <= 2'd0;
      phase <= 1'b0;
      vec_loaded <= 1'b0;
    end else begin
      vectors_open <= vectors_open + {1'b0, vector_start} - {1'b0, vec_done};
      if (vector_start) begin
        phase <= 1'b0;
      end else if (vector_written) begin
        phase <= 1'b1;
      end else if (vec_done && vectors_open == 2'd1) begin
        phase <= 1'b0;
      end
      if (vector_written) begin
        vec_loaded <= 1'b1;
      end else if (sweep_reads_done) begin
        vec_loaded <= 1'b0;
      end
    end
  end

  assign busy = vectors_open != 2'd0;

  // Read registers in the access cycle and answer in the next
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      VEC_LEN_ADDR:   read_value[12:0] = vec_len;
      ROW_COUNT_ADDR: read_value[12:0] = row_count;
      SIGN_TILE_ADDR: read_value[0] = sign_tile;
      STATUS_ADDR:    read_value[9:0] = {bad_rows, bad_len, 5'd0, configured, phase, busy};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_perform) begin
      read_data <= read_value;
      read_error <= refused;
      sign_read_pending <= in_window & ~access_write;
      sign_read_high <= high_half;
    end
  end

  // Sign store read data arrives from the macro in the answer cycle
  assign sign_half = sign_read_high ? sign_rdata[63:32] : sign_rdata[31:0];
  assign access_rdata = sign_read_pending ? sign_half : read_data;

  assign access_error = read_error;

endmodule
