// Register ring node in the ring_clk domain.
// Every packet passes through an input and an output register with its hop count
// decremented. A request that arrives with hop 0 and its data beat right behind it is
// either refused on the spot or held while a four-phase handshake runs it in the core
// domain, and the held packet then goes out as a response in the first free two-beat gap
// of the ring.
module afc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        req,
  output logic        req_read,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_IN_RESET = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    REQUEST,
    SEND_HEADER,
    SEND_DATA
  } node_state_t;

  node_state_t state;

  logic        in_aligned;
  logic        in_valid;
  logic        in_second;
  logic [31:0] in_data;

  logic        core_rst_n_ring;
  logic        core_in_reset;
  logic        ack_sync;

  logic        header_beat;
  logic        data_follows;
  logic [2:0]  in_hop;
  logic [1:0]  in_status;
  logic        for_node;
  logic        busy;
  logic        take;
  logic [1:0]  forward_status;
  logic        emit_slot;

  logic [31:0] held_header;
  logic [1:0]  held_status;
  logic [31:0] held_data;

  // Crossings from the core domain
  afc_sync u_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_ring)
  );

  afc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign core_in_reset = ~core_rst_n_ring;

  // Input register and beat tracking
  // After a ring reset nothing is taken from ring_in until one idle beat has passed,
  // because the first beat may be the data beat of a packet that the reset cut.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_aligned <= 1'b0;
      in_valid <= 1'b0;
      in_second <= 1'b0;
    end else begin
      in_aligned <= in_aligned | ~ring_in_valid;
      in_valid <= ring_in_valid & in_aligned;
      in_second <= ring_in_valid & in_valid & ~in_second;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Header decode
  // A header without its data beat in the next cycle is passed on like other traffic,
  // neither held nor refused.
  assign header_beat = in_valid & ~in_second;
  assign data_follows = ring_in_valid;
  assign in_hop = in_data[31:29];
  assign in_status = in_data[27:26];
  assign for_node = header_beat & data_follows & (in_hop == 3'd0) & (in_status == STATUS_REQUEST);

  // The node stays busy until it has seen ack low, also right after its own reset
  assign busy = (state != IDLE) | ack_sync;
  assign take = for_node & ~core_in_reset & ~busy;

  always_comb begin
    forward_status = in_status;
    if (for_node && core_in_reset) begin
      forward_status = STATUS_IN_RESET;
    end else if (for_node && busy) begin
      forward_status = STATUS_BUSY;
    end
  end

  // The response needs two free beats, so ring_in must be empty as well as the input register
  assign emit_slot = (state == SEND_HEADER) & ~in_valid & ~ring_in_valid;

  // Held request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (core_in_reset || ack_sync) begin
            state <= SEND_HEADER;
            req <= 1'b0;
          end else begin
            req <= 1'b1;
          end
        end
        SEND_HEADER: begin
          if (emit_slot) begin
            state <= SEND_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Core reset wins over an acknowledge seen in the same cycle, because the reset
  // clears whatever the core did.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_header <= in_data;
    end
    if (state == TAKE_DATA) begin
      held_data <= in_data;
    end
    if (state == REQUEST && core_in_reset) begin
      held_status <= STATUS_IN_RESET;
    end else if (state == REQUEST && ack_sync) begin
      held_status <= STATUS_DONE;
    end
    if (state == REQUEST && !core_in_reset && ack_sync && held_header[28]) begin
      held_data <= ack_rdata;
    end
  end

  assign req_read = held_header[28];
  assign req_addr = held_header[13:0];
  assign req_wdata = held_data;

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (in_valid) begin
      ring_out_valid <= ~(take | (state == TAKE_DATA));
    end else begin
      ring_out_valid <= emit_slot | (state == SEND_DATA);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_beat) begin
      ring_out_data <= {in_hop - 3'd1, in_data[28], forward_status, in_data[25:0]};
    end else if (in_valid) begin
      ring_out_data <= in_data;
    end else if (emit_slot) begin
      ring_out_data <= {held_header[31:29] - 3'd1, held_header[28], held_status, held_header[25:0]};
    end else begin
      ring_out_data <= held_data;
    end
  end

endmodule
