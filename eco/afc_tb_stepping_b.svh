  // ------------------------------------------------------------------
  // B stepping: squelch of the integrator and new-path pilots
  // ------------------------------------------------------------------

  // Core cycles from a CTRL write's header on ring_in to the last pilot whose slot end may see
  // either squelch. A last pilot driven a cycle earlier sees the old value and one driven a
  // cycle later the new one, since the write lands 95 or 96 cycles after the header.
  localparam int SQUELCH_TAKEN = 84;

  // The B tests run alone or after an A test (+then=NAME), which a core reset ends.
  task automatic stepping_start();
    if (core_rst_n !== 1'b1) begin
      bench_start();
      return;
    end
    wait_quiet(200);
    core_reset(CORE_RESET_MIN);
  endtask

  task automatic stepping_test(string name);
    case (name)
      "squelch": test_squelch();
      "squelch_write": test_squelch_write();
      "new_path": test_new_path();
      default: fail($sformatf("no B test named %s", name));
    endcase
  endtask

  function automatic int squelch_value();
    return int'(ctrl_value[10:6]);
  endfunction

  function automatic int power_exponent(logic [31:0] p_sum);
    int e;
    e = 0;
    for (int b = 0; b < 32; b++)
      if (p_sum[b])
        e = b;
    return e;
  endfunction

  // loop filter at a slot end whose integrator holds
  function automatic void held_filter(input int err, input logic [31:0] integ, input int kp,
                                      output logic [31:0] integ_next, output logic [27:0] word_next);
    longint word;
    integ_next = integ;
    word = (longint'($signed(integ)) >>> 4) + ((longint'(err) <<< kp) >>> 4);
    word = saturate(word, 28);
    word_next = word[27:0];
  endfunction

  // a symbol whose power gives exactly r in the sum (pwr >> 8 = r)
  function automatic void symbol_of_power(longint r, output int si, output int sq);
    longint low;
    longint high;
    longint i;
    longint q;
    low = r << 8;
    high = low + 255;
    i = longint'($sqrt(real'(high)));
    if (i > 32767)
      i = 32767;
    while (i * i > high)
      i--;
    for (; i >= 0; i--) begin
      q = low > i * i ? longint'($ceil($sqrt(real'(low - i * i)))) : 0;
      while (q > 0 && i * i + (q - 1) * (q - 1) >= low)
        q--;
      while (i * i + q * q < low)
        q++;
      if (q <= 32767 && i * i + q * q <= high) begin
        si = int'(i);
        sq = int'(q);
        return;
      end
    end
    fail($sformatf("no symbol has power %0d", r));
    si = 0;
    sq = 0;
  endfunction

  function automatic int large_symbol();
    return ($urandom_range(1) == 0 ? -1 : 1) * int'($urandom_range(30000, 12000));
  endfunction

  // Word of a slot end with the given sums, held or updated, at the present gains
  function automatic logic [27:0] slot_word(int user, logic [31:0] s_sum, logic [31:0] p_sum, bit held);
    int err;
    logic [31:0] integ_next;
    logic [27:0] word_next;
    err = normalized_error(s_sum, p_sum);
    if (held)
      held_filter(err, loop_integ[user], kp_value(), integ_next, word_next);
    else
      loop_filter(err, loop_integ[user], kp_value(), ki_value(), integ_next, word_next);
    return word_next;
  endfunction

  // Pilots of one slot whose power sum P' is exactly target. Symbols turning by a quarter on
  // path 0, antenna 0 make most of the power and a large S', and one pilot on antenna 1 brings
  // P' to the target and ends the slot. A single pilot on antenna 1 ahead of it leaves
  // (0, -32768) as its previous symbol, so that even a slot of power 1 has a large S'. The
  // caller sends the last pilot at the cycle it chooses, with the symbol returned here.
  task automatic power_slot_body(int user, longint target, output int last_i, output int last_q);
    longint amplitude;
    longint step;
    int turn_i [4];
    int turn_q [4];
    int n;
    logic [63:0] sums;
    pilot(user, 0, 1, 1'b1, 1'b0, 0, -32768);
    amplitude = longint'($sqrt(real'(16 * target)));
    if (amplitude > 32767)
      amplitude = 32767;
    step = (2 * amplitude * amplitude) >> 8;
    turn_i = '{int'(amplitude), -int'(amplitude), -int'(amplitude), int'(amplitude)};
    turn_q = '{int'(amplitude), int'(amplitude), -int'(amplitude), -int'(amplitude)};
    n = 0;
    while (step > 0 && target - longint'(loop_p[user]) > step) begin
      pilot(user, 0, 0, 1'b0, 1'b0, turn_i[n % 4], turn_q[n % 4]);
      n++;
    end
    // Near full scale not every power can be made, so a large remainder is split in two.
    if (target - longint'(loop_p[user]) > 4194304) begin
      symbol_of_power((target - longint'(loop_p[user])) / 2, last_i, last_q);
      pilot(user, 0, 0, 1'b0, 1'b0, last_i, last_q);
    end
    symbol_of_power(target - longint'(loop_p[user]), last_i, last_q);
    sums = accumulate(last_i, last_q, sym_i[user][1], sym_q[user][1], loop_s[user], loop_p[user]);
    if (longint'(sums[31:0]) != target)
      fail($sformatf("slot of user %0d sums to P' = %0d, meant %0d", user, sums[31:0], target));
    if (slot_word(user, sums[63:32], sums[31:0], 1'b0) == slot_word(user, sums[63:32], sums[31:0], 1'b1))
      fail($sformatf("slot of P' = %0d cannot tell a held integrator from an updated one", target));
  endtask

  task automatic power_slot(int user, longint target);
    int last_i;
    int last_q;
    power_slot_body(user, target, last_i, last_q);
    // The body waits behind the setup slot end, so the FIFO is let drain and the last
    // pilot issues at once, where the latency assertions time it.
    wait_cycles(20);
    pilot(user, 0, 1, 1'b1, 1'b0, last_i, last_q);
    $display("user %0d squelch %0d: P' = %0d (e = %0d), integrator %s, word %07x", user, squelch_value(),
             target, power_exponent(32'(target)), power_exponent(32'(target)) >= squelch_value() ? "updated" : "held",
             loop_word[user]);
    wait_cycles(300);
    expect_current_word(user);
  endtask

  // each squelch on a user of its own, with P' just below, at and above 2^squelch
  task automatic test_squelch();
    int user;
    longint targets [$];
    stepping_start();
    prefill(64, 4.0);
    start_samples(12.0);
    for (int c = 0; c < 4; c++) begin
      case (c)
        0: begin
          set_ctrl({5'd0, 3'd7, 3'd0});
          targets = '{1, 1048576};
        end
        1: begin
          set_ctrl({5'd1, 3'd7, 3'd0});
          targets = '{1, 2, 3};
        end
        2: begin
          set_ctrl({5'd16, 3'd7, 3'd0});
          targets = '{65535, 65536, 65537};
        end
        default: begin
          set_ctrl({5'd31, 3'd7, 3'd0});
          targets = '{longint'(32'h7fff_ffff), longint'(32'h8000_0000), longint'(32'h8010_0000)};
        end
      endcase
      user = global_user(c, c, 1);
      user_start(user, random_word(), 6'b000001, 60'd0);
      foreach (targets[t])
        power_slot(user, targets[t]);
    end

    // kp moves the word of a held slot
    set_ctrl({5'd31, 3'd7, 3'd5});
    power_slot(user, 65536);
    wait_cycles(300);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("squelch");
  endtask

  // A CTRL write that lands while a slot is open. The slot end uses the squelch that the loop
  // holds at its compare, which the cycle of the last pilot decides.
  task automatic test_squelch_write();
    int user;
    int last_i;
    int last_q;
    logic [10:0] old_ctrl;
    logic [10:0] new_ctrl;
    ring_packet request;
    int offsets [4] = '{-2, -1, 1, 2};
    stepping_start();
    prefill(64, 4.0);
    start_samples(12.0);
    set_ctrl({5'd0, 3'd7, 3'd0});
    user = global_user(1, 2, 2);
    user_start(user, random_word(), 6'b000001, 60'd0);

    // writes between the pilots of a slot, both ways
    for (int n = 0; n < 2; n++) begin
      power_slot_body(user, 1048576, last_i, last_q);
      set_ctrl(n == 0 ? {5'd31, 3'd7, 3'd0} : {5'd0, 3'd7, 3'd0});
      pilot(user, 0, 1, 1'b1, 1'b0, last_i, last_q);
      $display("squelch written in mid-slot to %0d: word %07x", squelch_value(), loop_word[user]);
      wait_cycles(300);
      expect_current_word(user);
    end

    // The last pilot a cycle or two either side of the write. Offset 0 is left out, because the
    // synchronizer of the ring request decides it.
    foreach (offsets[k]) begin
      old_ctrl = ctrl_value;
      new_ctrl = {old_ctrl[10:6] == 5'd0 ? 5'd31 : 5'd0, old_ctrl[5:0]};
      power_slot_body(user, 1048576, last_i, last_q);
      request = ring_queue(1'b0, global_address(0), {21'd0, new_ctrl});
      wait_sent(request);
      while (cycle < request.tx_cycle + SQUELCH_TAKEN + offsets[k])
        @(posedge core_clk);
      if (offsets[k] > 0)
        ctrl_value = new_ctrl;
      pilot(user, 0, 1, 1'b1, 1'b0, last_i, last_q);
      ctrl_value = new_ctrl;
      ring_wait(request);
      if (!request.done || request.rx_header[27:26] != 2'd1)
        fail("CTRL write around a slot end did not complete");
      $display("last pilot %0d cycles from the squelch write (%0d to %0d): word %07x", offsets[k], old_ctrl[10:6],
               new_ctrl[10:6], loop_word[user]);
      wait_cycles(300);
      expect_current_word(user);
    end
    wait_cycles(300);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("squelch write");
  endtask

  // New-path pilots first, in the middle and last in a slot, on one antenna and on both. Such
  // a pilot is stored and adds nothing, so its large symbol would move the word in A.
  task automatic test_new_path();
    int user;
    int other;
    int first;
    bit flag [6];
    stepping_start();
    prefill(64, 4.0);
    start_samples(12.0);
    set_ctrl({5'd0, 3'd5, 3'd3});
    user = global_user(2, 1, 3);
    user_start(user, random_word(), 6'b000011, 60'd0);
    for (int slot = 0; slot < 8; slot++) begin
      first = 0;
      foreach (flag[k])
        flag[k] = 1'b0;
      case (slot)
        1: flag[0] = 1'b1;
        2: flag[2] = 1'b1;
        3: flag[5] = 1'b1;
        4: begin
          flag[2] = 1'b1;
          flag[3] = 1'b1;
        end
        5: begin
          flag[4] = 1'b1;
          flag[5] = 1'b1;
        end
        6: begin
          first = 5;
          flag[5] = 1'b1;
        end
        default: ;
      endcase
      for (int k = first; k < 6; k++)
        pilot(user, k / 2, k % 2, k == 5, flag[k], large_symbol(), large_symbol());
      $display("new-path slot %0d: flags %b%b%b%b%b%b, word %07x", slot, flag[5], flag[4], flag[3], flag[2], flag[1],
               flag[0], loop_word[user]);
      wait_cycles(300);
      expect_current_word(user);
    end

    // two users, one slot end each with the flag, one cycle apart through the FIFO
    other = global_user(3, 0, 3);
    user_start(other, random_word(), 6'b000001, 60'd0);
    for (int k = 0; k < 4; k++) begin
      pilot(user, k / 2, k % 2, 1'b0, 1'b0, random_symbol(), random_symbol());
      pilot(other, k / 2, k % 2, 1'b0, 1'b0, random_symbol(), random_symbol());
    end
    pilot(user, 2, 0, 1'b1, 1'b1, random_symbol(), random_symbol(), 1);
    pilot(other, 2, 1, 1'b1, 1'b1, random_symbol(), random_symbol(), 1);
    pilot_idle();
    wait_cycles(300);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("new path");
  endtask
