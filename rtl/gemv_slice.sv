// GEMV slice top
module gemv_slice #(
  parameter int CODES_PER_CYCLE = 4
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // activation link, north
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [511:0] act_data,

  // pass-through bus, north to south
  input  logic [511:0] pt_in,
  output logic [511:0] pt_out,

  // code link, west
  input  logic         code_valid,
  input  logic [127:0] code_data,
  output logic         code_credit,

  // result link, east
  output logic         res_valid,
  input  logic         res_ready,
  output logic [43:0]  res_data,

  // AHB-Lite slave, south
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Tie scan outputs until the chains are stitched after placement
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;

  // Resets
  logic rst;
  logic rst_early;
  logic fabric_rst;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .rst_early  (rst_early),
    .rst        (rst)
  );

  // The fabric side has no early-cleared port register
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n_async(fabric_rst_n),
    .rst_early  (),
    .rst        (fabric_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // AHB slave and crossing
  logic        bridge_req;
  logic [11:2] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_core_reset;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  ahb_slave u_ahb (
    .clk              (fabric_clk),
    .rst              (fabric_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .bridge_req       (bridge_req),
    .bridge_addr      (bridge_addr),
    .bridge_write     (bridge_write),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_core_reset(bridge_core_reset),
    .bridge_rdata     (bridge_rdata),
    .bridge_error     (bridge_error)
  );

  logic        access_perform;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  reg_bridge u_bridge (
    .fabric_clk       (fabric_clk),
    .fabric_rst       (fabric_rst),
    .bridge_req       (bridge_req),
    .bridge_addr      (bridge_addr),
    .bridge_write     (bridge_write),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack       (bridge_ack),
    .bridge_core_reset(bridge_core_reset),
    .bridge_rdata     (bridge_rdata),
    .bridge_error     (bridge_error),
    .clk              (core_clk),
    .rst              (rst),
    .access_perform   (access_perform),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_error     (access_error)
  );

  // Registers
  logic        sign_access;
  logic        sign_write;
  logic [6:0]  sign_addr;
  logic [63:0] sign_wdata;
  logic [63:0] sign_rdata;
  logic        vector_start;
  logic        vector_written;
  logic        sweep_reads_done;
  logic        vec_done;
  logic        configured;
  logic        vec_loaded;
  logic [6:0]  vec_beats;
  logic [12:0] vec_rows;
  logic        vec_tile;

  csr u_csr (
    .clk             (core_clk),
    .rst             (rst),
    .access_perform  (access_perform),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .sign_access     (sign_access),
    .sign_write      (sign_write),
    .sign_addr       (sign_addr),
    .sign_wdata      (sign_wdata),
    .sign_rdata      (sign_rdata),
    .vector_start    (vector_start),
    .vector_written  (vector_written),
    .sweep_reads_done(sweep_reads_done),
    .vec_done        (vec_done),
    .configured      (configured),
    .vec_loaded      (vec_loaded),
    .vec_beats       (vec_beats),
    .vec_rows        (vec_rows),
    .vec_tile        (vec_tile)
  );

  // Activation ingress
  logic         pair_accepted;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_take;

  act_ingress u_act_ingress (
    .clk             (core_clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .act_valid       (act_valid),
    .act_ready       (act_ready),
    .act_data        (act_data),
    .configured      (configured),
    .vec_beats       (vec_beats),
    .sweep_reads_done(sweep_reads_done),
    .vector_start    (vector_start),
    .pair_accepted   (pair_accepted),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_take       (beat_take)
  );

  // Rotation
  logic         sign_read;
  logic [6:0]   sign_read_addr;
  logic         ab_wr_en;
  logic [5:0]   ab_wr_addr;
  logic [767:0] ab_wr_data;

  rotation_unit u_rotation (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .sign_busy     (sign_access),
    .sign_read     (sign_read),
    .sign_read_addr(sign_read_addr),
    .sign_word     (sign_rdata),
    .vec_beats     (vec_beats),
    .vec_tile      (vec_tile),
    .ab_wr_en      (ab_wr_en),
    .ab_wr_addr    (ab_wr_addr),
    .ab_wr_data    (ab_wr_data),
    .vector_written(vector_written),
    .pair_accepted (pair_accepted)
  );

  sign_store u_sign_store (
    .clk          (core_clk),
    .beat_read    (sign_read),
    .beat_addr    (sign_read_addr),
    .access_enable(sign_access),
    .access_write (sign_write),
    .access_addr  (sign_addr),
    .access_wdata (sign_wdata),
    .read_data    (sign_rdata)
  );

  // Activation buffer
  logic         ab_rd_en;
  logic [5:0]   ab_rd_addr;
  logic [767:0] ab_rd_data;

  act_buffer u_act_buffer (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ab_wr_en  (ab_wr_en),
    .ab_wr_addr(ab_wr_addr),
    .ab_wr_data(ab_wr_data),
    .ab_rd_en  (ab_rd_en),
    .ab_rd_addr(ab_rd_addr),
    .ab_rd_data(ab_rd_data)
  );

  // Code link and buffers
  logic         flit_valid;
  logic [127:0] flit_data;
  logic         flit_pop;
  logic         code_available;
  logic         code_read;
  logic [127:0] code_word;

  code_ingress u_code_ingress (
    .clk        (core_clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .code_valid (code_valid),
    .code_data  (code_data),
    .code_credit(code_credit),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .flit_pop   (flit_pop)
  );

  code_buffer u_code_buffer (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .flit_valid    (flit_valid),
    .flit_data     (flit_data),
    .flit_pop      (flit_pop),
    .code_available(code_available),
    .code_read     (code_read),
    .code_word     (code_word)
  );

  // Sweep
  logic result_popped;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic s6_first;
  logic s6_last;
  logic s6_last_row;

  sweep_control #(
    .CODES_PER_CYCLE(CODES_PER_CYCLE)
  ) u_sweep_control (
    .clk             (core_clk),
    .rst             (rst),
    .vec_loaded      (vec_loaded),
    .vec_beats       (vec_beats),
    .vec_rows        (vec_rows),
    .sweep_reads_done(sweep_reads_done),
    .code_available  (code_available),
    .code_read       (code_read),
    .ab_rd_en        (ab_rd_en),
    .ab_rd_addr      (ab_rd_addr),
    .result_popped   (result_popped),
    .s2_valid        (s2_valid),
    .s3_valid        (s3_valid),
    .s4_valid        (s4_valid),
    .s5_valid        (s5_valid),
    .s6_valid        (s6_valid),
    .s6_first        (s6_first),
    .s6_last         (s6_last),
    .s6_last_row     (s6_last_row)
  );

  // Dot product and accumulation
  logic [31:0] beat_sum;
  logic [31:0] beat_carry;

  dot_array #(
    .CODES_PER_CYCLE(CODES_PER_CYCLE)
  ) u_dot_array (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s3_valid       (s3_valid),
    .s4_valid       (s4_valid),
    .s5_valid       (s5_valid),
    .code_word      (code_word),
    .activation_word(ab_rd_data),
    .beat_sum       (beat_sum),
    .beat_carry     (beat_carry)
  );

  logic        push;
  logic [43:0] push_data;

  row_accumulator u_row_accumulator (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .s6_valid   (s6_valid),
    .s6_first   (s6_first),
    .s6_last    (s6_last),
    .s6_last_row(s6_last_row),
    .beat_sum   (beat_sum),
    .beat_carry (beat_carry),
    .push       (push),
    .push_data  (push_data),
    .vec_done   (vec_done)
  );

  result_queue u_result_queue (
    .clk          (core_clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .scan_en      (scan_en),
    .push         (push),
    .push_data    (push_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .result_popped(result_popped)
  );

  // Pass-through bus
  passthrough_pipe #(
    .WIDTH(512)
  ) u_passthrough (
    .clk   (core_clk),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

endmodule
