// Random traffic for the roll unit at the rates of roll_queue_env, with the most rolls waiting
module roll_queue_stress;

  logic       clk = 1'b0;
  logic       update_valid;
  logic       update_restart;
  logic       self_try;
  logic [3:0] update_id;
  logic [3:0] self_id;

  roll_queue_env env (.*);

  always #1 clk = ~clk;

  // Rates change every 5,000 cycles. Same-user picks reuse the last update's user or the last
  // self roll's, which gives the chains of one user that block the queue head.
  int          seed;
  longint      cycle = 0;
  longint      cycles = 4_000_000;
  int          most_waiting = 0;
  int          slot_percent = 90;
  int          restart_percent = 100;
  int          self_percent = 95;
  int          same_percent = 50;
  logic [3:0]  last_id = '0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("cycles=%d", cycles));
  end

  always @(negedge clk) begin
    logic [3:0] id;
    cycle++;
    if (cycle % 5000 == 0) begin
      slot_percent = $urandom_range(100, 50);
      restart_percent = $urandom_range(100, 30);
      self_percent = $urandom_range(100, 50);
      same_percent = $urandom_range(90, 0);
    end

    update_valid = 1'b0;
    update_restart = 1'b0;
    update_id = '0;
    if ($urandom_range(99) < same_percent)
      id = $urandom_range(1) == 0 ? last_id : env.self_user[3:0];
    else
      id = 4'($urandom);
    if (!env.reset) begin
      if (env.since_restart == 6'd40 && $urandom_range(99) < restart_percent && env.since_user[id] >= 4'd2) begin
        update_valid = 1'b1;
        update_restart = 1'b1;
        update_id = id;
      end
      else if (env.since_slot_end == 2'd3 && env.since_user[id] == 4'd12 && $urandom_range(99) < slot_percent) begin
        update_valid = 1'b1;
        update_id = id;
      end
    end
    if (update_valid)
      last_id = update_id;
    self_try = $urandom_range(99) < self_percent;
    self_id = $urandom_range(99) < same_percent ? last_id : 4'($urandom);

    if (int'(env.dut.queue_fill) > most_waiting)
      most_waiting = int'(env.dut.queue_fill);
    if (cycle == cycles) begin
      $display("seed %0d: %0d cycles, at most %0d rolls waiting", seed, cycle, most_waiting);
      $finish;
    end
  end

endmodule
