// Base roll unit: queue of pending rolls, their reads through the phase pipeline and the base writes
// A roll waits in a six-entry queue until the base memory is free for its read and no earlier
// roll of the same user is still on its way. The phase pipeline then forms B + n_end * old, and
// the result is written back as it comes out. A restart roll goes the same way, with base
// and count taken as zero, and drops the user's earlier rolls that have not written, since it
// overwrites their result. Counts are in chip pairs. The unit owns the base memory's read and
// write ahead of the lanes, since the loop's frequency write takes the other memory.
module afc_slice_roll (
  input  logic         clk,
  input  logic         reset,

  // new rolls; a self roll enters ahead of an update in the same cycle
  input  logic         self_valid,
  input  logic [5:0]   self_user,
  input  logic [27:0]  self_old,
  input  logic         update_valid,
  input  logic [5:0]   update_user,
  input  logic [11:0]  update_pairs,
  input  logic [27:0]  update_old,
  input  logic         update_restart,

  // lane fetches that would queue a self roll
  input  logic         self_grant,
  output logic         self_room,

  // base read
  output logic         read_req,
  output logic         read_grant,
  output logic [5:0]   read_user,
  output logic [11:0]  read_pairs,
  output logic [27:0]  read_old,
  output logic         read_restart,

  // result from the phase pipeline, five cycles after the read grant
  input  logic [27:0]  result_base,

  // base write
  output logic         write_grant,
  output logic [5:0]   write_user,
  output logic [27:0]  write_base,

  // roll flag clear
  output logic         clear_valid,
  output logic [5:0]   clear_user
);

  localparam int QUEUE_DEPTH = 6;
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  // A self roll is let in only while no roll waits, counting one granted but not yet queued,
  // so that updates, which cannot be refused, always find room.
  localparam int SELF_LIMIT = 0;

  // pending queue
  logic [5:0]  queue_user [QUEUE_DEPTH];
  logic [11:0] queue_pairs [QUEUE_DEPTH];
  logic [27:0] queue_old [QUEUE_DEPTH];
  logic        queue_restart [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [FILL_BITS-1:0]  queue_fill;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_dropped;
  logic [QUEUE_DEPTH-1:0] queue_load_self;
  logic [QUEUE_DEPTH-1:0] queue_load_update;
  logic [INDEX_BITS-1:0] slot_first;
  logic [INDEX_BITS-1:0] slot_second;
  logic [INDEX_BITS-1:0] slot_after;
  logic [FILL_BITS-1:0]  queue_fill_next;
  logic        restart;
  logic        head_dropped;
  logic        head_leaves;

  assign restart = update_valid && update_restart;
  function automatic logic [INDEX_BITS-1:0] following(logic [INDEX_BITS-1:0] index);
    return index == INDEX_BITS'(QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  assign slot_first = queue_tail;
  assign slot_second = following(slot_first);
  assign slot_after = self_valid && update_valid ? following(slot_second) : (self_valid || update_valid ? slot_second : slot_first);
  assign head_dropped = queue_fill != '0 && queue_dropped[queue_head];
  assign head_leaves = read_grant || head_dropped;
  assign queue_fill_next = queue_fill + FILL_BITS'(self_valid) + FILL_BITS'(update_valid) - FILL_BITS'(head_leaves);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
      self_room <= 1'b0;
    end
    else begin
      queue_fill <= queue_fill_next;
      queue_tail <= slot_after;
      if (head_leaves)
        queue_head <= following(queue_head);
      self_room <= queue_fill_next + FILL_BITS'(self_grant) <= FILL_BITS'(SELF_LIMIT);
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_load_self[e] = self_valid && slot_first == INDEX_BITS'(e);
      queue_load_update[e] = update_valid && (self_valid ? slot_second : slot_first) == INDEX_BITS'(e);
    end
  end

  // The valid flags let the flag clear below look at the entries without the head pointer.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (reset)
        queue_valid[e] <= 1'b0;
      else if (queue_load_self[e] || queue_load_update[e])
        queue_valid[e] <= 1'b1;
      else if (head_leaves && queue_head == INDEX_BITS'(e))
        queue_valid[e] <= 1'b0;
    end
  end

  // A restart marks the user's waiting rolls, a self roll queued beside it included. They
  // leave the queue without a read when they reach the head.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_load_self[e])
        queue_dropped[e] <= restart && self_user == update_user;
      else if (queue_load_update[e])
        queue_dropped[e] <= 1'b0;
      else if (restart && queue_valid[e] && queue_user[e] == update_user)
        queue_dropped[e] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_load_self[e]) begin
        queue_user[e] <= self_user;
        queue_pairs[e] <= 12'd2048;
        queue_old[e] <= self_old;
        queue_restart[e] <= 1'b0;
      end
      else if (queue_load_update[e]) begin
        queue_user[e] <= update_user;
        queue_pairs[e] <= update_pairs;
        queue_old[e] <= update_old;
        queue_restart[e] <= update_restart;
      end
    end
  end

  // rolls in the phase pipeline, request to result; a restart drops the user's
  localparam int FLIGHT_DEPTH = 5;

  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [5:0]              flight_user [FLIGHT_DEPTH];

  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= '0;
    else begin
      flight_valid[0] <= read_grant && !queue_dropped[queue_head] && !(restart && read_user == update_user);
      for (int s = 1; s < FLIGHT_DEPTH; s++)
        flight_valid[s] <= flight_valid[s - 1] && !(restart && flight_user[s - 1] == update_user);
    end
  end

  always_ff @(posedge clk) begin
    flight_user[0] <= read_user;
    for (int s = 1; s < FLIGHT_DEPTH; s++) begin
      flight_user[s] <= flight_user[s - 1];
    end
  end

  // Base write of the result, ahead of every other base access. A restart in this cycle
  // comes after the write, so the write stands.
  assign write_grant = flight_valid[FLIGHT_DEPTH-1];
  assign write_user = flight_user[FLIGHT_DEPTH-1];
  assign write_base = result_base;

  // issue of the queue head
  logic head_blocked;

  assign read_user = queue_user[queue_head];
  assign read_pairs = queue_restart[queue_head] ? 12'd0 : queue_pairs[queue_head];
  assign read_old = queue_old[queue_head];
  assign read_restart = queue_restart[queue_head];

  always_comb begin
    head_blocked = 1'b0;
    for (int s = 0; s < FLIGHT_DEPTH - 1; s++) begin
      if (flight_valid[s] && flight_user[s] == read_user)
        head_blocked = 1'b1;
    end
  end

  // The request is registered, because the lane fetches are granted behind it. The head is
  // judged a cycle early against every roll that will still be in flight, which covers all
  // rolls of the next cycle but a new one, and a head that leaves leaves one idle cycle
  // instead. A roll writing now is done before the next read.
  always_ff @(posedge clk) begin
    if (reset)
      read_req <= 1'b0;
    else
      read_req <= !head_leaves && queue_fill != '0 && !head_blocked;
  end

  assign read_grant = read_req && !write_grant;

  // The flag stays set while a later roll of the same user still waits in the queue.
  logic later_roll;

  always_comb begin
    later_roll = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_valid[e] && queue_user[e] == write_user)
        later_roll = 1'b1;
    end
  end

  assign clear_valid = write_grant && !later_roll;
  assign clear_user = write_user;

  // no roll is ever lost
  queue_room_a : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      queue_fill + FILL_BITS'(self_valid) + FILL_BITS'(update_valid) <= FILL_BITS'(QUEUE_DEPTH) + FILL_BITS'(head_leaves))
    else
      $error("Roll queue overflow: %0d waiting, self roll %0b, update %0b", queue_fill, self_valid, update_valid);

endmodule
