// AHB-Lite register slave

module ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // crossing
  output logic        bridge_req,
  output logic [11:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_core_reset,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    LAUNCH,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // Keep the binary encoding. The state has no reset of its own and leaves
  // unused codes through the default branch, which a one-hot recoding loses
  // (an all-zero start state then never recovers).
  (* fsm_encoding = "none" *)
  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic        mapped;
  logic        well_formed;
  logic        crossing_ready;
  logic        take_access;
  logic        data_phase_open;
  logic        returning;
  logic        okay_read;
  logic        req;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Decode the address phase
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign mapped = ahb_haddr[11:4] == 8'h00 || ahb_haddr[11:10] == 2'b10;
  assign well_formed = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && mapped;

  // An acknowledge left high by an earlier access of ours is only waited
  // for. One seen high otherwise is stale from a reset and gets ERROR.
  assign crossing_ready = ~bridge_core_reset & (~bridge_ack | returning);
  assign take_access = transfer & well_formed & crossing_ready;
  assign data_phase_open = state == CAPTURE || state == LAUNCH || state == WAIT_ACK;

  // Sequence each access
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (take_access) begin
          state_next = CAPTURE;
        end else if (transfer) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      CAPTURE, LAUNCH: begin
        if (bridge_core_reset) begin
          state_next = ERROR_FIRST;
        end else if (!bridge_ack) begin
          state_next = WAIT_ACK;
        end else begin
          state_next = LAUNCH;
        end
      end
      WAIT_ACK: begin
        if (bridge_core_reset) begin
          state_next = ERROR_FIRST;
        end else if (bridge_ack && bridge_error) begin
          state_next = ERROR_FIRST;
        end else if (bridge_ack) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // Finish with ERROR any access that meets our own reset, so that no
    // transfer ends with a silent OKAY while the slave is being cleared
    if (rst) begin
      if (state == ERROR_FIRST) begin
        state_next = ERROR_SECOND;
      end else if (transfer || data_phase_open) begin
        state_next = ERROR_FIRST;
      end else begin
        state_next = IDLE;
      end
    end
  end

  assign okay_read = state == WAIT_ACK && state_next == IDLE && !bridge_write;

  always_ff @(posedge clk) begin
    state <= state_next;
    req <= state_next == WAIT_ACK;
    hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
    hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    hrdata <= okay_read ? bridge_rdata : 32'd0;
  end

  // Remember our own acknowledge until it has fallen
  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= 1'b0;
    end else if (state == WAIT_ACK && state_next != WAIT_ACK) begin
      returning <= 1'b1;
    end else if (!bridge_ack) begin
      returning <= 1'b0;
    end
  end

  // Capture the access fields
  always_ff @(posedge clk) begin
    if (take_access) begin
      bridge_addr <= ahb_haddr[11:2];
      bridge_write <= ahb_hwrite;
    end
    if (state == CAPTURE) begin
      bridge_wdata <= ahb_hwdata;
    end
  end

  assign bridge_req = req;
  assign ahb_hreadyout = hreadyout;
  assign ahb_hresp = hresp;
  assign ahb_hrdata = hrdata;

endmodule
