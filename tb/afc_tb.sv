`timescale 1ns/1ps

// Self-checking testbench of afc_top
module afc_tb;

  import afc_tb_pkg::*;

  localparam int USERS = afc_pkg::USERS;
  localparam int LANE_USERS = afc_pkg::LANE_USERS;
  localparam int ALL_USERS = 4 * USERS;
  localparam int CORE_RESET_MIN = 144;
  localparam int RING_RESET_MIN = 4;
  localparam logic [10:0] CTRL_RESET = {5'd0, afc_pkg::KI_RESET, afc_pkg::KP_RESET};

  // A chip group may show a new frequency word no earlier than UPDATE_MIN cycles after the slot's
  // last pilot was driven, and must show it when the lane's previous group started UPDATE_MAX cycles
  // after that pilot or later. The fetch of a group follows the start of the lane's previous group,
  // and an idle lane holds that fetch until the next word comes, however late.
  localparam int UPDATE_MIN = 16;
  localparam int UPDATE_MAX = 200;

  // Core cycles from a request's header on ring_in to the edge where the loop takes a restart
  // (95 or 96 in simulation) and to the edge where a slice takes a register write, and from a
  // pilot driven on the port to its issue.
  localparam int RESTART_TAKEN = 95;
  localparam int CONFIG_TAKEN = 95;
  localparam int PILOT_TO_ISSUE = 2;

  // Cycles from a slot end driven on the pilot port, issued at once, to the cycle in which its
  // integrator is written back with the state memory free: 11 edges to the output register and
  // the holding register, then the write.
  localparam int WRITEBACK_AFTER_PILOT = 11;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic pilot_valid = 1'b0;
  logic [45:0] pilot_data = '0;
  logic [15:0] chip_valid;
  logic [543:0] chip_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  afc_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .pilot_valid    (pilot_valid),
    .pilot_data     (pilot_data),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  real period_ns = 0.8888;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  // Cycle counters advance on the falling edge so that every process reads the same value at a rising edge.
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(negedge core_clk)
    cycle = cycle + 1;

  always @(negedge ring_clk)
    ring_cycle = ring_cycle + 1;

  // verdict
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (errors >= 25) begin
      $display("too many errors, run stopped");
      finish_bench();
    end

  // sin/cos tables
  int cos_table [1024];
  int sin_table [1024];

  initial
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = cos_value(k);
      sin_table[k] = sin_value(k);
    end

  // ------------------------------------------------------------------
  // Per-user state of the scoreboard and of the loop model
  // ------------------------------------------------------------------

  // A hypothesis holds the frequency word in use and an interval of phases [phase, phase + width]
  // for the user's next chip pair. Chips resolve the phase only to a sin/cos step, so a word change
  // whose pass is free leaves a spread of phases that later chips narrow down.
  typedef struct packed {
    logic [31:0] index;
    logic [27:0] phase;
    logic [31:0] width;
  } hypothesis_t;

  class user_state;
    bit on;
    bit broken;
    longint off_after;
    logic [5:0] mask;
    int delay [6];
    logic [27:0] words [$];
    longint word_time [$];
    hypothesis_t hypotheses [$];
    int groups;
    bit log_on;
    longint log_time [$];
    int log_index [$];
    bit restart_open;
    bit restart_acknowledged;
    logic [27:0] restart_word;
    longint restart_time;
    int late_groups;
  endclass

  user_state users_state [ALL_USERS];

  // loop model
  int sym_i [ALL_USERS][12];
  int sym_q [ALL_USERS][12];
  logic [31:0] loop_s [ALL_USERS];
  logic [31:0] loop_p [ALL_USERS];
  logic [31:0] loop_integ [ALL_USERS];
  logic [27:0] loop_word [ALL_USERS];
  bit loop_known [ALL_USERS];
  int loop_updates = 0;

  // register model
  logic [10:0] ctrl_value = CTRL_RESET;
  logic [6:0] ctx_value [ALL_USERS];
  logic [9:0] delay_value [ALL_USERS][6];

  // expected loop counters, as ranges where the order is free
  int range_expected = 0;
  int overflow_min = 0;
  int overflow_max = 0;
  int discard_min = 0;
  int discard_max = 0;

  initial
    for (int u = 0; u < ALL_USERS; u++) begin
      users_state[u] = new();
      users_state[u].on = 0;
      users_state[u].broken = 0;
      users_state[u].off_after = 0;
      users_state[u].mask = '0;
      users_state[u].groups = 0;
      users_state[u].log_on = 0;
      users_state[u].restart_open = 0;
      for (int p = 0; p < 6; p++)
        users_state[u].delay[p] = 0;
      loop_known[u] = 0;
      ctx_value[u] = '0;
      for (int p = 0; p < 6; p++)
        delay_value[u][p] = '0;
    end

  function automatic int kp_value();
    return int'(ctrl_value[2:0]);
  endfunction

  function automatic int ki_value();
    return int'(ctrl_value[5:3]);
  endfunction

  function automatic bit user_beyond(int user);
    return (user >> 4) >= LANE_USERS;
  endfunction

  // loop restart, as the FREQ register write performs it
  function automatic void loop_restart(int user, logic [27:0] word);
    for (int k = 0; k < 12; k++) begin
      sym_i[user][k] = 0;
      sym_q[user][k] = 0;
    end
    loop_s[user] = '0;
    loop_p[user] = '0;
    loop_integ[user] = {{4{word[27]}}, word} <<< 4;
    loop_word[user] = word;
    loop_known[user] = 1;
  endfunction

  // one accepted pilot, in the order of arrival
  // The sums come back as a value and the appends go through a local handle, because release
  // 5.046 of Verilator lost this function's updates through an inout argument or a push_back on
  // an array element.
  function automatic void loop_pilot(int user, int path, int antenna, bit last, int si, int sq);
    user_state state;
    int k;
    int err;
    logic [31:0] integ_next;
    logic [27:0] word_next;
    if (path >= 6 || user_beyond(user)) begin
      range_expected++;
      return;
    end
    if (!loop_known[user])
      return;
    k = 2 * path + antenna;
    {loop_s[user], loop_p[user]} = accumulate(si, sq, sym_i[user][k], sym_q[user][k], loop_s[user], loop_p[user]);
    sym_i[user][k] = si;
    sym_q[user][k] = sq;
    if (!last)
      return;
    err = normalized_error(loop_s[user], loop_p[user]);
    loop_filter(err, loop_integ[user], kp_value(), ki_value(), integ_next, word_next);
    loop_s[user] = '0;
    loop_p[user] = '0;
    loop_integ[user] = integ_next;
    loop_word[user] = word_next;
    state = users_state[user];
    state.words.push_back(word_next);
    state.word_time.push_back(cycle);
    loop_updates++;
  endfunction

  // ------------------------------------------------------------------
  // Sample stream
  // ------------------------------------------------------------------

  // words sent since the last core reset, with the cycle at which each was driven
  logic [63:0] history [$];
  longint history_cycle [$];
  real smp_spacing = 0.0;
  real smp_next = 0.0;
  bit smp_hold = 1'b1;
  bit smp_single = 1'b0;

  always @(posedge core_clk) begin
    logic [63:0] word;
    bit send;
    send = smp_single;
    if (smp_spacing > 0.0 && !smp_hold && real'(cycle) >= smp_next - 0.5)
      send = 1'b1;
    if (smp_hold && smp_spacing > 0.0)
      smp_next = real'(cycle) + smp_spacing;
    word = {$urandom, $urandom};
    if (send && !smp_hold) begin
      smp_valid <= 1'b1;
      smp_data <= word;
      history.push_back(word);
      history_cycle.push_back(cycle);
      if (!smp_single)
        smp_next = smp_next + smp_spacing;
    end
    else begin
      smp_valid <= 1'b0;
      smp_data <= word;
    end
    smp_single = 1'b0;
  end

  task automatic start_samples(real spacing);
    smp_next = real'(cycle) + 1.0;
    smp_spacing = spacing;
  endtask

  task automatic stop_samples();
    smp_spacing = 0.0;
    repeat (2) @(posedge core_clk);
  endtask

  // one word at the next rising edge; returns the cycle at which it is driven
  task automatic send_word(output longint sent_cycle);
    @(negedge core_clk);
    smp_single = 1'b1;
    @(posedge core_clk);
    #0.01;
    sent_cycle = history_cycle[history_cycle.size() - 1];
  endtask

  // ------------------------------------------------------------------
  // Pilot port
  // ------------------------------------------------------------------

  // Drives one pilot and keeps the port for gap cycles; a gap of 1 leaves valid high for the next call.
  // The port is written at the falling edge before the rising edge that takes it, as for sample words,
  // because Verilator runs these writes as blocking ones and a write at the rising edge races the flops.
  task automatic pilot(int user, int path, int antenna, bit last, bit new_path, int si, int sq, int gap = 3);
    @(negedge core_clk);
    pilot_valid <= 1'b1;
    pilot_data <= {user[7:0], path[2:0], antenna[0], last, new_path, si[15:0], sq[15:0]};
    @(posedge core_clk);
    loop_pilot(user, path, antenna, last, si, sq);
    for (int g = 1; g < gap; g++) begin
      @(negedge core_clk);
      pilot_valid <= 1'b0;
      pilot_data <= {$urandom, $urandom};
      @(posedge core_clk);
    end
  endtask

  task automatic pilot_idle();
    @(negedge core_clk);
    pilot_valid <= 1'b0;
    @(posedge core_clk);
  endtask

  function automatic int random_symbol();
    return int'($signed(16'($urandom)));
  endfunction

  // a slot of random symbols on every path and antenna, the last pilot closing it
  task automatic pilot_slot(int user, int gap = 3);
    for (int k = 0; k < 12; k++)
      pilot(user, k / 2, k % 2, k == 11, 1'b0, random_symbol(), random_symbol(), gap);
    if (gap == 1)
      pilot_idle();
  endtask

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  class ring_packet;
    logic [31:0] header;
    logic [31:0] data;
    longint tx_edge;
    longint tx_cycle;
    realtime tx_time;
    bit done;
    logic [31:0] rx_header;
    logic [31:0] rx_data;
    longint rx_edge;
  endclass

  ring_packet ring_pending [int];
  longint freq_header_cycle = -1;
  ring_packet ring_tx_queue [$];
  ring_packet ring_tx_current;
  bit ring_tx_second = 1'b0;
  bit ring_rx_ignore = 1'b1;
  bit ring_rx_half = 1'b0;
  logic [31:0] ring_rx_header;
  longint ring_rx_edge;
  int ring_next_tag = 1;
  int ring_late_tags [int];

  always @(posedge ring_clk) begin
    if (ring_tx_second) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx_current.data;
      ring_tx_second = 1'b0;
    end
    else if (ring_tx_queue.size() > 0) begin
      ring_tx_current = ring_tx_queue.pop_front();
      ring_tx_current.tx_edge = ring_cycle;
      ring_tx_current.tx_cycle = cycle;
      ring_tx_current.tx_time = $realtime;
      if (ring_tx_current.header[31:26] == 6'd0 && ring_tx_current.header[13:12] == 2'd0 &&
          ring_tx_current.header[3:0] == 4'd7)
        freq_header_cycle = cycle;
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx_current.header;
      ring_tx_second = 1'b1;
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
    end
  end

  function automatic void ring_receive(logic [31:0] header, logic [31:0] data, longint edge_seen);
    int tag;
    ring_packet packet;
    logic [2:0] hop_sent;
    logic [1:0] status_sent;
    logic [1:0] status;
    longint latency;
    tag = int'(header[25:14]);
    if (!ring_pending.exists(tag)) begin
      if (ring_late_tags.exists(tag))
        fail($sformatf("ring packet %08x arrived after it was given up", header));
      else
        fail($sformatf("unexpected ring packet %08x %08x", header, data));
      return;
    end
    packet = ring_pending[tag];
    ring_pending.delete(tag);
    packet.done = 1;
    packet.rx_header = header;
    packet.rx_data = data;
    packet.rx_edge = edge_seen;
    hop_sent = packet.header[31:29];
    status_sent = packet.header[27:26];
    status = header[27:26];
    latency = edge_seen - packet.tx_edge - 1;
    if (header[31:29] !== hop_sent - 3'd1)
      fail($sformatf("ring packet %08x came back with hop %0d", packet.header, header[31:29]));
    if (header[28] !== packet.header[28] || header[25:0] !== packet.header[25:0])
      fail($sformatf("ring header %08x came back as %08x", packet.header, header));
    if (hop_sent != 3'd0 || status_sent != 2'd0) begin
      if (status !== status_sent || data !== packet.data)
        fail($sformatf("passed packet %08x %08x came back as %08x %08x", packet.header, packet.data, header, data));
      if (latency != 2)
        fail($sformatf("passed packet %08x took %0d ring cycles", packet.header, latency));
    end
    else if (status == 2'd0 || $isunknown(status))
      fail($sformatf("request %08x came back with status %0d", packet.header, status));
    else if (status != 2'd1) begin
      if (data !== packet.data)
        fail($sformatf("refused request %08x %08x came back with data %08x", packet.header, packet.data, data));
      if (status == 2'd3 && latency != 2)
        fail($sformatf("request %08x refused as busy after %0d ring cycles", packet.header, latency));
    end
  endfunction

  always @(posedge ring_clk) begin
    if (ring_rx_ignore)
      ring_rx_half = 1'b0;
    else if (ring_out_valid === 1'b1) begin
      if (!ring_rx_half) begin
        ring_rx_header = ring_out_data;
        ring_rx_edge = ring_cycle;
        ring_rx_half = 1'b1;
      end
      else begin
        ring_receive(ring_rx_header, ring_out_data, ring_rx_edge);
        ring_rx_half = 1'b0;
      end
    end
    else begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is unknown");
      if (ring_rx_half)
        fail($sformatf("ring packet %08x has one beat", ring_rx_header));
      ring_rx_half = 1'b0;
    end
  end

  function automatic ring_packet ring_queue(bit read, logic [13:0] address, logic [31:0] data,
                                            int hop = 0, int status = 0);
    ring_packet packet;
    int tag;
    tag = ring_next_tag;
    while (ring_pending.exists(tag) || tag == 0)
      tag = (tag + 1) % 4096;
    ring_next_tag = (tag + 1) % 4096;
    packet = new();
    packet.header = {hop[2:0], read, status[1:0], tag[11:0], address};
    packet.data = data;
    packet.done = 0;
    packet.tx_edge = -1;
    packet.tx_cycle = -1;
    ring_pending[tag] = packet;
    ring_tx_queue.push_back(packet);
    return packet;
  endfunction

  // waits for the packet; a packet given up is remembered, so a late arrival fails
  task automatic ring_wait(ring_packet packet, int timeout = 300);
    longint start;
    start = ring_cycle;
    while (!packet.done && ring_cycle < start + timeout)
      @(posedge ring_clk);
    if (!packet.done) begin
      ring_pending.delete(int'(packet.header[25:14]));
      ring_late_tags[int'(packet.header[25:14])] = 1;
    end
  endtask

  // returns the status, or -1 when the request was lost
  task automatic ring_op(bit read, logic [13:0] address, logic [31:0] data,
                         output int status, output logic [31:0] rdata, input int hop = 0);
    ring_packet packet;
    packet = ring_queue(read, address, data, hop);
    ring_wait(packet);
    if (packet.done) begin
      status = int'(packet.rx_header[27:26]);
      rdata = packet.rx_data;
    end
    else begin
      status = -1;
      rdata = 'x;
    end
  endtask

  function automatic logic [13:0] user_address(int user, int register);
    return {2'b00, user[7:0], register[3:0]};
  endfunction

  function automatic logic [13:0] global_address(int register);
    return {1'b1, 9'd0, register[3:0]};
  endfunction

  // register access that retries while the node refuses
  task automatic reg_access(bit read, logic [13:0] address, logic [31:0] data, output logic [31:0] rdata);
    int status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_op(read, address, data, status, rdata);
      if (status == 1)
        return;
      if (status < 0) begin
        fail($sformatf("ring request to %04x was lost", address));
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
    fail($sformatf("ring request to %04x refused 40 times", address));
  endtask

  task automatic reg_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b0, address, data, unused);
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] data);
    reg_access(1'b1, address, '0, data);
  endtask

  task automatic reg_expect(logic [13:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %04x reads %08x, expected %08x", what, address, data, expected));
  endtask

  task automatic set_ctrl(logic [10:0] value);
    reg_write(global_address(0), {21'd0, value});
    ctrl_value = value;
  endtask

  // ------------------------------------------------------------------
  // User configuration
  // ------------------------------------------------------------------

  task automatic user_restart(int user, logic [27:0] word);
    user_state state;
    state = users_state[user];
    reg_write(user_address(user, 7), {4'd0, word});
    loop_restart(user, word);
    state.words.delete();
    state.word_time.delete();
    state.words.push_back(word);
    state.word_time.push_back(cycle);
    state.hypotheses.delete();
    state.hypotheses.push_back('{index: 0, phase: '0, width: '0});
    state.broken = 0;
  endtask

  // restart, delays, then the context; delays is {D5, ..., D0}
  task automatic user_start(int user, logic [27:0] word, logic [5:0] mask, logic [59:0] delays);
    user_restart(user, word);
    user_activate(user, mask, delays);
  endtask

  // delays, then the context, of a user that has been restarted
  task automatic user_activate(int user, logic [5:0] mask, logic [59:0] delays);
    user_state state;
    state = users_state[user];
    for (int p = 0; p < 6; p++) begin
      if (!mask[p])
        delays[10 * p +: 10] = delay_value[user][p];
      if (delays[10 * p +: 10] != delay_value[user][p]) begin
        reg_write(user_address(user, p + 1), {22'd0, delays[10 * p +: 10]});
        delay_value[user][p] = delays[10 * p +: 10];
      end
      state.delay[p] = int'(delays[10 * p +: 10]);
    end
    state.mask = mask;
    state.on = 1;
    state.groups = 0;
    reg_write(user_address(user, 0), {25'd0, mask, 1'b1});
    ctx_value[user] = {mask, 1'b1};
  endtask

  task automatic user_stop(int user);
    reg_write(user_address(user, 0), {25'd0, ctx_value[user][6:1], 1'b0});
    ctx_value[user][0] = 1'b0;
    users_state[user].on = 0;
    users_state[user].off_after = cycle + 1500;
  endtask

  function automatic logic [59:0] random_delays(int limit);
    logic [59:0] delays;
    for (int p = 0; p < 6; p++)
      delays[10 * p +: 10] = 10'($urandom_range(limit));
    return delays;
  endfunction

  function automatic logic [59:0] sparse_delays(int limit, int count);
    logic [59:0] delays;
    delays = '0;
    for (int n = 0; n < count; n++)
      delays[10 * $urandom_range(5) +: 10] = 10'($urandom_range(limit));
    return delays;
  endfunction

  function automatic logic [27:0] random_word();
    return 28'($urandom);
  endfunction

  function automatic int global_user(int slice, int lane, int ctx);
    return 16 * ctx + 4 * lane + slice;
  endfunction

  // ------------------------------------------------------------------
  // Chip scoreboard
  // ------------------------------------------------------------------

  bit chips_ignore = 1'b1;
  bit chips_quiet = 1'b0;
  bit strict_passes = 1'b0;
  longint chips_total = 0;
  longint chips_checked = 0;
  longint chips_unknown = 0;
  longint groups_checked = 0;
  int pass_groups [longint];
  bit count_passes = 1'b0;

  bit lane_in_group [16];
  int lane_user [16];
  int lane_position [16];
  int lane_count [16];
  longint lane_first [16];
  longint lane_previous_first [16];
  int lane_last_word [16];
  int lane_last_ctx [16];
  longint lane_passes [16];
  int lane_path [16][24];
  int lane_antenna [16][24];
  int lane_chip [16][24];
  logic [21:0] lane_value [16][24];

  // scratch of one evaluation
  logic [7:0] eval_sample [24];
  bit eval_known [24];

  function automatic void lanes_flush();
    for (int k = 0; k < 16; k++) begin
      lane_in_group[k] = 0;
      lane_last_word[k] = -1;
      lane_last_ctx[k] = -1;
      lane_first[k] = 0;
    end
  endfunction

  initial begin
    lanes_flush();
    for (int k = 0; k < 16; k++)
      lane_passes[k] = 0;
  end

  // the sample a lane reads for pass word, or unknown when the buffer may not hold it
  function automatic void sample_of(int word, int delay, int chip, int antenna, longint seen,
                                    output logic [7:0] value, output bit known);
    int s;
    int address;
    int back;
    int source;
    int index;
    s = (4 * (word % 256) + 2 * chip - delay) & 1023;
    address = s >> 2;
    back = ((word % 256) - address) & 255;
    source = word - back;
    index = ((s & 3) << 1) | antenna;
    value = '0;
    known = 0;
    if (source < 0)
      return;
    if (source + 256 < history.size())
      if (history_cycle[source + 256] + 5 <= seen)
        return;
    value = history[source][8 * index +: 8];
    known = 1;
  endfunction

  // Checks a group against a word and a phase interval, and narrows the interval to the phases
  // that every chip allows. A chip whose interval spans more than four sin/cos steps is not used.
  longint narrowed_low;
  longint narrowed_high;
  longint wide_groups = 0;

  function automatic bit group_matches(int lane, logic [27:0] phase, longint width, logic [27:0] word);
    longint low;
    longint high;
    longint first;
    longint last;
    longint allow_low;
    longint allow_high;
    logic [27:0] start;
    int k;
    low = 0;
    high = width;
    for (int x = 0; x < lane_count[lane]; x++) begin
      if (!eval_known[x])
        continue;
      start = phase + (lane_chip[lane][x] == 1 ? word : 28'd0);
      first = longint'(start);
      last = first + width;
      if ((last >> 18) - (first >> 18) > 3)
        continue;
      allow_low = -1;
      allow_high = -1;
      for (longint step = first >> 18; step <= last >> 18; step++) begin
        k = int'(step % 1024);
        if (derotate(eval_sample[x], cos_table[k], sin_table[k]) === lane_value[lane][x]) begin
          if (allow_low < 0)
            allow_low = (step << 18 > first ? step << 18 : first) - first;
          allow_high = (((step + 1) << 18) - 1 < last ? ((step + 1) << 18) - 1 : last) - first;
        end
      end
      if (allow_low < 0)
        return 0;
      if (allow_low > low)
        low = allow_low;
      if (allow_high < high)
        high = allow_high;
      if (low > high)
        return 0;
    end
    narrowed_low = low;
    narrowed_high = high;
    return 1;
  endfunction

  function automatic void report_group(int lane, int word, user_state state);
    logic [27:0] phase;
    logic [27:0] frequency;
    logic [27:0] chip_phase;
    int k;
    phase = state.hypotheses[0].phase;
    frequency = state.words[state.hypotheses[0].index];
    $display("  lane %0d user %0d pass word %0d, %0d hypotheses, first: word %07x phase %07x width %0d, %0d words known",
             lane, lane_user[lane], word, state.hypotheses.size(), frequency, phase, state.hypotheses[0].width,
             state.words.size());
    for (int x = 0; x < lane_count[lane]; x++) begin
      chip_phase = phase + (lane_chip[lane][x] == 1 ? frequency : 28'd0);
      k = int'(chip_phase[27:18]);
      $display("  path %0d antenna %0d chip %0d sample %02x%s: got %06x, expected %06x", lane_path[lane][x],
               lane_antenna[lane][x], lane_chip[lane][x], eval_sample[x], eval_known[x] ? "" : " (unknown)",
               lane_value[lane][x], derotate(eval_sample[x], cos_table[k], sin_table[k]));
    end
  endfunction

  // adds a hypothesis, joining it with one of the same word into the hull of both intervals
  function automatic void add_hypothesis(ref hypothesis_t list [$], input hypothesis_t item);
    longint offset;
    longint low;
    longint high;
    foreach (list[h])
      if (list[h].index == item.index) begin
        offset = longint'($signed(item.phase - list[h].phase));
        low = offset < 0 ? offset : 0;
        high = offset + longint'(item.width) > longint'(list[h].width) ? offset + longint'(item.width)
                                                                       : longint'(list[h].width);
        list[h].phase = list[h].phase + 28'(low);
        list[h].width = 32'(high - low);
        return;
      end
    list.push_back(item);
  endfunction

  // the first candidate pass whose samples fit one of the user's hypotheses, or -1
  function automatic int match_pass(int lane, user_state state, int candidates [$], longint seen,
                                    ref hypothesis_t next [$], output int used_index);
    hypothesis_t hypothesis;
    used_index = -1;
    foreach (candidates[c]) begin
      for (int x = 0; x < lane_count[lane]; x++)
        sample_of(candidates[c], state.delay[lane_path[lane][x]], lane_chip[lane][x], lane_antenna[lane][x], seen,
                  eval_sample[x], eval_known[x]);
      next.delete();
      foreach (state.hypotheses[h]) begin
        for (int i = int'(state.hypotheses[h].index); i < state.words.size(); i++) begin
          if (i > int'(state.hypotheses[h].index) && seen < state.word_time[i] + UPDATE_MIN)
            break;
          if (i + 1 < state.words.size() && lane_previous_first[lane] > state.word_time[i + 1] + UPDATE_MAX)
            continue;
          if (group_matches(lane, state.hypotheses[h].phase, longint'(state.hypotheses[h].width), state.words[i])) begin
            hypothesis.index = 32'(i);
            hypothesis.phase = state.hypotheses[h].phase + 28'(narrowed_low) + 2 * state.words[i];
            hypothesis.width = 32'(narrowed_high - narrowed_low);
            add_hypothesis(next, hypothesis);
            if (i > used_index)
              used_index = i;
          end
        end
      end
      if (next.size() > 0)
        return candidates[c];
    end
    return -1;
  endfunction

  // A lane that waits for a roll keeps the word of the pass it has begun, however many words
  // come meanwhile, so with long_waits the words just after the lane's last pass stay candidates
  // while the buffer holds them.
  bit long_waits = 1'b0;

  // the user as a restart leaves it: the written word alone, phase 0 at chip 0
  function automatic void restarted_view(user_state state);
    state.words.delete();
    state.word_time.delete();
    state.words.push_back(state.restart_word);
    state.word_time.push_back(state.restart_time);
    state.hypotheses.delete();
    state.hypotheses.push_back('{index: 0, phase: '0, width: '0});
  endfunction

  // A group of a user with a restart in flight shows either the phase before the restart or,
  // from some group on, phase 0 + n x w' of the restart. Returns the pass, or -1 with the
  // user's view unchanged.
  function automatic int match_restarted(int lane, user_state state, int candidates [$], longint seen,
                                         ref hypothesis_t next [$], output int used_index);
    logic [27:0] words [$];
    longint word_time [$];
    hypothesis_t hypotheses [$];
    int chosen;
    words = state.words;
    word_time = state.word_time;
    hypotheses = state.hypotheses;
    restarted_view(state);
    chosen = match_pass(lane, state, candidates, seen, next, used_index);
    if (chosen >= 0) begin
      state.restart_open = 0;
      return chosen;
    end
    state.words = words;
    state.word_time = word_time;
    state.hypotheses = hypotheses;
    return -1;
  endfunction

  function automatic void evaluate_group(int lane);
    int user;
    int ctx;
    user_state state;
    int candidates [$];
    int first;
    int chosen;
    bit same_pass;
    hypothesis_t next [$];
    longint seen;
    int used_index;

    user = lane_user[lane];
    ctx = user >> 4;
    state = users_state[user];
    seen = lane_first[lane];
    if (lane_last_word[lane] >= 0 && ctx > lane_last_ctx[lane])
      candidates.push_back(lane_last_word[lane]);
    first = lane_last_word[lane] + 1;
    if (first < history.size() - 6)
      first = history.size() - 6;
    if (long_waits && lane_last_word[lane] >= 0)
      for (int w = lane_last_word[lane] + 1; w < first && w <= lane_last_word[lane] + 3; w++)
        if (w + 250 > history.size())
          candidates.push_back(w);
    for (int w = first; w < history.size(); w++)
      candidates.push_back(w);
    if (candidates.size() == 0) begin
      fail($sformatf("chips of user %0d on lane %0d with no sample word sent", user, lane));
      state.broken = 1;
      return;
    end

    chosen = -1;
    if (state.restart_open)
      chosen = match_restarted(lane, state, candidates, seen, next, used_index);
    if (chosen < 0)
      chosen = match_pass(lane, state, candidates, seen, next, used_index);

    if (chosen < 0) begin
      if (state.restart_open)
        fail($sformatf("chip group of user %0d on lane %0d matches neither its phase before the restart nor 0 + n x w' after it",
                       user, lane));
      else
        fail($sformatf("chip group of user %0d on lane %0d matches no pass and phase", user, lane));
      for (int x = 0; x < lane_count[lane]; x++)
        sample_of(candidates[candidates.size() - 1], state.delay[lane_path[lane][x]], lane_chip[lane][x],
                  lane_antenna[lane][x], seen, eval_sample[x], eval_known[x]);
      report_group(lane, candidates[candidates.size() - 1], state);
      if (state.restart_open) begin
        $display("  after the restart:");
        restarted_view(state);
        report_group(lane, candidates[candidates.size() - 1], state);
      end
      state.broken = 1;
      return;
    end

    // The lane holds at most one fetch made before the update, so one group at most can
    // still show the old phase once the write is acknowledged.
    if (state.restart_open && state.restart_acknowledged) begin
      state.late_groups++;
      if (state.late_groups > 1)
        fail($sformatf("user %0d derotates with its phase before the restart %0d groups after the FREQ write returned",
                       user, state.late_groups));
    end

    same_pass = lane_last_word[lane] >= 0 && chosen == lane_last_word[lane];
    if (strict_passes && !same_pass && lane_last_word[lane] >= 0 && chosen != lane_last_word[lane] + 1)
      fail($sformatf("lane %0d went from pass %0d to pass %0d", lane, lane_last_word[lane], chosen));
    if (!same_pass)
      lane_passes[lane]++;
    lane_last_word[lane] = chosen;
    lane_last_ctx[lane] = ctx;

    foreach (next[h])
      if (next[h].width >= 32'h40000)
        wide_groups++;
    state.hypotheses = next;
    state.groups++;
    groups_checked++;
    for (int x = 0; x < lane_count[lane]; x++)
      if (eval_known[x])
        chips_checked++;
      else
        chips_unknown++;
    if (count_passes)
      pass_groups[longint'(lane) * 1000000 + chosen]++;
    if (state.log_on) begin
      state.log_time.push_back(seen);
      state.log_index.push_back(used_index);
    end
  endfunction

  function automatic void take_chip(int lane, logic [33:0] chip);
    int user;
    int path;
    int antenna;
    user_state state;
    int n;
    user = int'(chip[33:26]);
    path = int'(chip[25:23]);
    antenna = int'(chip[22]);
    if ($isunknown(chip[33:22])) begin
      fail($sformatf("lane %0d chip tag is unknown: %09x", lane, chip));
      return;
    end
    if (user % 4 != lane % 4 || (user / 4) % 4 != lane / 4) begin
      fail($sformatf("chip of user %0d on output %0d", user, lane));
      return;
    end
    if (lane_in_group[lane] && user != lane_user[lane]) begin
      fail($sformatf("chip group of user %0d on lane %0d cut short by user %0d", lane_user[lane], lane, user));
      lane_in_group[lane] = 0;
    end
    state = users_state[user];
    if (!lane_in_group[lane]) begin
      if (state.broken)
        return;
      if (!state.on && cycle > state.off_after) begin
        fail($sformatf("chip of user %0d, which is not active", user));
        state.broken = 1;
        return;
      end
      n = 0;
      for (int p = 0; p < 6; p++)
        if (state.mask[p])
          for (int a = 0; a < 2; a++)
            for (int j = 0; j < 2; j++) begin
              lane_path[lane][n] = p;
              lane_antenna[lane][n] = a;
              lane_chip[lane][n] = j;
              n++;
            end
      lane_in_group[lane] = 1;
      lane_user[lane] = user;
      lane_position[lane] = 0;
      lane_count[lane] = n;
      lane_previous_first[lane] = lane_first[lane];
      lane_first[lane] = cycle;
    end
    n = lane_position[lane];
    if (path != lane_path[lane][n] || antenna != lane_antenna[lane][n]) begin
      fail($sformatf("user %0d chip %0d of its group is path %0d antenna %0d, expected path %0d antenna %0d",
                     user, n, path, antenna, lane_path[lane][n], lane_antenna[lane][n]));
      lane_in_group[lane] = 0;
      state.broken = 1;
      return;
    end
    lane_value[lane][n] = chip[21:0];
    lane_position[lane] = n + 1;
    if (n + 1 == lane_count[lane]) begin
      lane_in_group[lane] = 0;
      evaluate_group(lane);
    end
  endfunction

  always @(posedge core_clk) begin
    if (chips_quiet && chip_valid !== 16'd0)
      fail($sformatf("chip_valid is %04x during core reset", chip_valid));
    if (!chips_ignore) begin
      if ($isunknown(chip_valid))
        fail("chip_valid is unknown");
      else
        for (int k = 0; k < 16; k++)
          if (chip_valid[k]) begin
            chips_total++;
            take_chip(k, chip_data[34 * k +: 34]);
          end
    end
  end

  // every group of the user has used its last frequency word
  function automatic void expect_current_word(int user);
    user_state state;
    state = users_state[user];
    if (state.broken)
      return;
    foreach (state.hypotheses[h])
      if (int'(state.hypotheses[h].index) != state.words.size() - 1) begin
        fail($sformatf("user %0d still derotates with word %0d of %0d", user, state.hypotheses[h].index,
                       state.words.size()));
        return;
      end
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  function automatic void model_core_reset();
    history.delete();
    history_cycle.delete();
    for (int u = 0; u < ALL_USERS; u++) begin
      users_state[u].on = 0;
      users_state[u].off_after = 0;
      users_state[u].broken = 0;
      users_state[u].hypotheses.delete();
      users_state[u].restart_open = 0;
      loop_known[u] = 0;
      ctx_value[u] = '0;
      for (int p = 0; p < 6; p++)
        delay_value[u][p] = '0;
    end
    ctrl_value = CTRL_RESET;
    range_expected = 0;
    overflow_min = 0;
    overflow_max = 0;
    discard_min = 0;
    discard_max = 0;
    lanes_flush();
  endfunction

  // core reset for exactly the given number of core cycles
  task automatic core_reset(int length);
    smp_hold = 1'b1;
    chips_ignore = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    model_core_reset();
    fork
      begin
        repeat (20) @(posedge core_clk);
        chips_quiet = 1'b1;
      end
      repeat (length) @(posedge core_clk);
    join
    chips_quiet = 1'b0;
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    chips_quiet = 1'b1;
    repeat (8) @(posedge core_clk);
    chips_quiet = 1'b0;
    chips_ignore = 1'b0;
    smp_hold = 1'b0;
  endtask

  // Ring reset for exactly the given number of ring cycles. Every packet in the ring or still queued
  // is dropped. With first_access set, a read of the ID is driven in the first cycle after the reset.
  // A stream of packets for other nodes, back to back from the same cycle on, goes to stream_packets.
  ring_packet first_packet;
  ring_packet stream_packets [$];

  task automatic ring_reset(int length, bit first_access = 1'b0, int stream = 0);
    ring_packet dropped [$];
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_rx_ignore = 1'b1;
    ring_tx_queue.delete();
    repeat (length - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    foreach (ring_pending[tag])
      dropped.push_back(ring_pending[tag]);
    foreach (dropped[d]) begin
      ring_pending.delete(int'(dropped[d].header[25:14]));
      ring_late_tags[int'(dropped[d].header[25:14])] = 1;
    end
    first_packet = null;
    if (first_access)
      first_packet = ring_queue(1'b1, global_address(8), 32'd0);
    stream_packets.delete();
    for (int n = 0; n < stream; n++)
      stream_packets.push_back(ring_queue(n % 2, 14'($urandom), {3'(1 + n % 7), 29'($urandom)}, 1 + n % 7));
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rx_ignore = 1'b0;

    // The node leaves its synchronized reset some cycles later and then waits for an idle beat.
    repeat (4) @(posedge ring_clk);
  endtask

  // both resets from time zero, then the node answers
  task automatic bench_start(int core_length = 200, int ring_length = 8);
    logic [31:0] data;
    model_core_reset();
    fork
      begin
        repeat (ring_length) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge ring_clk);
        ring_rx_ignore = 1'b0;
        repeat (4) @(posedge ring_clk);
      end
      begin
        repeat (core_length) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (12) @(posedge core_clk);
        chips_ignore = 1'b0;
        smp_hold = 1'b0;
      end
    join
    reg_read(global_address(8), data);
    if (data !== afc_pkg::BLOCK_ID)
      fail($sformatf("ID reads %08x", data));
  endtask

  // a word every few cycles with no user active, so that every buffer entry holds a known word
  task automatic prefill(int count = 256, real spacing = 4.0);
    int target;
    target = history.size() + count;
    start_samples(spacing);
    while (history.size() < target)
      @(posedge core_clk);
    stop_samples();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // loop and slice counters against the model
  task automatic check_counters(string when, int overrun_max = 0);
    logic [31:0] data;
    reg_read(global_address(1), data);
    if (int'(data) < overflow_min || int'(data) > overflow_max)
      fail($sformatf("%s: STS_OVERFLOW is %0d, expected %0d to %0d", when, data, overflow_min, overflow_max));
    reg_read(global_address(2), data);
    if (int'(data) != range_expected)
      fail($sformatf("%s: STS_RANGE is %0d, expected %0d", when, data, range_expected));
    reg_read(global_address(3), data);
    if (int'(data) < discard_min || int'(data) > discard_max)
      fail($sformatf("%s: STS_DISCARD is %0d, expected %0d to %0d", when, data, discard_min, discard_max));
    for (int s = 0; s < 4; s++) begin
      reg_read(global_address(4 + s), data);
      if (int'(data) > overrun_max)
        fail($sformatf("%s: STS_OVERRUN of slice %0d is %0d", when, s, data));
    end
  endtask

  task automatic wait_quiet(int cycles = 600);
    stop_samples();
    wait_cycles(cycles);
  endtask

  // ------------------------------------------------------------------
  // Pieces shared by the tests
  // ------------------------------------------------------------------

  bit pilots_run = 1'b0;
  bit pairs_run = 1'b0;
  int racing = 0;
  int traffic_users [$];

  // slots of random symbols for traffic_users in turn, until pilots_run clears
  task automatic pilot_traffic(int gap = 3);
    int n;
    int user;
    n = 0;
    while (pilots_run && traffic_users.size() > 0) begin
      user = traffic_users[n % traffic_users.size()];
      for (int k = 0; k < 12 && pilots_run; k++)
        pilot(user, k / 2, k % 2, k == 11, 1'b0, random_symbol(), random_symbol(), gap);
      n++;
    end
    pilot_idle();
  endtask

  // single-pilot slots of traffic_users in turn, until pilots_run clears
  task automatic slot_end_traffic(int gap);
    int n;
    n = 0;
    while (pilots_run && traffic_users.size() > 0) begin
      pilot(traffic_users[n % traffic_users.size()], $urandom_range(5), $urandom_range(1), 1'b1, 1'b0, random_symbol(),
            random_symbol(), gap);
      n++;
    end
    pilot_idle();
  endtask

  task automatic wait_words(int count);
    while (history.size() < count)
      @(posedge core_clk);
  endtask

  task automatic wait_word_sent();
    forever begin
      @(posedge core_clk);
      #0.01;
      if (history_cycle.size() > 0)
        if (history_cycle[history_cycle.size() - 1] == cycle)
          break;
    end
  endtask

  task automatic wait_sent(ring_packet packet);
    while (packet.tx_edge < 0)
      @(posedge ring_clk);
  endtask

  task automatic expect_words(int from, int count);
    for (int u = from; u < from + count; u++)
      if (users_state[u].on)
        expect_current_word(u);
  endtask

  // Every pass of words first .. last - 1 served each active user of its lane once. Needs
  // count_passes over the whole window, and no pass may be skipped in it.
  function automatic void expect_full_passes(int first, int last);
    int expected [16];
    int short_passes;
    int k;
    for (k = 0; k < 16; k++)
      expected[k] = 0;
    for (int u = 0; u < ALL_USERS; u++)
      if (users_state[u].on && users_state[u].mask != 6'd0)
        expected[4 * ((u >> 2) % 4) + u % 4]++;
    short_passes = 0;
    for (k = 0; k < 16; k++)
      for (int w = first; w < last; w++)
        if (pass_groups[longint'(k) * 1000000 + w] != expected[k]) begin
          if (short_passes < 4)
            $display("  lane output %0d pass %0d: %0d chip groups, expected %0d", k, w,
                     pass_groups[longint'(k) * 1000000 + w], expected[k]);
          short_passes++;
        end
    if (short_passes > 0)
      fail($sformatf("%0d lane passes of words %0d to %0d did not serve every active user once", short_passes,
                     first, last - 1));
  endfunction

  task automatic read_overrun(output int value [4]);
    logic [31:0] data;
    for (int s = 0; s < 4; s++) begin
      reg_read(global_address(4 + s), data);
      value[s] = int'(data);
    end
  endtask

  // drops of a burst of count pilots at one-cycle spacing, for distinct users with no slot end
  task automatic overflow_bounds(int count, output int low, output int high);
    int fifo;
    int last_issue;
    int dropped;
    bit arriving;
    bit from_fifo;
    bit from_input;
    low = count;
    high = 0;
    for (int variant = 0; variant < 2; variant++) begin
      fifo = 0;
      last_issue = -100;
      dropped = 0;
      for (int e = 1; e <= count + 100; e++) begin
        arriving = e <= count;
        from_fifo = e >= last_issue + 3 && fifo > 0;
        from_input = e >= last_issue + 3 && fifo == 0 && arriving;
        if (from_fifo || from_input)
          last_issue = e;
        if (variant == 0 && from_fifo)
          fifo--;
        if (arriving && !from_input) begin
          if (fifo < 16)
            fifo++;
          else
            dropped++;
        end
        if (variant == 1 && from_fifo)
          fifo--;
      end
      if (dropped < low)
        low = dropped;
      if (dropped > high)
        high = dropped;
    end
    low = low > 0 ? low - 1 : 0;
    high = high + 1;
  endtask

  // Single-pilot slots on path 0. The small one leaves a strong previous symbol, and the big one
  // then saturates the error, so that the word jumps by several sin/cos steps a chip.
  task automatic step_pilots(int user, bit big);
    if (big)
      pilot(user, 0, 0, 1'b1, 1'b0, 0, 1000);
    else
      pilot(user, 0, 0, 1'b1, 1'b0, 8000, 0);
  endtask

  // ------------------------------------------------------------------
  // workload: every context busy, throughput and lane occupancy
  // ------------------------------------------------------------------

  task automatic test_workload();
    int overrun_before [4];
    int overrun_after [4];
    int window_first;
    longint start_cycle;
    longint start_chips;
    longint rate;
    int occupancy;
    longint sent_cycle;
    int lane_number;
    logic [59:0] delays;

    bench_start();
    prefill(256, 4.0);
    // A ring write costs about 200 cycles, so only the last context of each lane gets delays (two
    // paths, up to 1016). It reads after the most words have been written during the pass. The
    // n-th lane counted slice by slice also gets delays on context n, on two paths three apart,
    // with the values of the delay walk, which have most bits set.
    for (int u = 0; u < ALL_USERS; u++) begin
      lane_number = 4 * (u % 4) + (u >> 2) % 4;
      if (u >> 4 == LANE_USERS - 1)
        user_start(u, random_word(), 6'h3f, sparse_delays(1016, 2));
      else if (u >> 4 == lane_number % LANE_USERS) begin
        delays = '0;
        for (int p = lane_number % 3; p < 6; p += 3)
          delays[10 * p +: 10] = walk_value((u >> 2) % 4, u >> 4, p);
        user_start(u, random_word(), 6'h3f, delays);
      end
      else
        user_start(u, random_word(), 6'h3f, 60'd0);
    end
    read_overrun(overrun_before);

    traffic_users.delete();
    for (int u = 0; u < 32; u++)
      traffic_users.push_back(u);
    strict_passes = 1'b1;
    count_passes = 1'b1;
    pilots_run = 1'b1;
    fork
      pilot_traffic(10);
    join_none
    start_samples(real'(24 * LANE_USERS + 2));

    // Saturated window. A pass takes 24 derotations a user, and two spare cycles a word keep every
    // lane busy without skipping a pass (290 cycles at 48 users a slice).
    window_first = history.size() + 3;
    wait_words(window_first);
    start_cycle = history_cycle[window_first - 1];
    start_chips = chips_total;
    wait_words(window_first + 12);
    rate = (chips_total - start_chips) * 1000 / (history_cycle[window_first + 11] - start_cycle);
    $display("saturated window: a word every %0d cycles, %0d chips in %0d cycles", 24 * LANE_USERS + 2,
             chips_total - start_chips, history_cycle[window_first + 11] - start_cycle);
    $display("FIGURE chips_per_kcycle %0d", rate);
    if (rate < 15800)
      fail($sformatf("%0d chips per 1000 cycles, below 15800", rate));

    // nominal word rate
    smp_spacing = 585.9;
    wait_words(window_first + 14);
    start_cycle = history_cycle[window_first + 13];
    start_chips = chips_total;
    wait_words(window_first + 22);
    occupancy = int'((chips_total - start_chips) * 1000 / (16 * (history_cycle[window_first + 21] - start_cycle)));
    $display("lane occupancy at a word every 585.9 cycles: %0d.%0d%%", occupancy / 10, occupancy % 10);
    pilots_run = 1'b0;
    wait_cycles(700);
    wait_quiet(400);

    // Pairs of words three cycles apart. The second word waits for the first pass, and its own
    // pass must then run in full with nothing counted as skipped.
    for (int n = 0; n < 2; n++) begin
      send_word(sent_cycle);
      wait_cycles(2);
      send_word(sent_cycle);
      wait_cycles(2 * 24 * LANE_USERS + 60);
    end
    strict_passes = 1'b0;

    expect_full_passes(window_first, history.size());
    expect_words(0, ALL_USERS);
    read_overrun(overrun_after);
    for (int s = 0; s < 4; s++)
      if (overrun_after[s] != overrun_before[s])
        fail($sformatf("slice %0d skipped %0d passes at full load", s, overrun_after[s] - overrun_before[s]));
    check_counters("workload", 1 << 16);
  endtask

  // ------------------------------------------------------------------
  // tracking: the loop follows a frequency ramp and its reversal
  // ------------------------------------------------------------------

  task automatic test_tracking();
    int user;
    logic [27:0] carrier;
    real theta;
    real step;
    real offset;
    int residual;
    int true_word;
    int error_log [$];
    int peak;
    int si;
    int sq;

    bench_start();
    user = global_user(1, 1, 0);
    carrier = 28'h0c00000;
    set_ctrl({5'd0, 3'd5, 3'd3});
    user_start(user, carrier, 6'b000011, random_delays(40));
    start_samples(20.0);
    // The ring is free meanwhile, and walks the delays of slice 2 for as many contexts as the
    // slots leave time for.
    theta = 0.0;
    fork
      delay_walk(2, 3, 7);
      for (int slot = 0; slot < 64; slot++) begin
        if (slot < 16)
          offset = 2000.0 * slot;
        else if (slot < 32)
          offset = 30000.0;
        else if (slot < 40)
          offset = 30000.0 - 7500.0 * (slot - 31);
        else
          offset = -30000.0;
        true_word = int'($signed(carrier)) + int'(offset);
        residual = true_word - int'($signed(loop_word[user]));
        error_log.push_back(residual);
        step = 2.0 * PI * 256.0 * real'(residual) / 268435456.0;
        for (int k = 0; k < 8; k++) begin
          theta = theta + step;
          for (int pa = 0; pa < 4; pa++) begin
            si = int'(8000.0 * $cos(theta + 0.7 * pa));
            sq = int'(8000.0 * $sin(theta + 0.7 * pa));
            pilot(user, pa / 2, pa % 2, k == 7 && pa == 3, 1'b0, si, sq);
          end
        end
        wait_cycles(110);
      end
    join
    wait_cycles(250);
    $display("residual word after slots 15, 31, 39, 63: %0d %0d %0d %0d", error_log[15], error_log[31],
             error_log[39], error_log[63]);
    peak = 0;
    for (int slot = 16; slot < 32; slot++)
      if (error_log[slot] > peak || -error_log[slot] > peak)
        peak = error_log[slot] < 0 ? -error_log[slot] : error_log[slot];
    if (error_log[31] > 1000 || error_log[31] < -1000)
      fail($sformatf("the loop did not settle on the ramp: residual %0d", error_log[31]));
    if (error_log[63] > 1000 || error_log[63] < -1000)
      fail($sformatf("the loop did not follow the reversal: residual %0d", error_log[63]));
    if (int'($signed(loop_word[user])) - int'($signed(carrier)) > -29000)
      fail("the word did not reverse");
    wait_quiet(200);
    expect_current_word(user);
    check_counters("tracking");
  endtask

  // ------------------------------------------------------------------
  // pilots: slot ends, bursts, FIFO, range, update latency
  // ------------------------------------------------------------------

  task automatic test_pilots();
    int user;
    longint word_cycle;
    longint next_cycle;
    longint pilot_cycle;
    int threshold;
    int latency;
    int new_index;
    int low;
    int high;
    int checked [$];
    int unchecked [$];
    user_state state;

    bench_start();
    user = global_user(0, 0, 0);
    state = users_state[user];
    set_ctrl({5'd0, 3'd7, 3'd7});
    user_start(user, random_word(), 6'b000001, 60'd0);

    // An idle lane has already fetched its next user, and the word of a pass only starts the
    // fetch for the pass after it. That fetch is granted no earlier than 6 cycles after its word is
    // at smp_data (5 edges to the buffer write, then one to start the pass), so if a word sent d
    // cycles after the last pilot still gives the old word to the next pass, the update reached the
    // lane later than d + 6 cycles after the pilot. The sweep finds the largest such d. An old word
    // at d = 12 already breaks the 17-cycle bound, so the sweep ends at 13.
    state.log_on = 1;
    threshold = -1;
    for (int offset = 0; offset < 14; offset++) begin
      step_pilots(user, 1'b0);
      pilot_idle();
      wait_cycles(50);
      state.log_time.delete();
      state.log_index.delete();
      fork
        step_pilots(user, 1'b1);
        begin
          wait_cycles(offset);
          send_word(word_cycle);
        end
      join
      pilot_idle();
      pilot_cycle = state.word_time[state.word_time.size() - 1];
      new_index = state.words.size() - 1;
      wait_cycles(40);
      send_word(next_cycle);
      wait_cycles(40);
      if (state.log_index.size() != 2) begin
        fail($sformatf("two words gave %0d chip groups", state.log_index.size()));
        continue;
      end
      if (state.log_index[0] >= new_index)
        fail("a pass fetched before the update used the new word");
      if (state.log_index[1] < new_index && int'(word_cycle - pilot_cycle) > threshold)
        threshold = int'(word_cycle - pilot_cycle);
    end
    latency = threshold + 6;
    $display("a word %0d cycles after the last pilot still passes the old word on; update latency at least %0d cycles",
             threshold, latency);
    if (threshold < 0)
      fail("no word passed the old word on");
    if (latency > 17)
      fail($sformatf("frequency update took at least %0d cycles, more than 17", latency));

    // A slot end that reaches the FIFO head in the cycle in which the user's previous slot end is
    // written back waits for that write, so its update is a cycle later than a lone one's, and
    // the fetch that a word at threshold + 1 starts still has the old word. The second slot end
    // repeats the first's symbol, so its error is 0 and the word moves back by the first one's
    // proportional step. The first word's own pass uses a fetch made before both updates and is
    // not judged.
    step_pilots(user, 1'b0);
    pilot_idle();
    wait_cycles(50);
    pilot(user, 0, 0, 1'b1, 1'b0, 0, 1000, WRITEBACK_AFTER_PILOT);
    pilot(user, 0, 0, 1'b1, 1'b0, 0, 1000, 1);
    pilot_idle();
    pilot_cycle = state.word_time[state.word_time.size() - 1];
    new_index = state.words.size() - 1;
    while (cycle < pilot_cycle + threshold)
      @(posedge core_clk);
    state.log_time.delete();
    state.log_index.delete();
    send_word(word_cycle);
    for (int n = 0; n < 2; n++) begin
      wait_cycles(40);
      send_word(next_cycle);
    end
    wait_cycles(40);
    if (state.log_index.size() != 3)
      fail($sformatf("three words after a slot end behind a write-back gave %0d chip groups", state.log_index.size()));
    else begin
      if (state.log_index[1] >= new_index)
        fail($sformatf("a slot end behind its user's write-back reached the lane as early as a lone one (word %0d cycles after it)",
                       word_cycle - pilot_cycle));
      if (state.log_index[2] != new_index)
        fail("a slot end behind its user's write-back did not reach the lane");
    end
    state.log_on = 0;
    set_ctrl(CTRL_RESET);
    wait_cycles(100);

    // Two slot-aligned bursts of 64 users. One user of each lane, at a context that moves with the
    // lane, is restarted and active with one path, so that its chips check the slot ends; users 1
    // and 2 serve the cases below. The others are left as the core reset left them, and their
    // pilots load the loop all the same.
    checked.delete();
    unchecked.delete();
    for (int u = 0; u < 64; u++)
      if (u == 1 || u == 2 || u >> 4 == ((u >> 2) % 4 + u % 4) % 4)
        checked.push_back(u);
      else
        unchecked.push_back(u);
    foreach (checked[n])
      if (checked[n] != user)
        user_start(checked[n], random_word(), 6'(1 << (checked[n] % 6)), random_delays(200));
    start_samples(48.0);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 12; k++)
        for (int u = 0; u < 64; u++)
          pilot(u, k / 2, k % 2, k == 11, 1'b0, random_symbol(), random_symbol());
      pilot_idle();
      wait_cycles(320);
      expect_words(0, 64);
    end

    // one and two cycle spacing, queued and all processed
    for (int gap = 1; gap <= 2; gap++) begin
      for (int k = 0; k < 16; k++)
        pilot(1, (k % 12) / 2, k % 2, k == 15, 1'b0, random_symbol(), random_symbol(), gap);
      pilot_idle();
      wait_cycles(320);
      expect_current_word(1);
    end
    check_counters("pilots at one and two cycles");

    // overflow of the FIFO, by users that are not active and have no slot end in the loop
    for (int k = 0; k < 40; k++)
      pilot(unchecked[k % 16], k % 6, 0, 1'b0, 1'b0, random_symbol(), random_symbol(), 1);
    pilot_idle();
    overflow_bounds(40, low, high);
    overflow_min = overflow_min + low;
    overflow_max = overflow_max + high;
    wait_cycles(100);

    // out of range pilots inside a slot, one of them marked last
    for (int k = 0; k < 12; k++) begin
      pilot(2, k / 2, k % 2, k == 11, 1'b0, random_symbol(), random_symbol());
      if (k == 4)
        pilot(2, 6, 0, 1'b1, 1'b0, random_symbol(), random_symbol());
      if (k == 7)
        pilot(2, 7, 1, 1'b0, 1'b0, random_symbol(), random_symbol());
    end
    if (LANE_USERS < 16)
      pilot(16 * LANE_USERS, 0, 0, 1'b1, 1'b0, random_symbol(), random_symbol());
    else
      $display("no user id lies beyond USERS = %0d", USERS);
    pilot_idle();
    wait_cycles(320);
    expect_current_word(2);
    wait_quiet(150);
    check_counters("pilots");
  endtask

  // ------------------------------------------------------------------
  // restart: a context reused in mid-traffic, and after a core reset
  // ------------------------------------------------------------------

  longint old_pilots_offset = 0;

  // The reused user's pilots, until a while after the FREQ request is on the ring. They keep
  // four cycles apart: at three, every wait behind the user's own slot end stays in the FIFO.
  task automatic old_pilots(int user, output int sent);
    int k;
    k = 0;
    sent = 0;
    while (freq_header_cycle < 0 || cycle < freq_header_cycle + old_pilots_offset) begin
      pilot(user, (k % 12) / 2, k % 2, k % 12 == 11, 1'b0, random_symbol(), random_symbol(), 4);
      k++;
      sent++;
    end
    pilot(user, 0, 0, 1'b1, 1'b0, random_symbol(), random_symbol());
    sent++;
    pilot_idle();
  endtask

  // Five single-pilot slots of a user, 15 cycles apart, the last one issued lead cycles before
  // the loop takes the restart that the FREQ request now on the ring asks for.
  task automatic racing_slot_ends(int user, int lead, output int sent);
    longint last;
    sent = 0;
    while (freq_header_cycle < 0)
      @(posedge core_clk);
    last = freq_header_cycle + RESTART_TAKEN - PILOT_TO_ISSUE - lead;
    for (int n = 4; n >= 0; n--) begin
      while (cycle < last - 15 * n)
        @(posedge core_clk);
      pilot(user, 0, 0, 1'b1, 1'b0, random_symbol(), random_symbol(), 1);
      pilot_idle();
      sent++;
    end
  endtask

  task automatic test_restart();
    int reused;
    int others [3];
    int sent;
    int offsets [4];
    logic [59:0] delays;

    bench_start();
    prefill(64, 4.0);
    reused = global_user(2, 1, 0);
    others[0] = global_user(2, 1, 1);
    others[1] = global_user(3, 0, 2);
    others[2] = global_user(0, 3, 5);
    user_start(reused, random_word(), 6'b101101, random_delays(100));
    for (int n = 0; n < 3; n++)
      user_start(others[n], random_word(), 6'($urandom_range(63, 1)), random_delays(100));
    start_samples(60.0);
    for (int n = 0; n < 3; n++)
      pilot_slot(others[n]);
    pilot_slot(reused);
    pilot_slot(reused);
    wait_cycles(150);

    offsets = '{0, 8, 16, 24};
    for (int round = 0; round < 4; round++) begin
      freq_header_cycle = -1;
      old_pilots_offset = offsets[round];
      fork
        begin
          old_pilots(reused, sent);
          discard_max = discard_max + sent;
        end
        begin
          user_stop(reused);
          user_start(reused, random_word(), 6'($urandom_range(63, 1)), random_delays(100));
        end
      join
      pilot_slot(others[round % 3]);
      pilot_slot(reused);
      wait_cycles(340);
      expect_current_word(reused);
      pilot_slot(reused);
      wait_cycles(340);
      expect_current_word(reused);
    end
    check_counters("restart");
    for (int p = 0; p < 6; p++)
      delays[10 * p +: 10] = delay_value[reused][p];

    // Restarts racing the reused user's own slot ends, the last one issued from one cycle after
    // to three cycles before the loop takes the request. One issued before is still in the
    // pipeline when the restart waits for the user to drain, and its update and write-back must
    // come before the restart's. One issued after must be discarded.
    for (int round = 0; round < 5; round++) begin
      user_stop(reused);
      freq_header_cycle = -1;
      fork
        begin
          racing_slot_ends(reused, round - 1, sent);
          discard_max = discard_max + sent;
        end
        user_restart(reused, random_word());
      join
      user_activate(reused, users_state[reused].mask, delays);
      pilot_slot(reused);
      wait_cycles(340);
      expect_current_word(reused);
    end

    // Restarts amid the other users' pilots. In even rounds they come every third cycle, so that
    // their symbol writes and state reads take two cycles in three. In odd rounds each is a slot
    // end, every fourth cycle, so that the restart's update may find the output register taken.
    traffic_users.delete();
    for (int n = 0; n < 3; n++)
      traffic_users.push_back(others[n]);
    for (int round = 0; round < 4; round++) begin
      user_stop(reused);
      pilots_run = 1'b1;
      fork
        if (round % 2 == 0)
          pilot_traffic(3);
        else
          slot_end_traffic(4);
      join_none
      wait_cycles(20 + 7 * round);
      user_restart(reused, random_word());
      pilots_run = 1'b0;
      wait_cycles(10);
      user_activate(reused, users_state[reused].mask, delays);
      pilot_slot(reused);
      for (int n = 0; n < 3; n++)
        pilot_slot(others[n]);
      wait_cycles(340);
      expect_current_word(reused);
      for (int n = 0; n < 3; n++)
        expect_current_word(others[n]);
    end
    check_counters("restart races");

    // reconfiguration after a core reset
    core_reset(CORE_RESET_MIN);
    wait_cycles(100);
    check_counters("after core reset");
    user_start(reused, random_word(), 6'b000110, random_delays(100));
    for (int n = 0; n < 3; n++)
      user_start(others[n], random_word(), 6'($urandom_range(63, 1)), random_delays(100));
    for (int round = 0; round < 2; round++) begin
      pilot_slot(reused);
      for (int n = 0; n < 3; n++)
        pilot_slot(others[n]);
      wait_cycles(340);
    end
    expect_current_word(reused);
    for (int n = 0; n < 3; n++)
      expect_current_word(others[n]);
    wait_quiet(150);
    check_counters("restart after core reset");
  endtask

  // ------------------------------------------------------------------
  // rollover: frequency steps at slot boundaries, and the self roll
  // ------------------------------------------------------------------

  // The fetch that reaches 4096 chips queues a self roll of the base, at the start of the
  // user's pass ROLL_PASS after its restart. A slot end whose update reaches the slice a few
  // cycles from that fetch, shifted by lead, queues a second roll of the same user, which must
  // wait for the first one's base write. The user must be alone in its lane, with a word every
  // 12 cycles and no update since its restart.
  localparam int ROLL_PASS = 2047;
  localparam int FETCH_AFTER_WORD = 6;
  localparam int UPDATE_AFTER_PILOT = 15;

  task automatic update_at_roll(int user, int lead);
    user_state state;
    int lane;
    int seen;
    longint due;
    state = users_state[user];
    lane = 4 * ((user >> 2) % 4) + user % 4;
    while (state.groups < ROLL_PASS - 8 && !state.broken)
      @(posedge core_clk);
    if (state.broken)
      return;
    seen = state.groups;
    due = history_cycle[lane_last_word[lane]] + 12 * (ROLL_PASS - seen) + FETCH_AFTER_WORD - UPDATE_AFTER_PILOT + lead;
    while (cycle < due - 1)
      @(posedge core_clk);
    pilot(user, 0, 0, 1'b1, 1'b0, random_symbol(), random_symbol(), 1);
    pilot_idle();
  endtask

  // A delay value made of lane, context and path, inverted, so that values are distinct and most
  // bits are set
  function automatic logic [9:0] walk_value(int lane, int ctx, int path);
    return ~{2'(lane), 4'(ctx), 3'(path), 1'b0};
  endfunction

  // Writes the delay of one path of the first contexts of each lane of a slice, then reads them
  // all back. These users of the slice must be inactive.
  task automatic delay_walk(int slice, int shift, int contexts);
    int user;
    int path;
    logic [9:0] value;
    for (int lane = 0; lane < 4; lane++)
      for (int ctx = 0; ctx < contexts; ctx++) begin
        user = global_user(slice, lane, ctx);
        path = (ctx + shift) % 6;
        value = walk_value(lane, ctx, path);
        reg_write(user_address(user, path + 1), {22'd0, value});
        delay_value[user][path] = value;
      end
    for (int lane = 0; lane < 4; lane++)
      for (int ctx = 0; ctx < contexts; ctx++) begin
        user = global_user(slice, lane, ctx);
        path = (ctx + shift) % 6;
        reg_expect(user_address(user, path + 1), {22'd0, delay_value[user][path]},
                   $sformatf("DELAY of path %0d, lane %0d, context %0d", path, lane, ctx));
      end
  endtask

  task automatic test_rollover();
    int stepped;
    int other;
    int lane;
    int target;
    longint passes;
    int rolled [$];

    bench_start();
    stepped = global_user(3, 1, 0);
    other = global_user(1, 2, 0);
    lane = 4 * 1 + 3;
    // At ki = 3 a saturated error carries through the integrator's bit 3 into the word, and the
    // 4096 chips below resolve the word to its last bit.
    set_ctrl({5'd0, 3'd3, 3'd7});
    user_start(stepped, random_word(), 6'b001000, {10'd0, 10'd0, 10'd5, 10'd0, 10'd0, 10'd0});
    user_start(other, random_word(), 6'b010000, random_delays(30));
    start_samples(12.0);

    // Steps, while the users that will race their self roll start one after another. Each is
    // alone in its lane.
    for (int n = 0; n < 7; n++)
      rolled.push_back(n < 4 ? global_user(2, n, 0) : global_user(1, n == 6 ? 3 : n - 4, 0));
    fork
      for (int n = 0; n < 12; n++) begin
        wait_cycles($urandom_range(100, 30));
        step_pilots(stepped, n % 2 == 1);
        pilot_idle();
      end
      foreach (rolled[n])
        user_start(rolled[n], random_word(), 6'(1 << (n % 6)), random_delays(30));
    join
    wait_cycles(250);
    expect_current_word(stepped);

    // More than 4096 chips with no update: the self roll at 4096 must keep the phase. One roll
    // is enough, since a second one starts from the same state as the first. Meanwhile the
    // other users race their self roll with an update, and the ring walks the delays of slice 0.
    passes = lane_passes[lane];
    target = history.size() + 2100;
    racing = rolled.size();
    foreach (rolled[n])
      fork
        automatic int k = n;
        begin
          update_at_roll(rolled[k], k + 3);
          racing--;
        end
      join_none
    fork
      wait_words(target);
      delay_walk(0, 0, LANE_USERS);
    join
    while (racing > 0)
      @(posedge core_clk);
    $display("%0d passes of the stepped user's lane without an update", lane_passes[lane] - passes);
    if (lane_passes[lane] - passes < 2080)
      fail("the stepped user was not served in every pass");
    step_pilots(stepped, 1'b1);
    pilot_idle();
    wait_cycles(250);
    expect_current_word(stepped);
    expect_words(0, ALL_USERS);
    wait_quiet(150);
    check_counters("rollover");
  endtask

  // ------------------------------------------------------------------
  // roll_order: restarts that meet a self roll
  // ------------------------------------------------------------------

  // Restart timing with no pilot in the loop. The node raises its request to the core at the
  // fourth ring edge after the one that drives the header, and the loop takes the restart
  // RESTART_AFTER_REQUEST cycles after the first core edge behind that ring edge, which is where
  // the 95 or 96 cycles of RESTART_TAKEN come from. The update is in the slice's input register
  // RESTART_TO_SLICE cycles later.
  localparam int REQUEST_RING_EDGES = 4;
  localparam int RESTART_AFTER_REQUEST = 5;
  localparam int RESTART_TO_SLICE = 6;

  // A word that finds the lanes of a slice idle starts their passes in the same cycle, and
  // their next fetches are granted one a cycle in turn from GRANT_AFTER_WORD cycles after the
  // word. A one-path user alone in its lane is therefore ready again LONE_PASS cycles after
  // the word at the latest.
  localparam int GRANT_AFTER_WORD = 8;
  localparam int LONE_PASS = 11;

  longint core_edge_ps;
  longint core_edge_cycle;
  longint core_period_ps;
  longint ring_period_ps;

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  // The half periods are rounded to the time precision, so the periods are measured.
  task automatic measure_clocks();
    longint start;
    @(posedge ring_clk);
    start = picoseconds($realtime);
    repeat (10) @(posedge ring_clk);
    ring_period_ps = (picoseconds($realtime) - start) / 10;
    @(posedge core_clk);
    core_edge_ps = picoseconds($realtime);
    core_edge_cycle = cycle;
    repeat (100) @(posedge core_clk);
    core_period_ps = (picoseconds($realtime) - core_edge_ps) / 100;
  endtask

  // cycle of the first core rising edge after a time
  function automatic longint core_edge_after(longint time_ps);
    return core_edge_cycle + (time_ps - core_edge_ps) / core_period_ps + 1;
  endfunction

  // cycle in which a FREQ write's restart update is in the slice's input register
  function automatic longint restart_at_slice(ring_packet request);
    longint request_ps;
    request_ps = picoseconds(request.tx_time) + REQUEST_RING_EDGES * ring_period_ps;
    return core_edge_after(request_ps) + RESTART_AFTER_REQUEST + RESTART_TO_SLICE;
  endfunction

  // The roll tests run alone or after another test, behind a core reset.
  task automatic roll_start();
    if (core_rst_n !== 1'b1)
      bench_start();
    else begin
      wait_quiet(200);
      core_reset(CORE_RESET_MIN);
    end
    measure_clocks();
  endtask

  task automatic send_word_at(longint due, output longint sent_cycle);
    while (cycle < due - 1)
      @(posedge core_clk);
    send_word(sent_cycle);
    if (sent_cycle != due)
      fail($sformatf("a word due in cycle %0d went in cycle %0d", due, sent_cycle));
  endtask

  // first cycles of the latest two runs of chips on each output, whoever they belong to
  longint run_start [16];
  longint run_previous [16];
  logic [15:0] chip_valid_before = '0;

  // Turn of each lane of a slice among the four when they ask for their fetches in the same
  // cycle. Two words two cycles apart reach the idle lanes, and each lane starts its second
  // pass once its fetch is ready, so the gap between its two runs of chips grows by one a turn.
  task automatic fetch_turns(int slice, output int turn [4]);
    longint gap [4];
    longint least;
    longint sent_cycle;
    send_word(sent_cycle);
    wait_cycles(1);
    send_word(sent_cycle);
    wait_cycles(60);
    least = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (run_previous[4 * lane + slice] < sent_cycle)
        fail($sformatf("lane output %0d did not serve two words", 4 * lane + slice));
      gap[lane] = run_start[4 * lane + slice] - run_previous[4 * lane + slice];
      if (least < 0 || gap[lane] < least)
        least = gap[lane];
    end
    for (int lane = 0; lane < 4; lane++)
      turn[lane] = int'(gap[lane] - least);
  endtask

  // A FREQ write of an active user, timed so that its update reaches the slice lead + 1 cycles
  // after the grant of the fetch that takes the user to 4096 chips, its visit ROLL_PASS since
  // the last restart. The words pause a few visits short, and once the header is on the ring
  // the rest reach idle lanes at the cycles that this timing asks for.
  task automatic restart_at_roll(int user, logic [27:0] word, int lead, output bit aimed);
    user_state state;
    ring_packet request;
    int turn [4];
    int visits;
    longint arrival;
    longint grant;
    longint trigger;
    longint sent_cycle;
    state = users_state[user];
    aimed = 0;
    while (state.groups < ROLL_PASS - 6 && !state.broken)
      @(posedge core_clk);
    if (state.broken)
      return;
    stop_samples();
    wait_cycles(40);
    fetch_turns(user % 4, turn);
    visits = state.groups;

    // restart
    request = ring_queue(1'b0, user_address(user, 7), {4'd0, word});
    state.restart_word = word;
    state.restart_acknowledged = 0;
    state.late_groups = 0;
    state.restart_open = 1;
    wait_sent(request);
    state.restart_time = request.tx_cycle;
    loop_restart(user, word);

    // last words
    arrival = restart_at_slice(request);
    grant = arrival - 1 - lead;
    trigger = grant - GRANT_AFTER_WORD - turn[(user >> 2) % 4];
    $display("restart of user %0d after %0d visits: header in cycle %0d, update in %0d, fetch at 4096 chips in %0d",
             user, visits, request.tx_cycle, arrival, grant);
    for (int n = ROLL_PASS - 1 - visits; n >= 0; n--)
      send_word_at(trigger - (LONE_PASS + 1) * n, sent_cycle);
    aimed = 1;
    for (int n = 0; n < 2; n++)
      send_word_at(sent_cycle + LONE_PASS + 1, sent_cycle);

    ring_wait(request);
    if (!request.done || request.rx_header[27:26] != 2'd1)
      fail($sformatf("FREQ write of user %0d came back with status %0d", user, request.rx_header[27:26]));
    state.restart_acknowledged = 1;
  endtask

  // Every listed user that is active gets at least count chip groups in the next words words,
  // which must be on their way.
  task automatic expect_served(int users [$], int words, int count, string when);
    int earlier [$];
    int least;
    foreach (users[n])
      earlier.push_back(users_state[users[n]].groups);
    wait_words(history.size() + words);
    wait_cycles(60);
    least = words;
    foreach (users[n]) begin
      if (!users_state[users[n]].on || users_state[users[n]].broken)
        continue;
      if (users_state[users[n]].groups - earlier[n] < least)
        least = users_state[users[n]].groups - earlier[n];
      if (users_state[users[n]].groups - earlier[n] < count)
        fail($sformatf("%s: user %0d got %0d chip groups in %0d words", when, users[n],
                       users_state[users[n]].groups - earlier[n], words));
    end
    $display("%s: %0d chip groups or more for each user in %0d words", when, least, words);
  endtask

  task automatic test_roll_order();
    int users [$];
    int leads [$];
    logic [27:0] restart_words [$];
    bit aimed;
    int hits;
    int attempts;

    roll_start();
    prefill(64, 4.0);

    // One one-path user in every lane, user 115 first with the words of the case that failed.
    // The others sweep their lead from -2 to 3 cycles, three of them at lead 0.
    users.push_back(global_user(3, 0, 7));
    restart_words.push_back(28'(-1897469));
    leads.push_back(0);
    for (int lane = 0; lane < 4; lane++)
      for (int slice = 0; slice < 4; slice++)
        if (slice != 3 || lane != 0) begin
          users.push_back(global_user(slice, lane, $urandom_range(LANE_USERS - 1)));
          restart_words.push_back(random_word());
          leads.push_back(users.size() % 6 - 2);
        end
    start_samples(real'(LONE_PASS));
    user_start(users[0], 28'd2078332, 6'b000001, 60'd0);
    for (int n = 1; n < users.size(); n++)
      user_start(users[n], random_word(), 6'(1 << $urandom_range(5)), random_delays(40));

    // The users come to 4096 chips in the order of their start, a few hundred cycles apart.
    hits = 0;
    attempts = 0;
    foreach (users[n]) begin
      restart_at_roll(users[n], restart_words[n], leads[n], aimed);
      attempts += int'(aimed);
      hits += int'(aimed && leads[n] == 0);
      start_samples(real'(LONE_PASS));
    end
    $display("%0d of %0d restarts were timed to reach the slice one cycle after the fetch at 4096 chips", hits,
             attempts);
    if (hits == 0)
      fail("no restart was timed to meet a self roll");

    // every user served, each with the phase of its restart
    expect_served(users, 40, 32, "after the restarts");
    stop_samples();
    wait_cycles(100);
    foreach (users[n])
      if (users_state[users[n]].restart_open && !users_state[users[n]].broken)
        fail($sformatf("user %0d showed no chip group after its restart", users[n]));
    expect_words(0, ALL_USERS);
    check_counters("roll_order");
  endtask

  // ------------------------------------------------------------------
  // roll_queue: more rolls at once than the roll queue holds
  // ------------------------------------------------------------------

  // A pass of four one-path users in each lane of a slice takes 36 cycles, since a lane asks
  // for its next user's fetch only once the current one starts.
  localparam int CROWDED_PASS = 36;

  // Sixteen one-path users of a slice start in the same pass, so that all sixteen reach 4096
  // chips in the same pass. Four slot ends of the slice's users follow that pass's word.
  // Three one-path users in each lane of the other slices start with them and get no update.
  // Their twelve restarts and twelve self rolls are the only rolls those slices queue, so the
  // self rolls come in at each of the six queue positions twice.
  task automatic crowded_rolls(int slice);
    int crowded [$];
    int rolled [$];
    int first_word;
    longint sent_cycle;
    for (int ctx = 0; ctx < 4; ctx++)
      for (int lane = 0; lane < 4; lane++) begin
        crowded.push_back(global_user(slice, lane, ctx));
        user_start(crowded[crowded.size() - 1], random_word(), 6'(1 << $urandom_range(5)), 60'd0);
      end
    rolled = crowded;
    for (int other = 0; other < 4; other++)
      if (other != slice)
        for (int ctx = 0; ctx < 3; ctx++)
          for (int lane = 0; lane < 4; lane++) begin
            rolled.push_back(global_user(other, lane, ctx));
            user_start(rolled[rolled.size() - 1], random_word(), 6'(1 << $urandom_range(5)), 60'd0);
          end
    first_word = history.size();
    start_samples(real'(CROWDED_PASS));
    wait_words(first_word + ROLL_PASS + 1);
    sent_cycle = history_cycle[first_word + ROLL_PASS];
    foreach (rolled[n])
      if (users_state[rolled[n]].groups < ROLL_PASS - 1)
        fail($sformatf("user %0d had %0d chip groups when it was due at 4096 chips", rolled[n],
                       users_state[rolled[n]].groups));
    while (cycle < sent_cycle + 2)
      @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++)
      pilot(global_user(slice, lane, 1), $urandom_range(5), $urandom_range(1), 1'b1, 1'b0, random_symbol(),
            random_symbol());
    pilot_idle();
    expect_served(rolled, 40, 32, "self rolls in every slice and four slot ends in one pass");
    stop_samples();
  endtask

  // One one-path user in each lane of a slice. Once they are four visits short of 4096 chips,
  // slot ends of the slice's twelve other users every third cycle keep its roll queue full.
  task automatic starved_rolls(int slice, int burst);
    int lonely [$];
    int least;
    for (int lane = 0; lane < 4; lane++) begin
      lonely.push_back(global_user(slice, lane, 0));
      user_start(lonely[lane], random_word(), 6'(1 << $urandom_range(5)), 60'd0);
    end
    start_samples(9.0);
    do begin
      @(posedge core_clk);
      least = ROLL_PASS;
      foreach (lonely[n])
        if (users_state[lonely[n]].groups < least)
          least = users_state[lonely[n]].groups;
    end while (least < ROLL_PASS - 3);

    traffic_users.delete();
    for (int ctx = 1; ctx < 4; ctx++)
      for (int lane = 0; lane < 4; lane++)
        traffic_users.push_back(global_user(slice, lane, ctx));
    pilots_run = 1'b1;
    fork
      slot_end_traffic(3);
    join_none
    wait_cycles(burst);
    pilots_run = 1'b0;
    wait_cycles(20);
    expect_served(lonely, 40, 32, "slot ends every third cycle");
    stop_samples();
  endtask

  task automatic test_roll_queue();
    roll_start();
    long_waits = 1'b1;
    prefill(64, 4.0);
    crowded_rolls(1);
    wait_quiet(200);
    expect_words(0, ALL_USERS);
    check_counters("sixteen self rolls", 1 << 16);

    // The burst is 500 cycles, since the queue is full from its first updates on and a longer
    // one only costs time.
    core_reset(CORE_RESET_MIN);
    prefill(64, 4.0);
    starved_rolls(2, 500);
    wait_quiet(200);
    expect_words(0, ALL_USERS);
    check_counters("slot ends every third cycle", 1 << 16);
  endtask

  // ------------------------------------------------------------------
  // fewpaths: single-path users with frequent updates
  // ------------------------------------------------------------------

  task automatic test_fewpaths();
    int user;
    int users [$];
    int window_first;
    longint sent_cycle;

    // The fetches of one slice's four lanes contend for its SRAM pair with updates and rolls, so
    // two full slices with three single-path contexts a lane show the hazard as well as all four.
    bench_start();
    prefill(64, 4.0);
    for (int ctx = 0; ctx < 3; ctx++)
      for (int lane = 0; lane < 4; lane++)
        for (int slice = 1; slice < 3; slice++) begin
          users.push_back(global_user(slice, lane, ctx));
          user_start(users[users.size() - 1], random_word(), 6'(1 << $urandom_range(5)), random_delays(200));
        end
    // Words come in pairs three cycles apart. The second one waits, and when the pass before it
    // ends, the lane is still fetching the first user of the next pass.
    count_passes = 1'b1;
    window_first = history.size();
    pairs_run = 1'b1;
    fork
      while (pairs_run) begin
        send_word(sent_cycle);
        wait_cycles(2);
        send_word(sent_cycle);
        wait_cycles(117);
      end
    join_none
    for (int n = 0; n < 500; n++) begin
      user = users[$urandom_range(users.size() - 1)];
      pilot(user, $urandom_range(5), $urandom_range(1), 1'b1, 1'b0, random_symbol(), random_symbol(), 4);
    end
    pilot_idle();
    wait_cycles(320);
    expect_words(0, 64);
    pairs_run = 1'b0;
    wait_quiet(200);

    // A fetch refused for the memory pair waits, so no user drops out of a pass.
    expect_full_passes(window_first, history.size());
    check_counters("fewpaths");
  endtask

  // ------------------------------------------------------------------
  // core_reset: alone, in mid-traffic, at its minimum length
  // ------------------------------------------------------------------

  task automatic traffic_users_start(int count);
    traffic_users.delete();
    for (int n = 0; n < count; n++) begin
      traffic_users.push_back(global_user(n % 4, (n / 4) % 4, n / 16 + 2));
      user_start(traffic_users[n], random_word(), 6'($urandom_range(63, 1)), random_delays(200));
    end
  endtask

  task automatic test_core_reset();
    int status;
    logic [31:0] data;
    ring_packet during;
    ring_packet after;
    int low;
    int high;

    bench_start();
    prefill(64, 4.0);
    traffic_users_start(4);
    start_samples(50.0);
    pilots_run = 1'b1;
    fork
      pilot_traffic();
    join_none
    wait_cycles(1000);
    pilots_run = 1'b0;

    during = null;
    after = null;
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait_cycles(70);
        during = ring_queue(1'b1, global_address(8), 32'd0);
        ring_wait(during);
      end
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        @(negedge ring_clk);
        after = ring_queue(1'b1, global_address(8), 32'd0);
        ring_wait(after);
      end
    join
    if (!during.done)
      fail("request during core reset was lost");
    else if (during.rx_header[27:26] != 2'd2)
      fail($sformatf("request during core reset came back with status %0d", during.rx_header[27:26]));
    else if (during.rx_edge - during.tx_edge - 1 != 2)
      fail($sformatf("request during core reset was refused after %0d ring cycles", during.rx_edge - during.tx_edge - 1));
    if (!after.done)
      fail("request in the first ring cycle after core reset was lost");
    else begin
      $display("request in the first ring cycle after core reset: status %0d", after.rx_header[27:26]);
      if (after.rx_header[27:26] == 2'd1 && after.rx_data !== afc_pkg::BLOCK_ID)
        fail($sformatf("ID read after core reset returned %08x", after.rx_data));
      if (after.rx_header[27:26] == 2'd3)
        fail("request after core reset refused as busy");
    end

    // everything back at reset values
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL");
    foreach (traffic_users[n]) begin
      reg_expect(user_address(traffic_users[n], 0), 32'd0, "CTX");
      reg_expect(user_address(traffic_users[n], 3), 32'd0, "DELAY");
    end
    check_counters("core reset");

    // A core reset with pilots waiting in the FIFO empties it, so that a burst just after the
    // reset fills it from empty and drops as many pilots as that gives.
    for (int k = 0; k < 20; k++)
      pilot(global_user(k % 4, (k / 4) % 4, 6), k % 6, 0, 1'b0, 1'b0, random_symbol(), random_symbol(), 1);
    pilot_idle();
    core_reset(CORE_RESET_MIN);
    for (int k = 0; k < 40; k++)
      pilot(global_user(k % 4, (k / 4) % 4, 7), k % 6, 0, 1'b0, 1'b0, random_symbol(), random_symbol(), 1);
    pilot_idle();
    overflow_bounds(40, low, high);
    overflow_min = overflow_min + low;
    overflow_max = overflow_max + high;
    wait_cycles(100);
    check_counters("burst after a core reset");

    // traffic again
    wait_cycles(100);
    traffic_users_start(4);
    pilots_run = 1'b1;
    fork
      pilot_traffic();
    join_none
    wait_cycles(1200);
    pilots_run = 1'b0;
    wait_cycles(340);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("core reset traffic");

    // In test mode both reset ports bypass their synchronizers.
    set_ctrl(11'($urandom) | 11'd1);
    test_mode = 1'b1;
    fork
      ring_reset(RING_RESET_MIN);
      core_reset(CORE_RESET_MIN);
    join
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after a core reset in test mode");
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID after both resets in test mode");
    test_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // ring_reset: alone, in mid-traffic and mid-handshake
  // ------------------------------------------------------------------

  task automatic test_ring_reset();
    logic [31:0] data;
    logic [9:0] value;
    logic [9:0] previous_value;
    ring_packet request;
    int idle_user;
    int lost_first;

    bench_start();
    prefill(64, 4.0);
    traffic_users_start(4);
    start_samples(50.0);
    pilots_run = 1'b1;
    fork
      pilot_traffic();
    join_none

    // pass-through packets in flight
    for (int n = 0; n < 6; n++)
      void'(ring_queue(n % 2, 14'($urandom), $urandom, 1 + n % 7));
    repeat (3) @(posedge ring_clk);
    ring_reset(RING_RESET_MIN);
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID after ring reset");

    // A stream that runs on from the last cycle of a reset, with no idle beat, is dropped whole,
    // since a beat in it could be the data beat of a cut packet. Their data beats also carry a
    // hop, so that one taken for a header would be passed on.
    ring_reset(RING_RESET_MIN, 1'b0, 8);
    repeat (2 * stream_packets.size() + 10) @(posedge ring_clk);
    foreach (stream_packets[n]) begin
      if (stream_packets[n].done)
        fail($sformatf("packet %08x of a stream unbroken since the ring reset was passed on",
                       stream_packets[n].header));
      ring_wait(stream_packets[n], 0);
    end
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID after a stream across a ring reset");

    // A reset at each ring cycle of a register write, and an access in the first cycle after it.
    // The register is a delay of a user that is not active, so the traffic does not depend on it.
    idle_user = global_user(1, 1, LANE_USERS - 1);
    lost_first = 0;
    for (int offset = 0; offset < 12; offset++) begin
      previous_value = delay_value[idle_user][1];
      value = 10'($urandom);
      request = ring_queue(1'b0, user_address(idle_user, 2), {22'd0, value});
      wait_sent(request);
      while (ring_cycle < request.tx_edge + offset)
        @(posedge ring_clk);
      ring_reset(RING_RESET_MIN, 1'b1);
      ring_wait(first_packet, 20);
      if (!first_packet.done)
        lost_first++;
      else if (first_packet.rx_header[27:26] != 2'd1 || first_packet.rx_data !== afc_pkg::BLOCK_ID)
        fail($sformatf("first access after ring reset: status %0d data %08x", first_packet.rx_header[27:26],
                       first_packet.rx_data));
      reg_read(user_address(idle_user, 2), data);
      if (data !== {22'd0, previous_value} && data !== {22'd0, value})
        fail($sformatf("DELAY reads %08x after a ring reset during its write of %03x", data, value));
      delay_value[idle_user][1] = data[9:0];
    end
    $display("%0d of 12 accesses in the first ring cycle after a ring reset were not taken", lost_first);

    // core configuration kept, core traffic undisturbed
    foreach (traffic_users[n])
      reg_expect(user_address(traffic_users[n], 0), {25'd0, ctx_value[traffic_users[n]]}, "CTX after ring reset");
    wait_cycles(600);
    pilots_run = 1'b0;
    wait_cycles(340);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("ring reset");

    // A ring reset while the core runs a FREQ write. Slot ends every third cycle give each free
    // state cycle to a write-back, so the restart, and with it the access, is held until they
    // stop. The core sees the request fall before its access ends and gives no acknowledge.
    // Whether the write was performed is left open, so the user's loop state is unknown after.
    traffic_users.delete();
    for (int n = 0; n < 8; n++)
      traffic_users.push_back(global_user(n % 4, n / 4, 5));
    pilots_run = 1'b1;
    fork
      slot_end_traffic(3);
    join_none
    request = ring_queue(1'b0, user_address(idle_user, 7), {4'd0, random_word()});
    wait_sent(request);
    while (cycle < request.tx_cycle + RESTART_TAKEN + 40)
      @(posedge core_clk);
    ring_reset(RING_RESET_MIN);
    wait_cycles(100);
    pilots_run = 1'b0;
    loop_known[idle_user] = 0;
    wait_cycles(100);
    set_ctrl(CTRL_RESET);
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after a ring reset during a held restart");
    check_counters("ring reset during a held restart");
  endtask

  // ------------------------------------------------------------------
  // both_resets: from a random start, and swept over a transfer
  // ------------------------------------------------------------------

  task automatic test_both_resets();
    ring_packet request;
    logic [31:0] data;
    logic [10:0] value;
    int transfer;
    int first_offset;
    int refused;
    int done;
    int swept;
    real ring_period;
    real from_edge;

    bench_start(CORE_RESET_MIN, RING_RESET_MIN);
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL");
    for (int r = 1; r < 8; r++)
      reg_expect(global_address(r), 32'd0, "status");
    reg_expect(user_address(5, 0), 32'd0, "CTX");
    reg_expect(user_address(200, 6), 32'd0, "DELAY");

    // length of one transfer in core cycles
    request = ring_queue(1'b0, global_address(0), {21'd0, CTRL_RESET});
    ring_wait(request);
    transfer = int'((request.rx_edge - request.tx_edge) * 20.0 / period_ns) + 10;
    // Before two ring cycles the request cannot have reached the core, which the first offset covers.
    first_offset = int'(40.0 / period_ns);
    $display("a register write takes %0d ring cycles", request.rx_edge - request.tx_edge);

    // Core reset starting in each ring cycle of a transfer. The ring node sees the reset only at a
    // ring edge, and the core's side of the handshake moves only in the few core cycles around a
    // ring edge, where the synchronized req and ack change. So the sweep takes every core cycle from
    // 5 before to 2 after each ring edge, and one core cycle in the middle of each ring cycle.
    refused = 0;
    done = 0;
    swept = 0;
    ring_period = 20.0 / period_ns;
    for (int offset = first_offset; offset < transfer; offset++) begin
      from_edge = real'(offset) - ring_period * $floor(real'(offset) / ring_period + 0.5);
      if (!(from_edge >= -5.5 && from_edge < 2.5) && !(from_edge >= ring_period / 2.0 - 1.0))
        continue;
      swept++;
      value = 11'($urandom) | 11'd1;
      request = ring_queue(1'b0, global_address(0), {21'd0, value});
      wait_sent(request);
      while (cycle < request.tx_cycle + offset)
        @(posedge core_clk);
      fork
        core_reset(CORE_RESET_MIN);
        ring_wait(request);
      join
      if (!request.done)
        fail($sformatf("offset %0d: write lost across a core reset", offset));
      else if (request.rx_header[27:26] == 2'd2)
        refused++;
      else if (request.rx_header[27:26] == 2'd1)
        done++;
      else
        fail($sformatf("offset %0d: write came back with status %0d", offset, request.rx_header[27:26]));
      reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after a core reset during its write");
    end
    $display("core reset swept over %0d of cycles %0d to %0d of a transfer: %0d done, %0d refused", swept, first_offset,
             transfer - 1, done, refused);

    // ring reset, and both resets, at each ring cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      value = 11'($urandom);
      request = ring_queue(1'b0, global_address(0), {21'd0, value});
      wait_sent(request);
      while (ring_cycle < request.tx_edge + offset)
        @(posedge ring_clk);
      ring_reset(RING_RESET_MIN);
      reg_read(global_address(0), data);
      if (data !== {21'd0, ctrl_value} && data !== {21'd0, value})
        fail($sformatf("CTRL reads %08x after a ring reset during its write", data));
      ctrl_value = data[10:0];

      value = 11'($urandom);
      request = ring_queue(1'b0, global_address(0), {21'd0, value});
      wait_sent(request);
      while (ring_cycle < request.tx_edge + offset)
        @(posedge ring_clk);
      fork
        ring_reset(RING_RESET_MIN);
        core_reset(CORE_RESET_MIN);
      join
      reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after both resets during its write");
    end

    // traffic after it all
    prefill(64, 4.0);
    traffic_users_start(4);
    start_samples(50.0);
    pilots_run = 1'b1;
    fork
      pilot_traffic();
    join_none
    wait_cycles(1000);
    pilots_run = 1'b0;
    wait_cycles(340);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("both resets");
  endtask

  // ------------------------------------------------------------------
  // overrun: words faster than the lanes, and pilot corner cases
  // ------------------------------------------------------------------

  task automatic test_overrun();
    int busy;
    int light;
    int edge_user;
    int second;
    int discarded;
    int previous_value [4];
    int after [4];
    longint passes [16];
    int skipped;
    int sent;
    logic [31:0] data;

    bench_start();
    prefill(64, 4.0);
    busy = global_user(1, 2, 0);
    light = global_user(1, 0, 0);
    user_start(busy, random_word(), 6'h3f, random_delays(100));
    user_start(light, random_word(), 6'b000001, random_delays(100));
    read_overrun(previous_value);
    for (int k = 0; k < 16; k++)
      passes[k] = lane_passes[k];
    start_samples(10.0);
    wait_words(64 + 60);
    stop_samples();
    wait_cycles(300);
    read_overrun(after);
    skipped = 2 * 60 - int'(lane_passes[4 * 2 + 1] - passes[4 * 2 + 1]) - int'(lane_passes[1] - passes[1]);
    $display("60 words every 10 cycles: %0d lane passes skipped, STS_OVERRUN of slice 1 went up by %0d", skipped,
             after[1] - previous_value[1]);
    if (skipped == 0)
      fail("no pass was skipped");
    if (after[1] - previous_value[1] != skipped)
      fail($sformatf("STS_OVERRUN counted %0d skipped passes, the chips show %0d", after[1] - previous_value[1], skipped));
    for (int s = 0; s < 4; s++)
      if (s != 1 && after[s] != previous_value[s])
        fail($sformatf("STS_OVERRUN of idle slice %0d went up", s));

    // pilot corner cases on two single-path users
    edge_user = global_user(2, 3, 0);
    second = global_user(3, 3, 0);
    user_start(edge_user, random_word(), 6'b000001, 60'd0);
    user_start(second, random_word(), 6'b000100, 60'd0);
    start_samples(20.0);
    pilot_slot(edge_user);
    pilot_slot(second);
    // a pilot right behind its own slot end, then a second slot end at once
    pilot(edge_user, 0, 0, 1'b1, 1'b0, random_symbol(), random_symbol(), 1);
    pilot(edge_user, 0, 1, 1'b0, 1'b0, random_symbol(), random_symbol(), 1);
    pilot(edge_user, 1, 0, 1'b1, 1'b0, random_symbol(), random_symbol(), 1);
    // slot ends of two users one cycle apart, one with the new-path flag
    pilot(second, 2, 0, 1'b1, 1'b1, random_symbol(), random_symbol(), 1);
    pilot(edge_user, 1, 1, 1'b1, 1'b0, random_symbol(), random_symbol(), 1);
    pilot_idle();
    wait_cycles(300);
    expect_current_word(edge_user);
    expect_current_word(second);
    // a slot of zero power, and an out of range slot end
    pilot(edge_user, 3, 0, 1'b1, 1'b0, 0, 0);
    pilot(edge_user, 6, 1, 1'b1, 1'b0, 0, 100);
    pilot_idle();
    wait_cycles(300);
    expect_current_word(edge_user);

    // saturation of the error, the integrator and the word, both ways
    wait_quiet(200);
    set_ctrl({5'd0, 3'd7, 3'd7});
    start_samples(20.0);
    for (int sign = 0; sign < 2; sign++) begin
      user_stop(edge_user);
      user_start(edge_user, sign == 0 ? 28'h7fff000 : 28'h8001000, 6'b000001, 60'd0);
      for (int n = 0; n < 6; n++) begin
        if (sign == 0) begin
          pilot(edge_user, 0, 0, 1'b1, 1'b0, 8000, 0, 16);
          pilot(edge_user, 0, 0, 1'b1, 1'b0, 0, 1000, 16);
        end
        else begin
          pilot(edge_user, 0, 0, 1'b1, 1'b0, 0, 8000, 16);
          pilot(edge_user, 0, 0, 1'b1, 1'b0, 1000, 0, 16);
        end
      end
      pilot_idle();
      wait_cycles(300);
      expect_current_word(edge_user);
      if (loop_word[edge_user] != (sign == 0 ? 28'h7ffffff : 28'h8000000) ||
          loop_integ[edge_user] != (sign == 0 ? 32'h7fffffff : 32'h80000000))
        fail($sformatf("saturation case did not saturate: word %07x integrator %08x", loop_word[edge_user],
                       loop_integ[edge_user]));
    end
    set_ctrl(CTRL_RESET);

    // pilots of a user whose restart is pending are discarded
    discarded = global_user(0, 1, 3);
    user_restart(discarded, random_word());
    freq_header_cycle = -1;
    fork
      user_restart(discarded, random_word());
      begin
        sent = 0;
        while (freq_header_cycle < 0 || cycle < freq_header_cycle + 400) begin
          pilot(discarded, sent % 6, 0, 1'b0, 1'b0, random_symbol(), random_symbol());
          sent++;
        end
        pilot_idle();
      end
    join
    loop_known[discarded] = 0;
    discard_min = discard_min + 1;
    discard_max = discard_max + sent;
    wait_quiet();
    check_counters("overrun", 1 << 16);
  endtask

  // ------------------------------------------------------------------
  // arithmetic: loop sums and products at their edges, checked through the word
  // ------------------------------------------------------------------

  // one slot of the given symbols for a user, on slots k = {path, antenna}, the last closing it
  task automatic symbol_slot(int user, int slots [$], int si [$], int sq [$]);
    foreach (slots[n])
      pilot(user, slots[n] / 2, slots[n] % 2, n == slots.size() - 1, 1'b0, si[n], sq[n]);
    pilot_idle();
  endtask

  task automatic test_arithmetic();
    int high;
    int low;
    int odd;
    int slots [$];
    int si [$];
    int sq [$];
    ring_packet request;
    longint sent_cycle;
    int stopped;
    int stop_word;

    bench_start();
    prefill(64, 4.0);
    high = global_user(0, 1, 2);
    low = global_user(1, 2, 3);
    odd = global_user(2, 3, 4);
    set_ctrl({5'd0, 3'd3, 3'd3});
    user_start(high, random_word(), 6'b000001, 60'd0);
    user_start(low, random_word(), 6'b000010, 60'd0);
    user_start(odd, random_word(), 6'b000100, 60'd0);
    start_samples(12.0);

    // Power with one high bit alone. Sixteen symbols of one full-scale component give
    // P = 16 * 2^22 = 2^26, and the last four turn by a quarter, so that S = 2^24 and the
    // error is 8192. A zero test that missed bit 26 would leave the word alone.
    for (int n = 0; n < 16; n++) begin
      slots.push_back(n % 12);
      si.push_back(n < 12 ? -32768 : 0);
      sq.push_back(n < 12 ? 0 : -32768);
    end
    symbol_slot(high, slots, si, sq);
    $display("slot of power 2^26: word %07x", loop_word[high]);

    // Power of a few LSBs. The first slot leaves (255, 0) as the previous symbol of path 1, and
    // the second gives P = 1 and S = (2 * 255) >>> 8 = 1. An even Qc and a full low byte of Ip
    // put the product's rounding on its last bit, and P = 1 makes the error 2^15 times S.
    slots = '{2};
    si = '{255};
    sq = '{0};
    symbol_slot(low, slots, si, sq);
    slots = '{4, 2};
    si = '{16, 0};
    sq = '{0, 2};
    symbol_slot(low, slots, si, sq);
    $display("slot of power 1: word %07x", loop_word[low]);

    // small random symbols with odd and even low bits, at the largest gains
    wait_cycles(200);
    set_ctrl({5'd0, 3'd7, 3'd7});
    for (int slot = 0; slot < 6; slot++) begin
      slots.delete();
      si.delete();
      sq.delete();
      for (int n = 0; n < 12; n++) begin
        slots.push_back(n);
        si.push_back($urandom_range(200) - 100);
        sq.push_back($urandom_range(200) - 100);
      end
      symbol_slot(odd, slots, si, sq);
      wait_cycles(60);
    end
    wait_cycles(400);
    expect_words(0, ALL_USERS);

    // A user stopped while its lane waits to fetch it. Slot ends of idle users of the same
    // slice every third cycle keep its memory pair busy with updates and rolls, so the fetch
    // that a word starts waits, and the context write lands during the wait.
    stop_samples();
    traffic_users.delete();
    for (int n = 0; n < 8; n++)
      traffic_users.push_back(global_user(0, n % 4, 8 + n / 4));
    pilots_run = 1'b1;
    fork
      slot_end_traffic(3);
    join_none
    request = ring_queue(1'b0, user_address(high, 0), {25'd0, ctx_value[high][6:1], 1'b0});
    wait_sent(request);
    while (cycle < request.tx_cycle + CONFIG_TAKEN - 12)
      @(posedge core_clk);
    send_word(sent_cycle);
    ring_wait(request);
    if (!request.done || request.rx_header[27:26] != 2'd1)
      fail("context write during a waiting fetch did not complete");
    ctx_value[high][0] = 1'b0;
    users_state[high].on = 0;
    users_state[high].off_after = cycle + 1500;
    pilots_run = 1'b0;
    wait_cycles(10);
    start_samples(12.0);
    user_activate(high, 6'b000001, 60'd0);
    wait_cycles(400);
    expect_words(0, ALL_USERS);
    wait_quiet(200);

    // The same with more users in the lane, where the pass must go on with the users after the
    // stopped one. In slice 0, lane 1 has contexts 0 to 2 (high) and stops context 1, and lane 0
    // has contexts 0 to 2 and 10, whose fetches all wait. One word first ends a pass, so that
    // each lane starts the next one from context 0.
    stop_samples();
    for (int ctx = 0; ctx < 3; ctx++) begin
      user_start(global_user(0, 0, ctx), random_word(), 6'(1 << ctx), 60'd0);
      if (ctx < 2)
        user_start(global_user(0, 1, ctx), random_word(), 6'(1 << ctx), 60'd0);
    end
    user_start(global_user(0, 0, 10), random_word(), 6'b100000, 60'd0);
    stopped = global_user(0, 1, 1);
    send_word(sent_cycle);
    wait_cycles(150);

    traffic_users.delete();
    for (int n = 0; n < 8; n++)
      traffic_users.push_back(global_user(0, n % 4, 8 + n / 4));
    pilots_run = 1'b1;
    fork
      slot_end_traffic(3);
    join_none
    request = ring_queue(1'b0, user_address(stopped, 0), {25'd0, ctx_value[stopped][6:1], 1'b0});
    wait_sent(request);
    while (cycle < request.tx_cycle + CONFIG_TAKEN - 12)
      @(posedge core_clk);
    count_passes = 1'b1;
    stop_word = history.size();
    send_word(sent_cycle);
    ring_wait(request);
    if (!request.done || request.rx_header[27:26] != 2'd1)
      fail("context write during a waiting fetch did not complete");
    ctx_value[stopped][0] = 1'b0;
    users_state[stopped].on = 0;
    users_state[stopped].off_after = cycle + 1500;
    pilots_run = 1'b0;
    wait_cycles(150);
    expect_full_passes(stop_word, stop_word + 1);
    count_passes = 1'b0;
    start_samples(40.0);
    user_activate(stopped, 6'b000010, 60'd0);
    wait_cycles(400);
    expect_words(0, ALL_USERS);
    wait_quiet(200);
    check_counters("arithmetic");
  endtask

  // ------------------------------------------------------------------
  // registers: the ring map, forwarding and refusals
  // ------------------------------------------------------------------

  task automatic test_registers();
    int chosen [5];
    logic [31:0] written [5][16];
    logic [31:0] data;
    logic [31:0] expected;
    ring_packet first;
    ring_packet second;
    ring_packet passing [$];
    logic [10:0] value;

    bench_start();

    // global registers after reset
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL");
    for (int r = 1; r < 8; r++)
      reg_expect(global_address(r), 32'd0, "status");
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID");

    // CTX after reset, of context k in lane output k
    for (int k = 0; k < 16; k++)
      reg_expect(user_address(global_user(k % 4, k / 4, k % LANE_USERS), 0), 32'd0, "CTX after reset");

    // writes to read-only and unused global registers change nothing
    for (int r = 1; r < 16; r++)
      reg_write(global_address(r), $urandom);
    for (int r = 1; r < 8; r++)
      reg_expect(global_address(r), 32'd0, "status after a write");
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID after a write");
    for (int r = 9; r < 16; r++)
      reg_expect(global_address(r), 32'd0, "unused global after a write");
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after writes elsewhere");

    // CTRL, also through addresses with the middle bits set
    for (int n = 0; n < 2; n++) begin
      value = 11'($urandom);
      reg_write({1'b1, 9'($urandom), 4'd0}, 32'({$urandom, value}));
      ctrl_value = value;
      reg_expect({1'b1, 9'($urandom), 4'd0}, {21'd0, value}, "CTRL");
    end
    set_ctrl(CTRL_RESET);

    // User registers: write all, then read all, to catch aliasing. The reserved registers 8 to 15
    // differ from the others only in the address's low bits, so one user covers them.
    chosen = '{0, 27, 63, 150, 255};
    foreach (chosen[n]) begin
      if (user_beyond(chosen[n]))
        continue;
      data = $urandom;
      reg_write(user_address(chosen[n], 7), data);
      loop_restart(chosen[n], data[27:0]);
      for (int r = 0; r < (n == 1 ? 16 : 8); r++) begin
        if (r == 7)
          continue;
        written[n][r] = $urandom;
        reg_write(user_address(chosen[n], r), written[n][r]);
      end
    end
    foreach (chosen[n])
      for (int r = 0; r < (n == 1 ? 16 : 8); r++) begin
        if (user_beyond(chosen[n]) || r == 7 || r >= 8)
          expected = 32'd0;
        else if (r == 0)
          expected = {25'd0, written[n][r][6:0]};
        else
          expected = {22'd0, written[n][r][9:0]};
        reg_expect(user_address(chosen[n], r), expected, $sformatf("user %0d register %0d", chosen[n], r));
      end
    foreach (chosen[n])
      reg_write(user_address(chosen[n], 0), 32'd0);

    // reserved space
    for (int n = 0; n < 3; n++) begin
      data = {2'b01, 12'($urandom)};
      reg_write(data[13:0], $urandom);
      reg_expect(data[13:0], 32'd0, "reserved");
    end

    // packets for other nodes and packets that are not requests, back to back
    for (int n = 0; n < 32; n++)
      passing.push_back(ring_queue($urandom_range(1), 14'($urandom), $urandom, 1 + n % 7, $urandom_range(3)));
    for (int n = 0; n < 6; n++)
      passing.push_back(ring_queue(n % 2, global_address(0), 32'h7ff, 0, 1 + n % 3));
    foreach (passing[n])
      ring_wait(passing[n]);
    foreach (passing[n])
      if (!passing[n].done)
        fail($sformatf("passed packet %08x lost", passing[n].header));
    reg_expect(global_address(0), {21'd0, CTRL_RESET}, "CTRL after packets that are not requests");

    // a request held while others pass, and a second request refused as busy
    first = ring_queue(1'b0, user_address(9, 7), 32'h0123456);
    second = ring_queue(1'b1, global_address(8), 32'h5a5a5a5a);
    passing.delete();
    for (int n = 0; n < 8; n++)
      passing.push_back(ring_queue(1'b1, 14'($urandom), $urandom, 3));
    ring_wait(first);
    ring_wait(second);
    foreach (passing[n])
      ring_wait(passing[n]);
    if (!first.done || first.rx_header[27:26] != 2'd1)
      fail("held request did not complete");
    if (!second.done || second.rx_header[27:26] != 2'd3)
      fail($sformatf("request behind a held one came back with status %0d", second.rx_header[27:26]));
    loop_restart(9, 28'h0123456);
    reg_expect(global_address(8), afc_pkg::BLOCK_ID, "ID after a busy refusal");
    check_counters("registers");
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  // The bench has twelve runs, so a roll test follows another test in the same run (+next=NAME).
  task automatic next_test(string name);
    case (name)
      "roll_order": test_roll_order();
      "roll_queue": test_roll_queue();
      default: fail($sformatf("no test named %s to follow", name));
    endcase
    foreach (ring_pending[tag])
      fail($sformatf("ring packet %08x never came back", ring_pending[tag].header));
    for (int k = 0; k < 16; k++)
      if (lane_in_group[k])
        fail($sformatf("lane %0d stopped inside a chip group of user %0d", k, lane_user[k]));
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk period %0.4f ns, USERS %0d", test_name, period_ns, USERS);
    limit = 2_000_000;
    fork
      begin
        #(limit * 1ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "tracking": test_tracking();
      "pilots": test_pilots();
      "restart": test_restart();
      "rollover": test_rollover();
      "roll_order": test_roll_order();
      "roll_queue": test_roll_queue();
      "fewpaths": test_fewpaths();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "overrun": test_overrun();
      "registers": test_registers();
      "arithmetic": test_arithmetic();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    foreach (ring_pending[tag])
      fail($sformatf("ring packet %08x never came back", ring_pending[tag].header));
    for (int k = 0; k < 16; k++)
      if (lane_in_group[k])
        fail($sformatf("lane %0d stopped inside a chip group of user %0d", k, lane_user[k]));
    if ($value$plusargs("next=%s", test_name))
      next_test(test_name);
    $display("%0d chips, %0d checked, %0d read unknown samples, %0d groups (%0d with a phase spread over a step), %0d frequency updates, %0d cycles",
             chips_total, chips_checked, chips_unknown, groups_checked, wide_groups, loop_updates, cycle);
    finish_bench();
  end

  // Kept after the main block, so that the processes above keep their random seeds.
  always @(posedge core_clk) begin
    for (int k = 0; k < 16; k++)
      if (chip_valid[k] === 1'b1 && chip_valid_before[k] !== 1'b1) begin
        run_previous[k] = run_start[k];
        run_start[k] = cycle;
      end
    chip_valid_before = chip_valid;
  end

endmodule
