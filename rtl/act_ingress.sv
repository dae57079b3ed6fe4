// Activation link ingress

module act_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // activation link
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [511:0] act_data,

  // vector control
  input  logic         configured,
  input  logic [6:0]   vec_beats,
  input  logic         sweep_reads_done,
  output logic         vector_start,
  output logic         pair_accepted,

  // oldest beat towards the rotation
  output logic         beat_valid,
  output logic [511:0] beat_data,
  input  logic         beat_take
);

  logic [511:0] entry_data [2];
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic         ready_q;
  logic         accept;
  logic [1:0]   count_next;

  logic         in_vector;
  logic [6:0]   beats_accepted;
  logic         last_beat;
  logic         stopped;
  logic         stop_next;

  assign act_ready = ready_q;
  assign accept = act_valid & ready_q;

  // Load the free entry whenever ready is high. Valid only steers the
  // pointers, so act_valid never fans out to the data enables.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (ready_q && write_pointer == 1'(e)) begin
        entry_data[e] <= act_data;
      end
    end
  end

  // Track occupancy
  assign count_next = count + {1'b0, accept} - {1'b0, beat_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (beat_take) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign beat_valid = count != 2'd0;
  assign beat_data = entry_data[read_pointer];

  // Count beats of the current vector
  assign vector_start = accept & ~in_vector;
  assign last_beat = in_vector & (beats_accepted + 7'd1 == vec_beats);
  assign pair_accepted = accept & beats_accepted[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_vector <= 1'b0;
      beats_accepted <= '0;
    end else if (accept) begin
      in_vector <= ~last_beat;
      beats_accepted <= last_beat ? 7'd0 : beats_accepted + 7'd1;
    end
  end

  // Hold the link closed from the last beat until the sweep has read the buffer
  assign stop_next = accept & last_beat | stopped & ~sweep_reads_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop_next;
    end
  end

  // Register ready. Clear it on the early reset, a cycle ahead of the domain
  // reset, so that the link is closed before the buffer is emptied.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= configured & ~stop_next & (count_next < 2'd2);
    end
  end

  // Rotation never takes from an empty buffer
  take_when_valid: assert property (@(posedge clk) disable iff (rst) !beat_take || beat_valid);

endmodule
