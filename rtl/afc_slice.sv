// Derotation slice: four lanes, the shared frequency and base memories, the roll unit and configuration
// Each sample word is written to the chip buffers of all four lanes, which then derotate their
// own users. The frequency word and phase base of the slice's users sit in two small memories
// shared by the lanes. The loop's frequency write comes first at the frequency memory and the
// roll unit's base write and read at the base memory, and the lane fetches, which take both,
// have the cycles that are left.
module afc_slice #(
  parameter int USERS = afc_pkg::USERS
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          smp_valid,
  input  logic [63:0]   smp_data,

  input  logic          frq_valid,
  input  logic [5:0]    frq_user,
  input  logic [27:0]   frq_word,
  input  logic [27:0]   frq_old,
  input  logic          frq_restart,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [8:0]    cfg_addr,
  input  logic [15:0]   cfg_wdata,
  output logic          sts_rvalid,
  output logic [15:0]   sts_rdata,
  output logic [15:0]   sts_overrun,

  output logic [3:0]    chip_valid,
  output logic [119:0]  chip_data,

  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out
);

  localparam int LANE_USERS = USERS / afc_pkg::LANES;

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // reset register
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // sample input register and word counter
  logic        smp_valid_q;
  logic [63:0] smp_data_q;
  logic [7:0]  word_count;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      smp_valid_q <= 1'b0;
      word_count <= '0;
    end
    else begin
      smp_valid_q <= smp_valid;
      if (smp_valid_q)
        word_count <= word_count + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (smp_valid)
      smp_data_q <= smp_data;
  end

  // frequency update input register
  logic        frq_valid_q;
  logic [5:0]  frq_user_q;
  logic [27:0] frq_word_q;
  logic [27:0] frq_old_q;
  logic        frq_restart_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      frq_valid_q <= 1'b0;
    else
      frq_valid_q <= frq_valid;
  end

  always_ff @(posedge core_clk) begin
    if (frq_valid) begin
      frq_user_q <= frq_user;
      frq_word_q <= frq_word;
      frq_old_q <= frq_old;
      frq_restart_q <= frq_restart;
    end
  end

  logic frq_in_range;

  assign frq_in_range = 5'(frq_user_q[5:2]) < 5'(LANE_USERS);

  // configuration input register
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [8:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic [3:0]  cfg_ctx;
  logic [1:0]  cfg_lane;
  logic [2:0]  cfg_reg;
  logic [15:0] cfg_data;

  always_ff @(posedge core_clk) begin
    if (reset)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  assign cfg_ctx = cfg_addr_q[8:5];
  assign cfg_lane = cfg_addr_q[4:3];
  assign cfg_reg = cfg_addr_q[2:0];

  // Context registers clear by loading zero through their open clock gates during reset.
  assign cfg_data = reset ? 16'd0 : cfg_wdata_q;

  // lanes
  logic [9:0]  lane_rdata [4];
  logic [3:0]  fetch_req;
  logic [3:0]  fetch_ctx [4];
  logic [11:0] fetch_pairs [4];
  logic [3:0]  fetch_self_roll;
  logic [3:0]  fetch_grant;
  logic [3:0]  fetch_done;
  logic [31:0] fetch_trig;
  logic [11:0] update_pairs [4];
  logic        clear_valid;
  logic [5:0]  clear_user;
  logic [3:0]  lane_overrun;
  logic [3:0]  lane_chip_valid;
  logic [29:0] lane_chip_data [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    afc_lane #(
      .LANE_USERS (LANE_USERS)
    ) u_lane (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .buf_write       (smp_valid_q),
      .buf_word        (word_count),
      .buf_data        (smp_data_q),
      .cfg_write       (cfg_valid_q && cfg_write_q && cfg_lane == 2'(l)),
      .cfg_ctx         (cfg_ctx),
      .cfg_reg         (cfg_reg),
      .cfg_data        (cfg_data),
      .cfg_rdata       (lane_rdata[l]),
      .fetch_req       (fetch_req[l]),
      .fetch_ctx       (fetch_ctx[l]),
      .fetch_pairs     (fetch_pairs[l]),
      .fetch_self_roll (fetch_self_roll[l]),
      .fetch_grant     (fetch_grant[l]),
      .fetch_done      (fetch_done[l]),
      .fetch_trig      (fetch_trig),
      .update_valid    (frq_valid_q && frq_user_q[1:0] == 2'(l) && frq_in_range),
      .update_ctx      (frq_user_q[5:2]),
      .update_pairs    (update_pairs[l]),
      .roll_clear      (clear_valid && clear_user[1:0] == 2'(l)),
      .roll_clear_ctx  (clear_user[5:2]),
      .overrun         (lane_overrun[l]),
      .chip_valid      (lane_chip_valid[l]),
      .chip_data       (lane_chip_data[l])
    );
  end

  // configuration read, a fixed three cycles after the request
  logic       read_pending;
  logic [1:0] read_lane;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      sts_rvalid <= 1'b0;
    end
    else begin
      read_pending <= cfg_valid_q && !cfg_write_q;
      sts_rvalid <= read_pending;
    end
  end

  // No register is wider than 10 bits.
  assign sts_rdata[15:10] = 6'd0;

  always_ff @(posedge core_clk) begin
    read_lane <= cfg_lane;
    sts_rdata[9:0] <= lane_rdata[read_lane];
  end

  // roll unit
  logic        roll_read_req;
  logic        roll_read_grant;
  logic        self_grant;
  logic        self_room;
  logic [5:0]  roll_read_user;
  logic [11:0] roll_read_pairs;
  logic [27:0] roll_read_old;
  logic        roll_read_restart;
  logic        roll_write_grant;
  logic [5:0]  roll_write_user;
  logic [27:0] roll_write_base;
  logic        self_valid;
  logic [5:0]  self_user;
  logic [27:0] self_old;
  logic [27:0] roll_base;

  afc_slice_roll u_roll (
    .clk            (core_clk),
    .reset          (reset),
    .self_valid     (self_valid),
    .self_user      (self_user),
    .self_old       (self_old),
    .update_valid   (frq_valid_q && frq_in_range),
    .update_user    (frq_user_q),
    .update_pairs   (update_pairs[frq_user_q[1:0]]),
    .update_old     (frq_old_q),
    .update_restart (frq_restart_q),
    .self_grant     (self_grant),
    .self_room      (self_room),
    .read_req       (roll_read_req),
    .read_grant     (roll_read_grant),
    .read_user      (roll_read_user),
    .read_pairs     (roll_read_pairs),
    .read_old       (roll_read_old),
    .read_restart   (roll_read_restart),
    .result_base    (roll_base),
    .write_grant    (roll_write_grant),
    .write_user     (roll_write_user),
    .write_base     (roll_write_base),
    .clear_valid    (clear_valid),
    .clear_user     (clear_user)
  );

  // lane fetches in the cycles that the frequency write and the rolls leave
  // A fetch that would queue a self roll waits while the roll queue is busy.
  logic       lane_slot;
  logic [3:0] fetch_ready;
  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic       lane_granted;
  logic [5:0] fetch_user;

  assign lane_slot = !frq_valid_q && !roll_write_grant && !roll_read_req;
  assign fetch_ready = fetch_req & (~fetch_self_roll | {4{self_room}});

  // round robin, starting after the lane granted last
  always_comb begin
    lane_granted = 1'b0;
    grant_lane = '0;
    for (int i = 4; i >= 1; i--) begin
      if (fetch_ready[2'(last_lane + 2'(i))]) begin
        lane_granted = 1'b1;
        grant_lane = 2'(last_lane + 2'(i));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fetch_grant[l] = lane_slot && lane_granted && grant_lane == 2'(l);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset)
      last_lane <= 2'd3;
    else if (lane_slot && lane_granted)
      last_lane <= grant_lane;
  end

  assign fetch_user = {fetch_ctx[grant_lane], grant_lane};
  assign self_grant = lane_slot && lane_granted && fetch_self_roll[grant_lane];

  // frequency and base memories
  logic [27:0] freq_rdata;
  logic [27:0] base_rdata;
  logic        fetch_any;

  assign fetch_any = lane_slot && lane_granted;

  afc_sram_64x28 u_freq (
    .clk   (core_clk),
    .ce    (frq_valid_q || fetch_any),
    .we    (frq_valid_q),
    .addr  (frq_valid_q ? frq_user_q : fetch_user),
    .wdata (frq_word_q),
    .rdata (freq_rdata)
  );

  afc_sram_64x28 u_base (
    .clk   (core_clk),
    .ce    (roll_write_grant || roll_read_grant || fetch_any),
    .we    (roll_write_grant),
    .addr  (roll_write_grant ? roll_write_user : (roll_read_grant ? roll_read_user : fetch_user)),
    .wdata (roll_write_base),
    .rdata (base_rdata)
  );

  // phase pipeline
  afc_slice_phase u_phase (
    .clk             (core_clk),
    .reset           (reset),
    .start           (roll_read_grant || fetch_any),
    .start_roll      (roll_read_grant),
    .start_restart   (roll_read_grant && roll_read_restart),
    .start_self_roll (fetch_self_roll[grant_lane]),
    .start_lane      (grant_lane),
    .start_user      (roll_read_grant ? roll_read_user : fetch_user),
    .start_pairs     (roll_read_grant ? roll_read_pairs : fetch_pairs[grant_lane]),
    .start_old       (roll_read_old),
    .freq_rdata      (freq_rdata),
    .base_rdata      (base_rdata),
    .self_valid      (self_valid),
    .self_user       (self_user),
    .self_old        (self_old),
    .roll_base       (roll_base),
    .fetch_done      (fetch_done),
    .fetch_trig      (fetch_trig)
  );

  // overrun counter, saturating
  logic [2:0]  overrun_sum;
  logic [16:0] overrun_next;

  always_ff @(posedge core_clk) begin
    if (reset)
      overrun_sum <= '0;
    else
      overrun_sum <= 3'(lane_overrun[0]) + 3'(lane_overrun[1]) + 3'(lane_overrun[2]) + 3'(lane_overrun[3]);
  end

  assign overrun_next = {1'b0, sts_overrun} + 17'(overrun_sum);

  always_ff @(posedge core_clk) begin
    if (reset)
      sts_overrun <= '0;
    else if (overrun_next[16])
      sts_overrun <= 16'hffff;
    else
      sts_overrun <= overrun_next[15:0];
  end

  // slice output register
  always_ff @(posedge core_clk) begin
    if (reset)
      chip_valid <= '0;
    else
      chip_valid <= lane_chip_valid;
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      chip_data[30 * l +: 30] <= lane_chip_data[l];
    end
  end

  // update latency
  // An update at the port must be at the frequency SRAM's pins in the next cycle, so it is
  // written at the second edge.
  // Gate-level runs start from random states, so the check waits until the reset has
  // reached every register.
  update_latency_a : assert property (@(posedge core_clk) disable iff (reset || $realtime < 20ns)
      $past(frq_valid)
      |-> u_freq.ce
          && u_freq.we
          && u_freq.addr == $past(frq_user)
          && u_freq.wdata === $past(frq_word))
    begin
      if ($past(frq_valid))
        $display("Update latency: 2 edges from frq_valid of the slice to its frequency SRAM (user %0d)",
                 u_freq.addr);
    end
    else
      $error("Update of local user %0d did not reach the frequency SRAM at the second edge",
             $past(frq_user));

endmodule
