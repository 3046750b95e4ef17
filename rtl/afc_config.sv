// Core-side configuration block.
// A request from the ring node is seen through a synchronizer, its address and data are
// captured and decoded, and the access is run against the slices' user registers, the
// loop's restart port or the global registers. The read data is loaded before ack rises
// and held while ack is high; ack falls once the request has gone.
module afc_config (
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic               ring_req,
  input  logic               ring_read,
  input  logic [13:0]        ring_addr,
  input  logic [31:0]        ring_wdata,
  output logic               ack,
  output logic [31:0]        ack_rdata,

  output logic [3:0]         cfg_valid,
  output logic               cfg_write,
  output logic [8:0]         cfg_addr,
  output logic [15:0]        cfg_wdata,
  input  logic [3:0]         sts_rvalid,
  input  logic [3:0][15:0]   sts_rdata,
  input  logic [3:0][15:0]   sts_overrun,

  output logic               cfg_restart_valid,
  output logic [7:0]         cfg_restart_user,
  output logic [27:0]        cfg_restart_word,
  output logic [2:0]         cfg_kp,
  output logic [2:0]         cfg_ki,
  output logic [4:0]         cfg_squelch,
  input  logic               sts_restart_done,
  input  logic [15:0]        sts_overflow,
  input  logic [15:0]        sts_range,
  input  logic [15:0]        sts_discard
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT_SLICE,
    WAIT_RESTART,
    FINISH,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic        req_sync;
  logic        req_dropped;

  logic        op_read;
  logic [13:0] op_addr;
  logic [27:0] op_wdata;

  logic [7:0]  op_user;
  logic [1:0]  op_slice;
  logic [3:0]  op_reg;
  logic        user_space;
  logic        global_space;
  logic        user_in_range;
  logic        slice_access;
  logic        freq_write;
  logic        ctrl_write;
  logic [31:0] direct_rdata;

  logic        slice_write;
  logic        slice_read;
  logic [3:0]  slice_select;
  logic        restart_write;
  logic        global_write;

  logic [3:0]        rvalid_q;
  logic [3:0][9:0]   rdata_q;
  logic [3:0][15:0]  overrun_q;
  logic              restart_done_q;
  logic [15:0]       overflow_q;
  logic [15:0]       range_q;
  logic [15:0]       discard_q;

  afc_sync u_req_sync (
    .clk (core_clk),
    .d   (ring_req),
    .q   (req_sync)
  );

  // Partition status inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rvalid_q <= '0;
      restart_done_q <= 1'b0;
    end else begin
      rvalid_q <= sts_rvalid;
      restart_done_q <= sts_restart_done;
    end
  end

  // Slice registers are at most 10 bits wide and the slice ties sts_rdata[15:10] to 0,
  // so only the low bits are registered.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      rdata_q[s] <= sts_rdata[s][9:0];
    end
    overrun_q <= sts_overrun;
    overflow_q <= sts_overflow;
    range_q <= sts_range;
    discard_q <= sts_discard;
  end

  // Request capture; the ring node holds these stable while its request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && req_sync) begin
      op_read <= ring_read;
      op_addr <= ring_addr;
      op_wdata <= ring_wdata[27:0];
    end
  end

  // Address decode
  assign op_user = op_addr[11:4];
  assign op_slice = op_user[1:0];
  assign op_reg = op_addr[3:0];
  assign user_space = (op_addr[13:12] == 2'b00);
  assign global_space = op_addr[13];
  assign user_in_range = (32'(op_user[7:4]) < afc_pkg::LANE_USERS);
  assign slice_access = user_space & (op_reg < 4'd7);
  assign freq_write = user_space & (op_reg == 4'd7) & ~op_read & user_in_range;
  assign ctrl_write = global_space & (op_reg == 4'd0) & ~op_read;

  // Global and zero reads
  always_comb begin
    direct_rdata = '0;
    if (global_space) begin
      case (op_reg)
        4'd0: direct_rdata = {21'd0, cfg_squelch, cfg_ki, cfg_kp};
        4'd1: direct_rdata = {16'd0, overflow_q};
        4'd2: direct_rdata = {16'd0, range_q};
        4'd3: direct_rdata = {16'd0, discard_q};
        4'd4: direct_rdata = {16'd0, overrun_q[0]};
        4'd5: direct_rdata = {16'd0, overrun_q[1]};
        4'd6: direct_rdata = {16'd0, overrun_q[2]};
        4'd7: direct_rdata = {16'd0, overrun_q[3]};
        4'd8: direct_rdata = afc_pkg::BLOCK_ID;
        default: direct_rdata = '0;
      endcase
    end
  end

  // Decoded access, registered
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      slice_write <= slice_access & ~op_read;
      slice_read <= slice_access & op_read;
      restart_write <= freq_write;
      global_write <= ctrl_write;
      for (int s = 0; s < 4; s++) begin
        slice_select[s] <= (op_slice == 2'(s));
      end
    end
  end

  // Access sequence. A request that falls before the access ends (ring reset) gets no ack.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      req_dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          req_dropped <= 1'b0;
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          req_dropped <= req_dropped | ~req_sync;
          state <= EXECUTE;
        end
        EXECUTE: begin
          req_dropped <= req_dropped | ~req_sync;
          if (slice_read) begin
            state <= WAIT_SLICE;
          end else if (restart_write) begin
            state <= WAIT_RESTART;
          end else begin
            state <= FINISH;
          end
        end
        WAIT_SLICE: begin
          req_dropped <= req_dropped | ~req_sync;
          if ((rvalid_q & slice_select) != 4'd0) begin
            state <= FINISH;
          end
        end
        WAIT_RESTART: begin
          req_dropped <= req_dropped | ~req_sync;
          if (restart_done_q) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (req_dropped || !req_sync) begin
            state <= IDLE;
          end else begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data, loaded at least one cycle before ack rises
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      ack_rdata <= direct_rdata;
    end else if (state == WAIT_SLICE) begin
      for (int s = 0; s < 4; s++) begin
        if (rvalid_q[s] && slice_select[s]) begin
          ack_rdata <= {22'd0, rdata_q[s]};
        end
      end
    end
  end

  // Slice register port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        cfg_valid[s] <= (state == EXECUTE) & (slice_write | slice_read) & slice_select[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      cfg_write <= slice_write;
      cfg_addr <= {op_user[7:2], op_reg[2:0]};
      cfg_wdata <= op_wdata[15:0];
    end
  end

  // Loop restart port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_restart_valid <= 1'b0;
    end else begin
      cfg_restart_valid <= (state == EXECUTE) & restart_write;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      cfg_restart_user <= op_user;
      cfg_restart_word <= op_wdata[27:0];
    end
  end

  // CTRL register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_squelch <= 5'd0;
      cfg_ki <= afc_pkg::KI_RESET;
      cfg_kp <= afc_pkg::KP_RESET;
    end else if (state == EXECUTE && global_write) begin
      cfg_squelch <= op_wdata[10:6];
      cfg_ki <= op_wdata[5:3];
      cfg_kp <= op_wdata[2:0];
    end
  end

endmodule
