// Phase pipeline shared by the lane fetches and the base rolls: B + n * w, then sine and cosine
// At most one fetch or roll read reaches the frequency and base memories in a cycle, so one
// pipeline serves all four lanes and the roll unit. A lane fetch gives the phases of chips n and
// n + 1 and their sine and cosine; a roll gives the new base B + n_end * old.
module afc_slice_phase (
  input  logic         clk,
  input  logic         reset,

  // request, at the memory read edge
  input  logic         start,
  input  logic         start_roll,
  input  logic         start_restart,
  input  logic         start_self_roll,
  input  logic [1:0]   start_lane,
  input  logic [5:0]   start_user,
  input  logic [11:0]  start_pairs,
  input  logic [27:0]  start_old,

  input  logic [27:0]  freq_rdata,
  input  logic [27:0]  base_rdata,

  // self roll of a lane fetch that reached 4096 chips
  output logic         self_valid,
  output logic [5:0]   self_user,
  output logic [27:0]  self_old,

  // rolled base
  output logic         roll_valid,
  output logic [5:0]   roll_user,
  output logic [27:0]  roll_base,

  // phases of a lane fetch, {sin 1, cos 1, sin 0, cos 0}
  output logic [3:0]   fetch_done,
  output logic [31:0]  fetch_trig
);

  // request register, beside the memory read
  logic        request_valid;
  logic        request_roll;
  logic        request_restart;
  logic        request_self_roll;
  logic [1:0]  request_lane;
  logic [5:0]  request_user;
  logic [11:0] request_pairs;
  logic [27:0] request_old;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= start;
  end

  always_ff @(posedge clk) begin
    request_roll <= start_roll;
    request_restart <= start_restart;
    request_self_roll <= start_self_roll;
    request_lane <= start_lane;
    request_user <= start_user;
    request_pairs <= start_pairs;
    request_old <= start_old;
  end

  // memory output register
  logic        read_valid;
  logic        read_roll;
  logic        read_restart;
  logic        read_self_roll;
  logic [1:0]  read_lane;
  logic [5:0]  read_user;
  logic [11:0] read_pairs;
  logic [27:0] read_old;
  logic [27:0] read_freq;
  logic [27:0] read_base;

  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    read_roll <= request_roll;
    read_restart <= request_restart;
    read_self_roll <= request_self_roll;
    read_lane <= request_lane;
    read_user <= request_user;
    read_pairs <= request_pairs;
    read_old <= request_old;
    if (request_valid) begin
      read_freq <= freq_rdata;
      read_base <= base_rdata;
    end
  end

  assign self_valid = read_valid && read_self_roll && !read_roll;
  assign self_user = read_user;
  assign self_old = read_freq;

  // n * w as pairs * 2w, one partial product for every 4 bits of the pair count, modulo 2^28
  logic        product_valid;
  logic        product_roll;
  logic [1:0]  product_lane;
  logic [5:0]  product_user;
  logic [27:0] product_word;
  logic [27:0] product_base;
  logic [26:0] product_low;
  logic [22:0] product_middle;
  logic [18:0] product_high;
  logic [27:0] word;

  assign word = read_roll ? read_old : read_freq;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    product_roll <= read_roll;
    product_lane <= read_lane;
    product_user <= read_user;
    product_word <= word;
    product_base <= read_restart ? 28'd0 : read_base;
    product_low <= 27'(read_pairs[3:0] * word[26:0]);
    product_middle <= 23'(read_pairs[7:4] * word[22:0]);
    product_high <= 19'(read_pairs[11:8] * word[18:0]);
  end

  // phases of chips n and n + 1
  logic        phase_valid;
  logic        phase_roll;
  logic [1:0]  phase_lane;
  logic [5:0]  phase_user;
  logic [27:0] phase0;
  logic [9:0]  phase1_index;
  logic [27:0] sum0;
  logic [27:0] sum1;

  assign sum0 = product_base + {product_low, 1'b0} + {product_middle, 5'd0} + {product_high, 9'd0};
  assign sum1 = product_base + product_word + {product_low, 1'b0} + {product_middle, 5'd0} + {product_high, 9'd0};

  always_ff @(posedge clk) begin
    if (reset)
      phase_valid <= 1'b0;
    else
      phase_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    phase_roll <= product_roll;
    phase_lane <= product_lane;
    phase_user <= product_user;
    phase0 <= sum0;
    phase1_index <= sum1[27:18];
  end

  assign roll_valid = phase_valid && phase_roll;
  assign roll_user = phase_user;
  assign roll_base = phase0;

  // sine and cosine, registered in the lane
  logic signed [7:0] cosine0;
  logic signed [7:0] sine0;
  logic signed [7:0] cosine1;
  logic signed [7:0] sine1;

  afc_slice_sincos u_sincos0 (
    .phase  (phase0[27:18]),
    .cosine (cosine0),
    .sine   (sine0)
  );

  afc_slice_sincos u_sincos1 (
    .phase  (phase1_index),
    .cosine (cosine1),
    .sine   (sine1)
  );

  assign fetch_trig = {sine1, cosine1, sine0, cosine0};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fetch_done[l] = phase_valid && !phase_roll && phase_lane == 2'(l);
    end
  end

endmodule
