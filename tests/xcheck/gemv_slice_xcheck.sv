// Control outputs after reset, four-state
`timescale 1ns/1ps

module gemv_slice_xcheck;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         act_valid;
  logic         act_ready;
  logic [511:0] act_data;
  logic [511:0] pt_in;
  logic [511:0] pt_out;
  logic         code_valid;
  logic [127:0] code_data;
  logic         code_credit;
  logic         res_valid;
  logic         res_ready;
  logic [43:0]  res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  integer errors = 0;
  integer cycle;

  gemv_slice dut (.*);

  always #0.4705 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;

  // Check every control output on each core edge
  task automatic check_outputs(input integer at_cycle);
    if ($isunknown(act_ready) || $isunknown(code_credit) || $isunknown(res_valid) ||
        $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(scan_out)) begin
      $display("xcheck: cycle %0d unknown control output: act_ready=%b code_credit=%b res_valid=%b hreadyout=%b hresp=%b",
               at_cycle, act_ready, code_credit, res_valid, ahb_hreadyout, ahb_hresp);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Hold the links idle, leave every register unknown
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    act_valid = 1'b0;
    act_data = '0;
    pt_in = '0;
    code_valid = 1'b0;
    code_data = '0;
    res_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Apply both resets for their minimum length
    $display("xcheck: resets asserted");
    repeat (16) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: resets released");

    // Watch the outputs after the reset has acted
    for (cycle = 0; cycle < 60; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (errors == 0)
      $display("xcheck: PASS, no control output unknown in 60 cycles after reset");
    else
      $fatal(1, "xcheck: FAIL, %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
