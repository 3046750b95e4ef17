// Base roll unit: queue of pending rolls, their reads through the phase pipeline and the base writes
// A roll waits in a four-entry queue until the base memory is free for its read and no earlier
// roll of the same user is still on its way. The phase pipeline then forms B + n_end * old, and
// the result waits in a three-entry write queue. At most three rolls are past the queue at once.
// A restart roll goes the same way, with base and count taken as zero. Counts are in chip pairs.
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

  // base read, granted after the frequency write and the base write
  output logic         read_req,
  input  logic         read_grant,
  output logic [5:0]   read_user,
  output logic [11:0]  read_pairs,
  output logic [27:0]  read_old,
  output logic         read_restart,

  // result from the phase pipeline
  input  logic         result_valid,
  input  logic [5:0]   result_user,
  input  logic [27:0]  result_base,

  // base write, granted after the frequency write
  output logic         write_req,
  input  logic         write_grant,
  output logic [5:0]   write_user,
  output logic [27:0]  write_base,

  // roll flag clear
  output logic         clear_valid,
  output logic [5:0]   clear_user
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WRITE_DEPTH = 3;

  // pending queue
  logic [5:0]  queue_user [QUEUE_DEPTH];
  logic [11:0] queue_pairs [QUEUE_DEPTH];
  logic [27:0] queue_old [QUEUE_DEPTH];
  logic        queue_restart [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_fill;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_load_self;
  logic [QUEUE_DEPTH-1:0] queue_load_update;
  logic [1:0]  slot_first;
  logic [1:0]  slot_second;
  logic        update_slot_second;
  logic [2:0]  queue_fill_next;
  logic        self_accept;
  logic        update_accept;

  assign slot_first = queue_tail;
  assign slot_second = slot_first + 2'd1;
  assign self_accept = self_valid && queue_fill < 3'(QUEUE_DEPTH);
  assign update_slot_second = self_accept;
  assign update_accept = update_valid && (self_accept ? queue_fill < 3'(QUEUE_DEPTH - 1) : queue_fill < 3'(QUEUE_DEPTH));
  assign queue_fill_next = queue_fill + 3'(self_accept) + 3'(update_accept) - 3'(read_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end
    else begin
      queue_fill <= queue_fill_next;
      queue_tail <= queue_tail + 2'(self_accept) + 2'(update_accept);
      if (read_grant)
        queue_head <= queue_head + 2'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_load_self[e] = self_accept && slot_first == 2'(e);
      queue_load_update[e] = update_accept && (update_slot_second ? slot_second : slot_first) == 2'(e);
    end
  end

  // The valid flags let the flag clear below look at the entries without the head pointer.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (reset)
        queue_valid[e] <= 1'b0;
      else if (queue_load_self[e] || queue_load_update[e])
        queue_valid[e] <= 1'b1;
      else if (read_grant && queue_head == 2'(e))
        queue_valid[e] <= 1'b0;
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

  // rolls in the phase pipeline, request to result
  localparam int FLIGHT_DEPTH = 5;

  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [5:0]              flight_user [FLIGHT_DEPTH];

  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[FLIGHT_DEPTH-2:0], read_grant};
  end

  always_ff @(posedge clk) begin
    flight_user[0] <= read_user;
    for (int s = 1; s < FLIGHT_DEPTH; s++) begin
      flight_user[s] <= flight_user[s - 1];
    end
  end

  // write queue
  logic [5:0]  write_queue_user [WRITE_DEPTH];
  logic [27:0] write_queue_base [WRITE_DEPTH];
  logic [1:0]  write_fill;

  assign write_req = write_fill != 2'd0;
  assign write_user = write_queue_user[0];
  assign write_base = write_queue_base[0];

  always_ff @(posedge clk) begin
    if (reset)
      write_fill <= '0;
    else
      write_fill <= write_fill + 2'(result_valid) - 2'(write_grant);
  end

  // Entry 0 is the head. A result lands behind the entries that stay.
  always_ff @(posedge clk) begin
    for (int e = 0; e < WRITE_DEPTH; e++) begin
      if (result_valid && 2'(e) == write_fill - 2'(write_grant)) begin
        write_queue_user[e] <= result_user;
        write_queue_base[e] <= result_base;
      end
      else if (write_grant && e < WRITE_DEPTH - 1) begin
        write_queue_user[e] <= write_queue_user[e + 1];
        write_queue_base[e] <= write_queue_base[e + 1];
      end
    end
  end

  // issue of the queue head
  logic       head_blocked;
  logic [2:0] rolls_out;

  assign read_user = queue_user[queue_head];
  assign read_pairs = queue_restart[queue_head] ? 12'd0 : queue_pairs[queue_head];
  assign read_old = queue_old[queue_head];
  assign read_restart = queue_restart[queue_head];

  always_comb begin
    head_blocked = 1'b0;
    for (int s = 0; s < FLIGHT_DEPTH; s++) begin
      if (flight_valid[s] && flight_user[s] == read_user)
        head_blocked = 1'b1;
    end
    for (int e = 0; e < WRITE_DEPTH; e++) begin
      if (2'(e) < write_fill && write_queue_user[e] == read_user)
        head_blocked = 1'b1;
    end
  end

  always_comb begin
    rolls_out = 3'(write_fill);
    for (int s = 0; s < FLIGHT_DEPTH; s++) begin
      rolls_out = rolls_out + 3'(flight_valid[s]);
    end
  end

  // The request is registered, because the lane fetches are granted behind it. The head is
  // judged a cycle early against every roll now in flight or waiting to write, which covers
  // all rolls of the next cycle but a new one, and a grant leaves one idle cycle instead.
  always_ff @(posedge clk) begin
    if (reset)
      read_req <= 1'b0;
    else
      read_req <= !read_grant && queue_fill != 3'd0 && !head_blocked && rolls_out < 3'(WRITE_DEPTH);
  end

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

endmodule
