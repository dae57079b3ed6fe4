// Sign pattern store

module sign_store (
  input  logic        clk,

  // rotation read, cycle 0 of a beat
  input  logic        beat_read,
  input  logic [6:0]  beat_addr,

  // register access from the crossing
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [6:0]  access_addr,
  input  logic [63:0] access_wdata,

  output logic [63:0] read_data
);

  logic       macro_enable;
  logic       macro_write;
  logic [6:0] macro_addr;

  // Steer the port to the crossing in its access cycle, when no beat enters
  assign macro_enable = beat_read | access_enable;
  assign macro_write = access_enable & access_write;
  assign macro_addr = access_enable ? access_addr : beat_addr;

  fakeram7_128x64 u_memory (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (access_wdata),
    .rd_out  (read_data)
  );

endmodule
