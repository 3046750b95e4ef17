// Roll unit under the rates that the loop and the lanes can give it
module roll_queue_env (
  input logic        clk,

  // free inputs, constrained below
  input logic        update_valid,
  input logic [3:0]  update_id,
  input logic        update_restart,
  input logic        self_try,
  input logic [3:0]  self_id
);

  localparam int USERS = 16;

  // reset for the first two cycles
  logic [1:0] start = '0;
  logic       reset;

  always_ff @(posedge clk) begin
    if (start != 2'd3)
      start <= start + 2'd1;
  end

  assign reset = start != 2'd3;

  // device
  logic        self_valid;
  logic [5:0]  self_user;
  logic        self_grant;
  logic        self_room;
  logic        read_req;
  logic        read_grant;
  logic [5:0]  read_user;
  logic        write_grant;
  logic        clear_valid;
  logic [5:0]  clear_user;

  afc_slice_roll dut (
    .clk            (clk),
    .reset          (reset),
    .self_valid     (self_valid),
    .self_user      (self_user),
    .self_old       (28'd0),
    .update_valid   (update_valid && !reset),
    .update_user    ({2'b00, update_id}),
    .update_pairs   (12'd0),
    .update_old     (28'd0),
    .update_restart (update_restart),
    .self_grant     (self_grant),
    .self_room      (self_room),
    .read_req       (read_req),
    .read_grant     (read_grant),
    .read_user      (read_user),
    .read_pairs     (),
    .read_old       (),
    .read_restart   (),
    .result_base    (28'd0),
    .write_grant    (write_grant),
    .write_user     (),
    .write_base     (),
    .clear_valid    (clear_valid),
    .clear_user     (clear_user)
  );

  // Lane fetch with a self roll: granted only in a cycle that the frequency write and the
  // rolls leave free, only with room, and only for a user without a roll pending. The roll
  // enters the queue in the next cycle.
  logic [USERS-1:0] pending;
  logic             lane_slot;

  assign lane_slot = !update_valid && !write_grant && !read_req;
  assign self_grant = !reset && self_try && lane_slot && self_room && !pending[self_id];

  always_ff @(posedge clk) begin
    if (reset)
      self_valid <= 1'b0;
    else
      self_valid <= self_grant;
    self_user <= {2'b00, self_id};
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (reset)
        pending[u] <= 1'b0;
      else if ((update_valid && update_id == 4'(u)) || (self_grant && self_id == 4'(u)))
        pending[u] <= 1'b1;
      else if (clear_valid && clear_user == 6'(u))
        pending[u] <= 1'b0;
    end
  end

  // Loop rates: slot-end updates at least three cycles apart, a restart update in a cycle
  // of its own at least 40 cycles after the last, a slot end of a user at least 12 cycles
  // after any update of that user and a restart at least two. LOOSE_RATES lets slot ends
  // come in consecutive cycles, which the loop never does, to see the proof fail.
`ifdef LOOSE_RATES
  localparam logic [1:0] SLOT_END_GAP = 2'd1;
`else
  localparam logic [1:0] SLOT_END_GAP = 2'd3;
`endif
  logic [1:0] since_slot_end;
  logic [5:0] since_restart;
  logic [3:0] since_user [USERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      since_slot_end <= 2'd3;
      since_restart <= 6'd40;
      for (int u = 0; u < USERS; u++)
        since_user[u] <= 4'd12;
    end
    else begin
      since_slot_end <= update_valid && !update_restart ? 2'd1 : (since_slot_end == 2'd3 ? 2'd3 : since_slot_end + 2'd1);
      since_restart <= update_valid && update_restart ? 6'd1 : (since_restart == 6'd40 ? 6'd40 : since_restart + 6'd1);
      for (int u = 0; u < USERS; u++)
        since_user[u] <= update_valid && update_id == 4'(u) ? 4'd1 : (since_user[u] == 4'd12 ? 4'd12 : since_user[u] + 4'd1);
    end
  end

  // The stress run samples the rates at the clock edge, since its driver changes the inputs
  // between edges.
`ifdef STRESS
  always @(posedge clk) begin
`else
  always_comb begin
`endif
    if (!reset && update_valid) begin
      if (update_restart) begin
        assume (since_restart == 6'd40);
        assume (since_user[update_id] >= 4'd2);
      end
      else begin
        assume (since_slot_end >= SLOT_END_GAP);
        assume (since_user[update_id] == 4'd12);
      end
    end
  end

endmodule
