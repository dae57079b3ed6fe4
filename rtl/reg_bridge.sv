// Register access crossing

module reg_bridge (
  // fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        bridge_req,
  input  logic [11:2] bridge_addr,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_core_reset,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        access_perform,
  output logic [11:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        req_seen;
  logic        fabric_reset_seen;
  logic        idle;
  logic        perform;
  logic        respond;
  logic        ack;
  logic [31:0] response_data;
  logic        response_error;

  // Synchronize the request and the fabric reset into the core
  sync_cell u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_seen)
  );

  sync_cell u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst),
    .q   (fabric_reset_seen)
  );

  // Synchronize the acknowledge and the core reset into the fabric
  sync_cell u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (bridge_ack)
  );

  sync_cell u_core_reset_sync (
    .clk (fabric_clk),
    .d   (rst),
    .q   (bridge_core_reset)
  );

  // Step through perform, respond and acknowledge at a fixed pace. A fabric
  // reset drops the access and returns the handshake to idle.
  assign idle = ~perform & ~respond & ~ack;

  always_ff @(posedge clk) begin
    if (rst || fabric_reset_seen) begin
      perform <= 1'b0;
      respond <= 1'b0;
      ack <= 1'b0;
    end else begin
      perform <= idle & req_seen;
      respond <= perform;
      if (respond) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  assign access_perform = perform;

  // Take the request fields into the core domain, stable since req rose
  always_ff @(posedge clk) begin
    if (idle && req_seen) begin
      access_addr <= bridge_addr;
      access_write <= bridge_write;
      access_wdata <= bridge_wdata;
    end
  end

  // Hold the response under the acknowledge
  always_ff @(posedge clk) begin
    if (respond) begin
      response_data <= access_rdata;
      response_error <= access_error;
    end
  end

  assign bridge_rdata = response_data;
  assign bridge_error = response_error;

endmodule
