// Result queue

module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  input  logic        push,
  input  logic [43:0] push_data,
  output logic        res_valid,
  output logic [43:0] res_data,
  input  logic        res_ready,
  output logic        result_popped
);

  // The output register is one of the eight places, so seven are stored
  localparam int STORED = 7;

  logic [43:0] entries [STORED];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  stored_count;

  logic        pop;
  logic        output_free;
  logic        have_stored;
  logic        refill_valid;
  logic [43:0] refill_data;
  logic        take_stored;
  logic        take_push;
  logic        store_push;

  // Prepare the next output without res_ready, which then only selects
  assign have_stored = (stored_count != 3'd0);
  assign refill_valid = have_stored | push;
  assign refill_data = have_stored ? entries[head] : (push ? push_data : 44'd0);

  assign pop = res_valid & res_ready;
  assign output_free = ~res_valid | res_ready;
  assign take_stored = output_free & have_stored;
  assign take_push = output_free & ~have_stored & push;
  assign store_push = push & ~take_push;

  // Write each stored entry on its own gated clock
  for (genvar i = 0; i < STORED; i++) begin : entry
    logic        entry_clk;
    logic [43:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      ((store_push & (tail == 3'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entries[i] = data;
  end

  // Advance the pointers, wrapping at seven
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      stored_count <= '0;
    end else begin
      if (take_stored) begin
        head <= (head == 3'(STORED - 1)) ? 3'd0 : head + 3'd1;
      end
      if (store_push) begin
        tail <= (tail == 3'(STORED - 1)) ? 3'd0 : tail + 3'd1;
      end
      stored_count <= stored_count + 3'(store_push) - 3'(take_stored);
    end
  end

  // Drive the port from registers, with data at zero while invalid
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (output_free) begin
      res_valid <= refill_valid;
      res_data <= refill_data;
    end
  end

  // Tell the admission count one cycle after a result leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      result_popped <= 1'b0;
    end else begin
      result_popped <= pop;
    end
  end

endmodule
