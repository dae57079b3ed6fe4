// Code link ingress

module code_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         code_valid,
  input  logic [127:0] code_data,
  output logic         code_credit,
  output logic         flit_valid,
  output logic [127:0] flit_data,
  input  logic         flit_pop
);

  // Eight slots cover the credit loop of seven cycles
  localparam int DEPTH = 8;

  // Register the link at the pin
  logic         input_valid;
  logic [127:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= code_data;
  end

  // Land each flit in the slot under the write pointer
  logic [127:0]     slots [DEPTH];
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic         slot_clk;
    logic [127:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      ((input_valid & (write_pointer == 3'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= input_data;
    end

    assign slots[i] = data;
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (flit_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 4'(input_valid) - 4'(flit_pop);
    end
  end

  assign flit_valid = (count != '0);

  // Select the head with a one-hot pointer. Each select bit fans out to
  // a whole flit, and a decoded pointer would add its depth to the path
  // into the code buffer macros.
  always_comb begin
    flit_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      flit_data = flit_data | (slots[i] & {128{read_select[i]}});
    end
  end

  // Return a credit per slot freed, and one per slot after reset
  logic [3:0] credits_owed;
  logic       credit_send;

  assign credit_send = (credits_owed != '0) & ~rst_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 4'(DEPTH);
    end else begin
      credits_owed <= credits_owed + 4'(flit_pop) - 4'(credit_send);
    end
  end

  // Hold the credit low through both reset phases
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      code_credit <= 1'b0;
    end else begin
      code_credit <= credit_send;
    end
  end

endmodule
