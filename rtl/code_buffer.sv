// Code buffer pair

module code_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flit_valid,
  input  logic [127:0] flit_data,
  output logic         flit_pop,
  output logic         code_available,
  input  logic         code_read,
  output logic [127:0] code_word
);

  // One macro is the write buffer and the other the read buffer
  logic       read_select;
  logic [7:0] read_address;
  logic [8:0] read_count;
  logic [8:0] write_count;

  // Fill the write buffer while it has room
  assign flit_pop = flit_valid & ~write_count[8];
  assign code_available = (read_count != 9'd0);

  // Swap when the read buffer runs out and the write buffer holds a flit.
  // Counts after this cycle are used, so a flit written now is read next.
  logic [8:0] read_count_next;
  logic [8:0] write_count_next;
  logic       read_empty_next;
  logic       write_filled_next;
  logic       swap;

  assign read_count_next = read_count - 9'(code_read);
  assign write_count_next = write_count + 9'(flit_pop);
  assign read_empty_next = (read_count == 9'd0) | ((read_count == 9'd1) & code_read);
  assign write_filled_next = (write_count != 9'd0) | flit_pop;
  assign swap = read_empty_next & write_filled_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 1'b0;
      read_address <= '0;
      read_count <= '0;
      write_count <= '0;
    end else if (swap) begin
      read_select <= ~read_select;
      read_address <= '0;
      read_count <= write_count_next;
      write_count <= '0;
    end else begin
      read_address <= read_address + 8'(code_read);
      read_count <= read_count_next;
      write_count <= write_count_next;
    end
  end

  // Drive the macros
  logic [127:0] read_data [2];

  for (genvar i = 0; i < 2; i++) begin : bank
    logic reading;

    assign reading = (read_select == 1'(i));

    fakeram_256x128 ram (
      .clk     (clk),
      .ce_in   (reading ? code_read : flit_pop),
      .we_in   (~reading),
      .addr_in (reading ? read_address : write_count[7:0]),
      .wd_in   (flit_data),
      .rd_out  (read_data[i])
    );
  end

  // Register the code word at the macros
  logic read_pending;
  logic read_pending_select;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_pending_select <= 1'b0;
    end else begin
      read_pending <= code_read;
      read_pending_select <= read_select;
    end
  end

  clock_gate word_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    code_word <= read_data[read_pending_select];
  end

endmodule
