// Frequency-locked loop of every user. Each pilot symbol is multiplied by the conjugate
// of the previous symbol of its path and antenna, and the product and the symbol power
// are summed per user in the state SRAM. At the last pilot of a slot we normalize the
// sum by the power, run the second-order loop filter and send the new frequency word to
// the slices, and the integrator goes back to the state SRAM in the next free cycle.
module afc_loop (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pilot_valid,
  input  logic [45:0] pilot_data,

  output logic        frq_valid,
  output logic [7:0]  frq_user,
  output logic [27:0] frq_word,
  output logic [27:0] frq_old,
  output logic        frq_restart,

  input  logic        cfg_restart_valid,
  input  logic [7:0]  cfg_restart_user,
  input  logic [27:0] cfg_restart_word,
  input  logic [2:0]  cfg_kp,
  input  logic [2:0]  cfg_ki,
  input  logic [4:0]  cfg_squelch,

  output logic        sts_restart_done,
  output logic [15:0] sts_overflow,
  output logic [15:0] sts_range,
  output logic [15:0] sts_discard,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  import afc_pkg::*;

  localparam int USER_LSB = PILOT_USER_LSB;
  localparam int PATH_LSB = PILOT_PATH_LSB;

  typedef enum logic [2:0] {
    RESTART_IDLE,
    RESTART_ARM,
    RESTART_DRAIN,
    RESTART_SEND,
    RESTART_DONE
  } restart_state_t;

  // reset and static configuration
  logic       reset_n;
  logic [2:0] gain_kp;
  logic [2:0] gain_ki;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    gain_kp <= cfg_kp;
    gain_ki <= cfg_ki;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // edge 1: pilot input register and range check
  logic        in_valid;
  logic [45:0] in_data;
  logic        in_in_range;
  logic        in_accept;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      in_valid <= 1'b0;
    else
      in_valid <= pilot_valid;
    in_data <= pilot_data;
  end

  assign in_in_range = int'(in_data[PATH_LSB +: 3]) < PATHS
                     && int'(in_data[USER_LSB + 4 +: 4]) < LANE_USERS;
  assign in_accept = in_valid && in_in_range;

  // pilot queue and issue
  logic        fifo_push;
  logic        fifo_pop;
  logic [45:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_full;

  afc_loop_fifo #(
    .WIDTH (PILOT_W),
    .DEPTH (16)
  ) u_fifo (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .push      (fifo_push),
    .push_data (in_data),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // pipeline stage registers, declared here for the issue checks
  logic         stage2_valid;
  logic [7:0]   stage2_user;
  logic [2:0]   stage2_path;
  logic         stage2_antenna;
  logic         stage2_last;
  logic         stage2_new_path;
  logic [31:0]  stage2_symbol;
  logic         stage3_valid;
  logic [7:0]   stage3_user;
  logic [2:0]   stage3_path;
  logic         stage3_antenna;
  logic         stage3_last;
  logic         stage3_new_path;
  logic [31:0]  stage3_symbol;
  logic         stage4_valid;
  logic [7:0]   stage4_user;
  logic         stage4_last;
  logic         stage4_new_path;
  logic signed [23:0] stage4_qi_high;
  logic signed [23:0] stage4_qi_low;
  logic signed [23:0] stage4_iq_high;
  logic signed [23:0] stage4_iq_low;
  logic [23:0]  stage4_power;
  logic         stage5_valid;
  logic [7:0]   stage5_user;
  logic         stage5_last;
  logic         stage6_valid;
  logic [7:0]   stage6_user;
  logic         stage6_last;
  logic         stage7_valid;
  logic [7:0]   stage7_user;
  logic         stage8_valid;
  logic [7:0]   stage8_user;
  logic         stage9_valid;
  logic [7:0]   stage9_user;
  logic         stage10_valid;
  logic [7:0]   stage10_user;
  logic         stage11_valid;
  logic [7:0]   stage11_user;
  logic         writeback_pending;
  logic [7:0]   writeback_user;

  // restart registers, declared here for the discard check
  restart_state_t restart_state;
  logic [7:0]     restart_user;
  logic [27:0]    restart_word;
  logic           restart_pending;
  logic           restart_write;

  logic [45:0] head_data;
  logic        head_valid;
  logic [7:0]  head_user;
  logic [1:0]  head_bank;
  logic        head_busy;
  logic        head_discard;
  logic        head_taken;
  logic        issue;
  logic        in_held;

  assign head_data = fifo_empty ? in_data : fifo_head;
  assign head_valid = fifo_empty ? in_accept : 1'b1;
  assign head_user = head_data[USER_LSB +: 8];
  assign head_bank = head_data[PATH_LSB + 1 +: 2];

  // a user is busy from the issue of its slot end until its integrator is written back
  assign head_busy = (stage4_valid && stage4_last && stage4_user == head_user)
                  || (stage5_valid && stage5_last && stage5_user == head_user)
                  || (stage6_valid && stage6_last && stage6_user == head_user)
                  || (stage7_valid && stage7_user == head_user)
                  || (stage8_valid && stage8_user == head_user)
                  || (stage9_valid && stage9_user == head_user)
                  || (stage10_valid && stage10_user == head_user)
                  || (stage11_valid && stage11_user == head_user)
                  || (writeback_pending && writeback_user == head_user);

  assign head_discard = head_valid && restart_pending && head_user == restart_user;

  // Slot ends issued one or two cycles ago are covered by the three-cycle spacing, so the
  // busy check starts at stage 4.
  assign issue = head_valid
              && !head_discard
              && !stage2_valid
              && !stage3_valid
              && !restart_write
              && !head_busy;

  assign head_taken = issue || head_discard;
  assign fifo_pop = !fifo_empty && head_taken;
  assign in_held = in_accept && !(fifo_empty && head_taken);
  assign fifo_push = in_held && (!fifo_full || fifo_pop);

  // edge 2: symbol SRAM read
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= issue;
    stage2_user <= head_user;
    stage2_path <= head_data[PATH_LSB +: 3];
    stage2_antenna <= head_data[PILOT_ANT_BIT];
    stage2_last <= head_data[PILOT_LAST_BIT];
    stage2_new_path <= head_data[PILOT_NEW_BIT];
    stage2_symbol <= head_data[31:0];
  end

  // symbol SRAMs, bank b holds paths 2b and 2b+1
  logic [2:0]   symbol_ce;
  logic         symbol_we;
  logic [7:0]   symbol_addr;
  logic [127:0] symbol_wdata;
  logic [127:0] symbol_rdata [3];
  logic [1:0]   stage3_bank;
  logic [127:0] merged_word;

  assign stage3_bank = stage3_path[2:1];

  for (genvar bank = 0; bank < 3; bank++) begin : g_symbol
    assign symbol_ce[bank] = (issue && head_bank == 2'(bank))
                          || (stage3_valid && stage3_bank == 2'(bank))
                          || restart_write;

    afc_sram_256x128 u_symbol_sram (
      .clk   (core_clk),
      .ce    (symbol_ce[bank]),
      .we    (symbol_we),
      .addr  (symbol_addr),
      .wdata (symbol_wdata),
      .rdata (symbol_rdata[bank])
    );
  end

  // issue, merged write and restart never share a cycle
  assign symbol_we = stage3_valid || restart_write;
  assign symbol_addr = stage3_valid ? stage3_user : (restart_write ? restart_user : head_user);
  assign symbol_wdata = stage3_valid ? merged_word : '0;

  // symbol power, first half: each component times its own bytes
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic signed [7:0]  symbol_i_high;
  logic signed [8:0]  symbol_i_low;
  logic signed [7:0]  symbol_q_high;
  logic signed [8:0]  symbol_q_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;

  assign symbol_i = stage2_symbol[31:16];
  assign symbol_q = stage2_symbol[15:0];
  assign symbol_i_high = stage2_symbol[31:24];
  assign symbol_i_low = {1'b0, stage2_symbol[23:16]};
  assign symbol_q_high = stage2_symbol[15:8];
  assign symbol_q_low = {1'b0, stage2_symbol[7:0]};
  assign ii_high = symbol_i * symbol_i_high;
  assign ii_low = symbol_i * symbol_i_low;
  assign qq_high = symbol_q * symbol_q_high;
  assign qq_low = symbol_q * symbol_q_low;

  // edge 3: previous symbols registered
  logic [127:0] symbol_word [3];
  logic signed [23:0] stage3_ii_high;
  logic signed [23:0] stage3_ii_low;
  logic signed [23:0] stage3_qq_high;
  logic signed [23:0] stage3_qq_low;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
    stage3_user <= stage2_user;
    stage3_path <= stage2_path;
    stage3_antenna <= stage2_antenna;
    stage3_last <= stage2_last;
    stage3_new_path <= stage2_new_path;
    stage3_symbol <= stage2_symbol;
    stage3_ii_high <= ii_high;
    stage3_ii_low <= ii_low;
    stage3_qq_high <= qq_high;
    stage3_qq_low <= qq_low;
    symbol_word <= symbol_rdata;
  end

  // merge this symbol into its slot {path[0], antenna}
  logic [127:0] previous_word;
  logic [1:0]   stage3_slot;

  assign previous_word = stage3_bank[1] ? symbol_word[2]
                                       : (stage3_bank[0] ? symbol_word[1] : symbol_word[0]);
  assign stage3_slot = {stage3_path[0], stage3_antenna};

  // Each slot is written under its own compare. A write at a variable offset is read by
  // Yosys as a shift by a negative amount, which Verilator simulates wrongly in the netlist
  // Yosys writes, so the sign-off mutant runs saw slots 1 to 3 lost.
  always_comb begin
    merged_word = previous_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (stage3_slot == 2'(slot))
        merged_word[32 * slot +: 32] = stage3_symbol;
    end
  end

  // Conjugate product, first half. We split the previous symbol into bytes so that the slot
  // select and a 16 x 8 multiply fit in this cycle and the sum of the rows in the next.
  logic [31:0]        previous_symbol;
  logic signed [15:0] current_i;
  logic signed [15:0] current_q;
  logic signed [7:0]  previous_i_high;
  logic signed [8:0]  previous_i_low;
  logic signed [7:0]  previous_q_high;
  logic signed [8:0]  previous_q_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [32:0] ii_high_wide;
  logic signed [32:0] qq_high_wide;
  logic signed [32:0] power_next;

  assign previous_symbol = previous_word[32 * stage3_slot +: 32];
  assign current_i = stage3_symbol[31:16];
  assign current_q = stage3_symbol[15:0];
  assign previous_i_high = previous_symbol[31:24];
  assign previous_i_low = {1'b0, previous_symbol[23:16]};
  assign previous_q_high = previous_symbol[15:8];
  assign previous_q_low = {1'b0, previous_symbol[7:0]};
  assign qi_high = current_q * previous_i_high;
  assign qi_low = current_q * previous_i_low;
  assign iq_high = current_i * previous_q_high;
  assign iq_low = current_i * previous_q_low;
  assign ii_high_wide = 33'(stage3_ii_high);
  assign qq_high_wide = 33'(stage3_qq_high);
  assign power_next = (ii_high_wide <<< 8) + 33'(stage3_ii_low) + (qq_high_wide <<< 8) + 33'(stage3_qq_low);

  // edge 4: symbol write, state SRAM read, partial products
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
    stage4_user <= stage3_user;
    stage4_last <= stage3_last;
    stage4_new_path <= stage3_new_path;
    stage4_qi_high <= qi_high;
    stage4_qi_low <= qi_low;
    stage4_iq_high <= iq_high;
    stage4_iq_low <= iq_low;
    stage4_power <= power_next[31:8];
  end

  // conjugate product, second half: Qc * Ip - Ic * Qp
  logic signed [32:0] qi_high_wide;
  logic signed [32:0] iq_high_wide;
  logic signed [32:0] product_next;

  assign qi_high_wide = 33'(stage4_qi_high);
  assign iq_high_wide = 33'(stage4_iq_high);
  assign product_next = (qi_high_wide <<< 8) + 33'(stage4_qi_low) - (iq_high_wide <<< 8) - 33'(stage4_iq_low);

  // edge 5: products and the state word registered
  logic               state_ce;
  logic               state_we;
  logic [7:0]         state_addr;
  logic [127:0]       state_wdata;
  logic [127:0]       state_rdata;
  logic [127:0]       state_word;
  logic [24:0]        product_scaled;
  logic [23:0]        power_scaled;

  // The difference enable gates the product and power into the sums. The new-path flag is
  // kept beside it, unread, so that the B stepping can skip a new finger's symbol by
  // changing only the enable's input.
  logic diff_enable;
  (* keep *) logic new_path;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage5_valid <= 1'b0;
      diff_enable <= 1'b0;
    end
    else begin
      stage5_valid <= stage4_valid;
      diff_enable <= stage4_valid;
    end
    new_path <= stage4_new_path;
    stage5_user <= stage4_user;
    stage5_last <= stage4_last;
    product_scaled <= product_next[32:8];
    power_scaled <= stage4_power;
    state_word <= state_rdata;
  end

  // accumulate with operand isolation
  logic signed [31:0] state_imag;
  logic [31:0]        state_power;
  logic [31:0]        state_integ;
  logic [27:0]        state_freq;
  logic signed [31:0] imag_term;
  logic [31:0]        power_term;
  logic signed [31:0] imag_sum;
  logic [31:0]        power_sum;
  logic [127:0]       accumulate_word;

  assign state_imag = state_word[127:96];
  assign state_power = state_word[95:64];
  assign state_integ = state_word[63:32];
  assign state_freq = state_word[27:0];

  assign imag_term = diff_enable ? {{7{product_scaled[24]}}, product_scaled} : 32'd0;
  assign power_term = diff_enable ? {8'd0, power_scaled} : 32'd0;
  assign imag_sum = state_imag + imag_term;
  assign power_sum = state_power + power_term;

  // the slot end clears the sums
  assign accumulate_word = stage5_last ? {64'b0, state_integ, 4'b0, state_freq}
                                       : {imag_sum, power_sum, state_integ, 4'b0, state_freq};

  // edge 6: state write, sums registered
  logic signed [31:0] stage6_imag;
  logic [31:0]        stage6_power;
  logic [31:0]        stage6_integ;
  logic [27:0]        stage6_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage6_valid <= 1'b0;
    else
      stage6_valid <= stage5_valid;
    stage6_user <= stage5_user;
    stage6_last <= stage5_last;
    stage6_imag <= imag_sum;
    stage6_power <= power_sum;
    stage6_integ <= state_integ;
    stage6_freq <= state_freq;
  end

  // leading-one detect
  logic [4:0] leading_one;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (stage6_power[bit_index])
        leading_one = 5'(bit_index);
    end
  end

  // edge 7: exponent (slot ends only)
  logic signed [31:0] stage7_imag;
  logic [31:0]        stage7_power;
  logic               stage7_zero;
  logic [4:0]         stage7_exponent;
  logic [31:0]        stage7_integ;
  logic [27:0]        stage7_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage7_valid <= 1'b0;
    else
      stage7_valid <= stage6_valid && stage6_last;
    stage7_user <= stage6_user;
    stage7_imag <= stage6_imag;
    stage7_power <= stage6_power;
    stage7_zero <= stage6_power == '0;
    stage7_exponent <= leading_one;
    stage7_integ <= stage6_integ;
    stage7_freq <= stage6_freq;
  end

  // edge 8: mantissa and its reciprocal
  logic [31:0] normalized;
  logic [15:0] reciprocal;

  assign normalized = stage7_power << (5'd31 - stage7_exponent);

  afc_loop_recip u_recip (
    .mantissa   (normalized[30:24]),
    .reciprocal (reciprocal)
  );

  logic signed [31:0] stage8_imag;
  logic [15:0]        stage8_reciprocal;
  logic               stage8_zero;
  logic [4:0]         stage8_exponent;
  logic [31:0]        stage8_integ;
  logic [27:0]        stage8_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage8_valid <= 1'b0;
    else
      stage8_valid <= stage7_valid;
    stage8_user <= stage7_user;
    stage8_imag <= stage7_imag;
    stage8_reciprocal <= reciprocal;
    stage8_zero <= stage7_zero;
    stage8_exponent <= stage7_exponent;
    stage8_integ <= stage7_integ;
    stage8_freq <= stage7_freq;
  end

  // edge 9: error = sat18((S * R) >>> e), first S times each nibble of R
  logic signed [35:0] scaled_part [4];

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_scaled
    logic signed [4:0] reciprocal_nibble;

    assign reciprocal_nibble = {1'b0, stage8_reciprocal[4 * nibble +: 4]};
    assign scaled_part[nibble] = stage8_imag * reciprocal_nibble;
  end

  logic signed [35:0] stage9_scaled_part [4];
  logic               stage9_zero;
  logic [4:0]         stage9_exponent;
  logic [31:0]        stage9_integ;
  logic [27:0]        stage9_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage9_valid <= 1'b0;
    else
      stage9_valid <= stage8_valid;
    stage9_user <= stage8_user;
    stage9_scaled_part <= scaled_part;
    stage9_zero <= stage8_zero;
    stage9_exponent <= stage8_exponent;
    stage9_integ <= stage8_integ;
    stage9_freq <= stage8_freq;
  end

  // edge 10: sum of the four rows
  logic signed [47:0] scaled_row [4];
  logic signed [47:0] scaled_next;

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_row
    assign scaled_row[nibble] = 48'(stage9_scaled_part[nibble]);
  end

  assign scaled_next = (scaled_row[3] <<< 12) + (scaled_row[2] <<< 8) + (scaled_row[1] <<< 4) + scaled_row[0];

  logic signed [47:0] stage10_scaled;
  logic               stage10_zero;
  logic [4:0]         stage10_exponent;
  logic [31:0]        stage10_integ;
  logic [27:0]        stage10_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      stage10_valid <= 1'b0;
    else
      stage10_valid <= stage9_valid;
    stage10_user <= stage9_user;
    stage10_scaled <= scaled_next;
    stage10_zero <= stage9_zero;
    stage10_exponent <= stage9_exponent;
    stage10_integ <= stage9_integ;
    stage10_freq <= stage9_freq;
  end

  // edge 11: shift and saturate
  logic signed [47:0] shifted;
  logic signed [17:0] error_next;

  assign shifted = stage10_scaled >>> stage10_exponent;

  always_comb begin
    if (stage10_zero)
      error_next = '0;
    else if (shifted > 48'sd131071)
      error_next = 18'sd131071;
    else if (shifted < -48'sd131072)
      error_next = -18'sd131072;
    else
      error_next = 18'(shifted);
  end

  // edge 12: loop filter, output register and integrator write-back
  logic signed [17:0] stage11_error;
  logic signed [31:0] stage11_integ;
  logic [27:0]        stage11_freq;

  // The integrator update enable is a register of its own and the exponent is kept beside
  // it, unread, so that the B stepping can squelch the update by the slot power.
  logic       integ_enable;
  (* keep *) logic [4:0] exponent;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage11_valid <= 1'b0;
      integ_enable <= 1'b0;
    end
    else begin
      stage11_valid <= stage10_valid;
      integ_enable <= stage10_valid;
    end
    exponent <= stage10_exponent;
    stage11_user <= stage10_user;
    stage11_error <= error_next;
    stage11_integ <= stage10_integ;
    stage11_freq <= stage10_freq;
  end

  // second-order loop filter
  logic signed [24:0] error_wide;
  logic signed [24:0] error_ki;
  logic signed [24:0] error_kp;
  logic signed [32:0] integ_sum;
  logic signed [31:0] integ_next;
  logic signed [27:0] integ_scaled;
  logic signed [20:0] error_scaled;
  logic signed [28:0] freq_sum;
  logic signed [27:0] freq_next;

  assign error_wide = 25'(stage11_error);
  assign error_ki = error_wide <<< gain_ki;
  assign integ_sum = 33'(stage11_integ) + 33'(error_ki);

  always_comb begin
    if (!integ_enable)
      integ_next = stage11_integ;
    else if (integ_sum > 33'sd2147483647)
      integ_next = 32'sh7fff_ffff;
    else if (integ_sum < -33'sd2147483648)
      integ_next = 32'sh8000_0000;
    else
      integ_next = 32'(integ_sum);
  end

  assign error_kp = error_wide <<< gain_kp;
  assign integ_scaled = integ_next[31:4];
  assign error_scaled = error_kp[24:4];
  assign freq_sum = 29'(integ_scaled) + 29'(error_scaled);

  always_comb begin
    if (freq_sum > 29'sd134217727)
      freq_next = 28'sh7ff_ffff;
    else if (freq_sum < -29'sd134217728)
      freq_next = 28'sh800_0000;
    else
      freq_next = 28'(freq_sum);
  end

  logic        restart_send;
  logic        writeback_write;
  logic [31:0] writeback_integ;
  logic [27:0] writeback_freq;

  always_ff @(posedge core_clk) begin
    if (!reset_n)
      frq_valid <= 1'b0;
    else
      frq_valid <= stage11_valid || restart_send;
    if (stage11_valid) begin
      frq_user <= stage11_user;
      frq_word <= freq_next;
      frq_old <= stage11_freq;
      frq_restart <= 1'b0;
    end
    else begin
      frq_user <= restart_user;
      frq_word <= restart_word;
      frq_old <= restart_word;
      frq_restart <= 1'b1;
    end
  end

  // one holding register, since a free state cycle comes at least once in three
  always_ff @(posedge core_clk) begin
    if (!reset_n)
      writeback_pending <= 1'b0;
    else if (stage11_valid)
      writeback_pending <= 1'b1;
    else if (writeback_write)
      writeback_pending <= 1'b0;
    if (stage11_valid) begin
      writeback_user <= stage11_user;
      writeback_integ <= integ_next;
      writeback_freq <= freq_next;
    end
  end

  // state SRAM: pilot read (edge 4) and write (edge 6), then write-back, then restart
  assign writeback_write = writeback_pending && !stage3_valid && !stage5_valid;

  assign state_ce = stage3_valid || stage5_valid || writeback_write || restart_write;
  assign state_we = !stage3_valid;

  always_comb begin
    if (stage3_valid)
      state_addr = stage3_user;
    else if (stage5_valid)
      state_addr = stage5_user;
    else if (writeback_pending)
      state_addr = writeback_user;
    else
      state_addr = restart_user;
  end

  always_comb begin
    if (stage5_valid)
      state_wdata = accumulate_word;
    else if (writeback_pending)
      state_wdata = {64'b0, writeback_integ, 4'b0, writeback_freq};
    else
      state_wdata = {64'b0, restart_word, 4'b0, 4'b0, restart_word};
  end

  afc_sram_256x128 u_state_sram (
    .clk   (core_clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // restart of a user
  // The user must have left the pipeline first. The check is registered, which is safe
  // because no pilot of the user issues once the restart is pending. Its own write-back is
  // covered by the wait for an empty holding register.
  logic restart_clear;

  always_ff @(posedge core_clk) begin
    restart_clear <= !((stage2_valid && stage2_user == restart_user)
                    || (stage3_valid && stage3_user == restart_user)
                    || (stage4_valid && stage4_user == restart_user)
                    || (stage5_valid && stage5_user == restart_user)
                    || (stage6_valid && stage6_user == restart_user)
                    || (stage7_valid && stage7_user == restart_user)
                    || (stage8_valid && stage8_user == restart_user)
                    || (stage9_valid && stage9_user == restart_user)
                    || (stage10_valid && stage10_user == restart_user)
                    || (stage11_valid && stage11_user == restart_user));
  end

  assign restart_pending = restart_state != RESTART_IDLE;
  assign restart_write = restart_state == RESTART_DRAIN
                      && restart_clear
                      && !stage3_valid
                      && !stage5_valid
                      && !writeback_pending;
  assign restart_send = restart_state == RESTART_SEND && !stage11_valid;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      restart_state <= RESTART_IDLE;
      sts_restart_done <= 1'b0;
    end
    else begin
      sts_restart_done <= restart_state == RESTART_DONE;
      case (restart_state)
        RESTART_IDLE: begin
          if (cfg_restart_valid)
            restart_state <= RESTART_ARM;
        end
        RESTART_ARM: begin
          restart_state <= RESTART_DRAIN;
        end
        RESTART_DRAIN: begin
          if (restart_write)
            restart_state <= RESTART_SEND;
        end
        RESTART_SEND: begin
          if (restart_send)
            restart_state <= RESTART_DONE;
        end
        default: begin
          restart_state <= RESTART_IDLE;
        end
      endcase
    end
    if (restart_state == RESTART_IDLE && cfg_restart_valid) begin
      restart_user <= cfg_restart_user;
      restart_word <= cfg_restart_word;
    end
  end

  // status counters, saturating
  logic overflow_event;
  logic range_event;

  assign overflow_event = in_held && fifo_full && !fifo_pop;
  assign range_event = in_valid && !in_in_range;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sts_overflow <= '0;
      sts_range <= '0;
      sts_discard <= '0;
    end
    else begin
      if (overflow_event && sts_overflow != '1)
        sts_overflow <= sts_overflow + 1'b1;
      if (range_event && sts_range != '1)
        sts_range <= sts_range + 1'b1;
      if (head_discard && sts_discard != '1)
        sts_discard <= sts_discard + 1'b1;
    end
  end

  // update latency
  // A slot end that issues straight from the input register must leave the output register
  // 11 edges later, 12 after its pilot was on the port. With the top's register and the
  // slice's two edges to its frequency SRAM that makes 15 of the 17 allowed.
  // Gate-level runs start from random states, so the check waits until the reset has
  // reached every register.
  let slot_end_issued = in_accept && in_data[PILOT_LAST_BIT] && fifo_empty && issue;

  update_latency_a : assert property (@(posedge core_clk) disable iff (!reset_n || $realtime < 20ns)
      $past(slot_end_issued, 11)
      |-> frq_valid && !frq_restart && frq_user == $past(in_data[USER_LSB +: 8], 11))
    begin
      if ($past(slot_end_issued, 11))
        $display("Update latency: 12 edges from pilot_data to frq_valid of the loop (user %0d)",
                 frq_user);
    end
    else
      $error("Update of user %0d did not leave the loop 12 edges after its last pilot",
             $past(in_data[USER_LSB +: 8], 11));

endmodule
