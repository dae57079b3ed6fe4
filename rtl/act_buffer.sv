// Activation buffer

module act_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // rotation writes
  input  logic         ab_wr_en,
  input  logic [5:0]   ab_wr_addr,
  input  logic [767:0] ab_wr_data,

  // sweep reads
  input  logic         ab_rd_en,
  input  logic [5:0]   ab_rd_addr,
  output logic [767:0] ab_rd_data
);

  logic         macro_enable;
  logic [5:0]   macro_addr;
  logic [767:0] macro_data;
  logic         read_pending;
  logic         gclk_read;

  assign macro_enable = ab_wr_en | ab_rd_en;
  assign macro_addr = ab_wr_en ? ab_wr_addr : ab_rd_addr;

  // Split the 768-bit word over three macros at one address
  for (genvar m = 0; m < 3; m++) begin : g_macro
    fakeram7_64x256 u_memory (
      .clk     (clk),
      .ce_in   (macro_enable),
      .we_in   (ab_wr_en),
      .addr_in (macro_addr),
      .wd_in   (ab_wr_data[256*m +: 256]),
      .rd_out  (macro_data[256*m +: 256])
    );
  end

  // Register read data beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ab_rd_en;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    ab_rd_data <= macro_data;
  end

  // Loading and sweeping never overlap
  one_user: assert property (@(posedge clk) disable iff (rst) !(ab_wr_en && ab_rd_en));

endmodule
