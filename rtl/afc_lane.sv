// Derotation lane: user contexts, scheduler, chip buffer and complex multiply
// Every sample word starts a pass over the lane's active users, two chips for each path and
// antenna, one derotation a cycle. While one user is derotated the next one in pass order is
// already fetched through the slice's phase pipeline, so that users follow each other without
// a gap. A lane holds the pass in progress and at most one waiting word.
module afc_lane #(
  parameter int LANE_USERS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // chip buffer write
  input  logic         buf_write,
  input  logic [7:0]   buf_word,
  input  logic [63:0]  buf_data,

  // configuration
  input  logic         cfg_write,
  input  logic [3:0]   cfg_ctx,
  input  logic [2:0]   cfg_reg,
  input  logic [15:0]  cfg_data,
  output logic [9:0]   cfg_rdata,

  // fetch through the slice
  output logic         fetch_req,
  output logic [3:0]   fetch_ctx,
  output logic [11:0]  fetch_pairs,
  output logic         fetch_self_roll,
  input  logic         fetch_grant,
  input  logic         fetch_done,
  input  logic [31:0]  fetch_trig,

  // frequency update and roll
  input  logic         update_valid,
  input  logic [3:0]   update_ctx,
  output logic [11:0]  update_pairs,
  input  logic         roll_clear,
  input  logic [3:0]   roll_clear_ctx,

  output logic         overrun,
  output logic         chip_valid,
  output logic [29:0]  chip_data
);

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_REQUEST,
    NEXT_BUSY,
    NEXT_READY
  } next_state_t;

  function automatic logic [2:0] first_path(input logic [5:0] paths);
    first_path = 3'd0;
    for (int p = 5; p >= 0; p--) begin
      if (paths[p])
        first_path = 3'(p);
    end
  endfunction

  function automatic logic [9:0] path_delay_of(input logic [59:0] delays, input logic [2:0] path);
    case (path)
      3'd0: path_delay_of = delays[9:0];
      3'd1: path_delay_of = delays[19:10];
      3'd2: path_delay_of = delays[29:20];
      3'd3: path_delay_of = delays[39:30];
      3'd4: path_delay_of = delays[49:40];
      default: path_delay_of = delays[59:50];
    endcase
  endfunction

  // user contexts
  logic [LANE_USERS-1:0] active;
  logic [5:0]            mask [LANE_USERS];
  logic [59:0]           delay [LANE_USERS];
  logic [LANE_USERS-1:0] eligible;

  for (genvar c = 0; c < LANE_USERS; c++) begin : g_context
    logic [6:0] write_enable;

    always_comb begin
      for (int r = 0; r < 7; r++) begin
        write_enable[r] = cfg_write && cfg_ctx == 4'(c) && cfg_reg == 3'(r);
      end
    end

    afc_lane_context u_context (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_data   (cfg_data),
      .active       (active[c]),
      .mask         (mask[c]),
      .delay        (delay[c])
    );

    assign eligible[c] = active[c] & (|mask[c]);
  end

  // Context selects
  // The context index has four bits, so with fewer than 16 users some index values have no
  // context behind them. Bit vectors are read zero-extended and the other selects OR only the
  // contexts that exist, so a missing context reads 0.
  localparam int CONTEXTS = 16;

  logic [CONTEXTS-1:0] eligible_all;
  logic [6:0]          cfg_context;
  logic [59:0]         cfg_delay;

  assign eligible_all = CONTEXTS'(eligible);

  always_comb begin
    cfg_context = '0;
    cfg_delay = '0;
    for (int c = 0; c < LANE_USERS; c++) begin
      cfg_context = cfg_context | ({7{cfg_ctx == 4'(c)}} & {mask[c], active[c]});
      cfg_delay = cfg_delay | ({60{cfg_ctx == 4'(c)}} & delay[c]);
    end
  end

  // configuration read
  always_ff @(posedge clk) begin
    if (cfg_reg == 3'd0)
      cfg_rdata <= {3'd0, cfg_context};
    else if (cfg_reg == 3'd7)
      cfg_rdata <= '0;
    else
      cfg_rdata <= path_delay_of(cfg_delay, cfg_reg - 3'd1);
  end

  // chip counts, kept in pairs of chips, and roll flags
  logic [11:0]           pair_count [LANE_USERS];
  logic [LANE_USERS-1:0] roll_pending;
  logic [CONTEXTS-1:0]   roll_pending_all;
  logic [3:0]            next_ctx;
  logic [5:0]            next_mask;

  assign roll_pending_all = CONTEXTS'(roll_pending);

  always_comb begin
    fetch_pairs = '0;
    update_pairs = '0;
    next_mask = '0;
    for (int c = 0; c < LANE_USERS; c++) begin
      fetch_pairs = fetch_pairs | ({12{next_ctx == 4'(c)}} & pair_count[c]);
      update_pairs = update_pairs | ({12{update_ctx == 4'(c)}} & pair_count[c]);
      next_mask = next_mask | ({6{next_ctx == 4'(c)}} & mask[c]);
    end
  end

  assign fetch_ctx = next_ctx;
  assign fetch_self_roll = fetch_pairs == 12'd2047;

  always_ff @(posedge clk) begin
    for (int c = 0; c < LANE_USERS; c++) begin
      if (reset) begin
        pair_count[c] <= '0;
        roll_pending[c] <= 1'b0;
      end
      else if (update_valid && update_ctx == 4'(c)) begin
        pair_count[c] <= '0;
        roll_pending[c] <= 1'b1;
      end
      else if (fetch_grant && next_ctx == 4'(c)) begin
        pair_count[c] <= fetch_self_roll ? 12'd0 : pair_count[c] + 12'd1;
        roll_pending[c] <= fetch_self_roll;
      end
      else if (roll_clear && roll_clear_ctx == 4'(c)) begin
        roll_pending[c] <= 1'b0;
      end
    end
  end

  // next user in pass order
  logic [3:0]  search_from;
  logic [3:0]  search_ctx;
  logic        search_upper;
  logic [3:0]  upper_ctx;
  logic [3:0]  lower_ctx;
  logic        any_eligible;
  next_state_t next_state;
  logic [31:0] next_trig;
  logic        next_ready;

  always_comb begin
    search_upper = 1'b0;
    upper_ctx = '0;
    lower_ctx = '0;
    for (int c = LANE_USERS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        lower_ctx = 4'(c);
        if (4'(c) > search_from) begin
          upper_ctx = 4'(c);
          search_upper = 1'b1;
        end
      end
    end
  end

  assign search_ctx = search_upper ? upper_ctx : lower_ctx;
  assign any_eligible = |eligible;
  assign next_ready = next_state == NEXT_READY && eligible_all[next_ctx];
  assign fetch_req = next_state == NEXT_REQUEST && eligible_all[next_ctx] && !roll_pending_all[next_ctx];

  // pass and current user
  logic        go;
  logic        pass_valid;
  logic [7:0]  pass_word;
  logic        pass_started;
  logic [3:0]  last_ctx;
  logic        wait_valid;
  logic [7:0]  wait_word;
  logic        cur_valid;
  logic [3:0]  cur_ctx;
  logic [5:0]  cur_mask;
  logic [2:0]  cur_path;
  logic        cur_ant;
  logic        cur_chip;
  logic [31:0] cur_trig;
  logic [5:0]  paths_after;
  logic        step_last;
  logic        cur_free;
  logic        next_wraps;
  logic        pass_over;
  logic        promote;

  // The buffer write takes the cycle after the slice input register, so the scheduler holds then.
  assign go = !buf_write;

  assign paths_after = cur_mask & (6'b111110 << cur_path);
  assign step_last = cur_chip && cur_ant && paths_after == 6'd0;
  assign cur_free = !cur_valid || step_last;
  assign next_wraps = pass_started && next_ctx <= last_ctx;
  assign pass_over = go && pass_valid && cur_free && (next_state == NEXT_EMPTY ? !any_eligible : next_wraps);
  assign promote = go && cur_free && next_ready && ((pass_valid && !next_wraps) || (pass_over && wait_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      next_state <= NEXT_EMPTY;
      next_ctx <= '0;
      search_from <= 4'(LANE_USERS - 1);
    end
    else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (any_eligible) begin
            next_state <= NEXT_REQUEST;
            next_ctx <= search_ctx;
          end
        end
        NEXT_REQUEST: begin
          if (fetch_grant) begin
            next_state <= NEXT_BUSY;
          end
          else if (!eligible_all[next_ctx]) begin
            next_state <= NEXT_EMPTY;
            search_from <= next_ctx;
          end
        end
        NEXT_BUSY: begin
          if (fetch_done)
            next_state <= NEXT_READY;
        end
        default: begin
          if (promote || !eligible_all[next_ctx]) begin
            next_state <= NEXT_EMPTY;
            search_from <= next_ctx;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_done)
      next_trig <= fetch_trig;
  end

  // pass queue
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_word <= '0;
      pass_started <= 1'b0;
      last_ctx <= '0;
      wait_valid <= 1'b0;
      wait_word <= '0;
      overrun <= 1'b0;
    end
    else begin
      overrun <= buf_write && pass_valid && wait_valid;
      if (buf_write) begin
        if (!pass_valid) begin
          pass_valid <= 1'b1;
          pass_word <= buf_word;
          pass_started <= 1'b0;
        end
        else begin
          wait_valid <= 1'b1;
          wait_word <= buf_word;
        end
      end
      else if (pass_over) begin
        if (wait_valid) begin
          pass_word <= wait_word;
          wait_valid <= 1'b0;
          pass_started <= 1'b0;
        end
        else begin
          pass_valid <= 1'b0;
        end
      end
      if (promote) begin
        pass_started <= 1'b1;
        last_ctx <= next_ctx;
      end
    end
  end

  // step through paths, antennas and chips
  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid <= 1'b0;
    end
    else if (go) begin
      if (promote)
        cur_valid <= 1'b1;
      else if (step_last)
        cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      if (promote) begin
        cur_ctx <= next_ctx;
        cur_mask <= next_mask;
        cur_path <= first_path(next_mask);
        cur_ant <= 1'b0;
        cur_chip <= 1'b0;
        cur_trig <= next_trig;
      end
      else if (cur_valid) begin
        cur_chip <= !cur_chip;
        if (cur_chip)
          cur_ant <= !cur_ant;
        if (cur_chip && cur_ant)
          cur_path <= first_path(paths_after);
      end
    end
  end

  // delay lookup, then sample index s = 4W + 2j - D[p]
  logic [59:0] cur_delay;

  always_comb begin
    cur_delay = '0;
    for (int c = 0; c < LANE_USERS; c++) begin
      cur_delay = cur_delay | ({60{cur_ctx == 4'(c)}} & delay[c]);
    end
  end

  logic        lookup_valid;
  logic [3:0]  lookup_ctx;
  logic [2:0]  lookup_path;
  logic        lookup_ant;
  logic [8:0]  lookup_index;
  logic [9:0]  lookup_delay;
  logic [15:0] lookup_trig;
  logic        issue_valid;
  logic [3:0]  issue_ctx;
  logic [2:0]  issue_path;
  logic        issue_ant;
  logic [9:0]  issue_sample;
  logic [15:0] issue_trig;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      issue_valid <= 1'b0;
    end
    else if (go) begin
      lookup_valid <= cur_valid;
      issue_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      lookup_ctx <= cur_ctx;
      lookup_path <= cur_path;
      lookup_ant <= cur_ant;
      lookup_index <= {pass_word, cur_chip};
      lookup_delay <= path_delay_of(cur_delay, cur_path);
      lookup_trig <= cur_chip ? cur_trig[31:16] : cur_trig[15:0];
      issue_ctx <= lookup_ctx;
      issue_path <= lookup_path;
      issue_ant <= lookup_ant;
      issue_sample <= {lookup_index, 1'b0} - lookup_delay;
      issue_trig <= lookup_trig;
    end
  end

  // chip buffer
  logic [63:0] buffer_rdata;

  afc_sram_256x64 u_buffer (
    .clk   (clk),
    .ce    (buf_write || issue_valid),
    .we    (buf_write),
    .addr  (buf_write ? buf_word : issue_sample[9:2]),
    .wdata (buf_data),
    .rdata (buffer_rdata)
  );

  // read, then buffer output register
  logic        read_valid;
  logic [7:0]  read_tag;
  logic [2:0]  read_byte;
  logic [15:0] read_trig;
  logic        word_valid;
  logic [7:0]  word_tag;
  logic [2:0]  word_byte;
  logic [15:0] word_trig;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end
    else begin
      read_valid <= issue_valid && go;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= {issue_ctx, issue_path, issue_ant};
    read_byte <= {issue_sample[1:0], issue_ant};
    read_trig <= issue_trig;
    word_tag <= read_tag;
    word_byte <= read_byte;
    word_trig <= read_trig;
    if (read_valid)
      word_data <= buffer_rdata;
  end

  // sample select and radix-4 recoding
  // Each 4-bit sample is stored as two signed digits (-2 .. 2) of {one, two, negative}, so that
  // a product below is two rows and one add, with the recoding done beside the byte select.
  // Sine and cosine come as sign and magnitude, and the sign flips both digits.
  function automatic logic [5:0] digits_of(input logic [3:0] sample);
    logic [4:0] bits;
    logic [2:0] group;

    bits = {sample, 1'b0};
    for (int k = 0; k < 2; k++) begin
      group = bits[2 * k +: 3];
      digits_of[3 * k] = group[1] ^ group[0];
      digits_of[3 * k + 1] = group == 3'b011 || group == 3'b100;
      digits_of[3 * k + 2] = group[2];
    end
  endfunction

  function automatic logic [10:0] product_of(input logic [5:0] digits, input logic [7:0] factor);
    logic [10:0] single;
    logic        negative0;
    logic        negative1;
    logic [10:0] row0;
    logic [10:0] row1;

    single = {4'd0, factor[6:0]};
    negative0 = digits[2] ^ factor[7];
    negative1 = digits[5] ^ factor[7];
    row0 = (({11{digits[0]}} & single) | ({11{digits[1]}} & (single << 1))) ^ {11{negative0}};
    row1 = (({11{digits[3]}} & single) | ({11{digits[4]}} & (single << 1))) ^ {11{negative1}};
    product_of = (row1 << 2) + row0 + {8'd0, negative1, 1'b0, negative0};
  endfunction

  logic        sample_valid;
  logic [7:0]  sample_tag;
  logic [7:0]  sample_byte;
  logic [5:0]  sample_i_digits;
  logic [5:0]  sample_q_digits;
  logic [15:0] sample_trig;

  assign sample_byte = word_data[8 * word_byte +: 8];

  always_ff @(posedge clk) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    sample_tag <= word_tag;
    sample_i_digits <= digits_of(sample_byte[3:0]);
    sample_q_digits <= digits_of(sample_byte[7:4]);
    sample_trig <= word_trig;
  end

  // products
  logic [7:0]         cosine;
  logic [7:0]         sine;
  logic               product_valid;
  logic [7:0]         product_tag;
  logic signed [10:0] product_i_cos;
  logic signed [10:0] product_q_sin;
  logic signed [10:0] product_q_cos;
  logic signed [10:0] product_i_sin;

  assign cosine = sample_trig[7:0];
  assign sine = sample_trig[15:8];

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    product_tag <= sample_tag;
    product_i_cos <= product_of(sample_i_digits, cosine);
    product_q_sin <= product_of(sample_q_digits, sine);
    product_q_cos <= product_of(sample_q_digits, cosine);
    product_i_sin <= product_of(sample_i_digits, sine);
  end

  // yI = xI c + xQ s, yQ = xQ c - xI s, lane output register
  always_ff @(posedge clk) begin
    if (reset)
      chip_valid <= 1'b0;
    else
      chip_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    chip_data <= {product_tag, product_i_cos + product_q_sin, product_q_cos - product_i_sin};
  end

endmodule
