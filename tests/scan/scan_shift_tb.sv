// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MARGIN = 32;
  localparam logic [31:0] UNKNOWN = 32'hffff_ffff;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  gemv_slice dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .act_valid(1'b0),
    .act_ready(),
    .act_data('0),
    .pt_in('0),
    .pt_out(),
    .code_valid(1'b0),
    .code_data('0),
    .code_credit(),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] chain_table [2*CHAINS];
  int unsigned length [CHAINS];
  bit inverted [CHAINS];
  int unsigned pattern_bits [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit received [CHAINS][MAX_CYCLES];

  // Count mismatches with the pattern expected after a given delay
  function automatic int unsigned mismatches(int chain, int unsigned delay, bit invert);
    int unsigned count = 0;
    for (int unsigned bit_index = 0; bit_index < pattern_bits[chain]; bit_index++) begin
      if (received[chain][bit_index + delay] != (sent[chain][bit_index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string table_file;
    int unsigned longest = 0;
    int unsigned cycles = 0;
    int unsigned failed = 0;
    logic [31:0] state [CHAINS];
    string lengths = "";

    // Read the chain table from the tracer
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no chain table (+chains=FILE)");
      $fatal(1);
    end
    foreach (chain_table[index]) chain_table[index] = UNKNOWN;
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2*chain];
      inverted[chain] = chain_table[2*chain+1][0];
      if (length[chain] != UNKNOWN && length[chain] > longest) longest = length[chain];
    end
    if (longest == 0) begin
      $display("FAIL: chain table %s gives no chain length", table_file);
      $fatal(1);
    end

    // Size each pattern, and search a chain of unknown length up to the longest plus margin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned delay = length[chain] == UNKNOWN ? longest + MARGIN : length[chain];
      pattern_bits[chain] = (length[chain] == UNKNOWN ? longest : length[chain]) + MARGIN;
      if (pattern_bits[chain] + delay > cycles) cycles = pattern_bits[chain] + delay;
      state[chain] = 32'h9e37_79b9 ^ (32'(chain) * 32'h85eb_ca6b);
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("Shift: %0d cycles at 10 ns on core_clk and fabric_clk, scan_en high", cycles);

    // Sample each scan_out ahead of the rising edge, then drive the next bit
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        if (cycle < pattern_bits[chain]) begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          sent[chain][cycle] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #5;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      if (cycle % 500 == 499) $display("Shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Compare each chain's output with its pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned errors = 0;
      automatic string found = "pattern not found at any delay";
      if (length[chain] != UNKNOWN) begin
        errors = mismatches(chain, length[chain], inverted[chain]);
        if (errors == 0) begin
          $display("Chain %2d: PASS, %0d bits out after %0d shifts (%0s)", chain, pattern_bits[chain],
                   length[chain], inverted[chain] ? "inverted" : "true");
          lengths = {lengths, $sformatf(" %0d", length[chain])};
          continue;
        end
      end

      // Search every delay and both polarities for a diagnosis
      for (int unsigned delay = 0; delay + pattern_bits[chain] <= cycles; delay++) begin
        if (mismatches(chain, delay, 1'b0) == 0 || mismatches(chain, delay, 1'b1) == 0) begin
          found = $sformatf("pattern found %0s after %0d shifts",
                            mismatches(chain, delay, 1'b1) == 0 ? "inverted" : "true", delay);
          break;
        end
      end
      failed++;
      if (length[chain] == UNKNOWN) begin
        $display("Chain %2d: FAIL, broken in the netlist, %0s", chain, found);
      end else begin
        $display("Chain %2d: FAIL, %0d of %0d bits differ after %0d shifts, %0s", chain, errors,
                 pattern_bits[chain], length[chain], found);
      end
    end

    if (failed != 0) begin
      $display("FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS: %0d chains shift, lengths%s", CHAINS, lengths);
    $finish;
  end

endmodule
