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

  // self roll of a lane fetch that reached 4096 chips, the cycle after its grant
  output logic         self_valid,
  output logic [5:0]   self_user,
  output logic [27:0]  self_old,

  // rolled base, five cycles after the roll's start
  output logic [27:0]  roll_base,

  // phases of a lane fetch, {sin 1, cos 1, sin 0, cos 0}, each {negative, magnitude}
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

  // The self roll is queued from here, with the word at the memory's output, so that it is
  // ahead of an update that reaches the roll unit in the cycle after the grant.
  assign self_valid = request_valid && request_self_roll && !request_roll;
  assign self_user = request_user;
  assign self_old = freq_rdata;

  // memory output register
  logic        read_valid;
  logic        read_roll;
  logic        read_restart;
  logic [1:0]  read_lane;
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
    read_lane <= request_lane;
    read_pairs <= request_pairs;
    read_old <= request_old;
    if (request_valid) begin
      read_freq <= freq_rdata;
      read_base <= base_rdata;
    end
  end


  // word select
  // The roll's old word is chosen here, a stage ahead of the multiply, so that the select and
  // its fanout stay out of the partial products.
  logic        select_valid;
  logic        select_roll;
  logic [1:0]  select_lane;
  logic [11:0] select_pairs;
  logic [27:0] select_word;
  logic [27:0] select_base;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    select_roll <= read_roll;
    select_lane <= read_lane;
    select_pairs <= read_pairs;
    select_word <= read_roll ? read_old : read_freq;
    select_base <= read_restart ? 28'd0 : read_base;
  end

  // B + pairs * 2w modulo 2^28, reduced to a sum and a carry word
  // The base and the twelve partial products go through a tree of carry-save adders, each
  // taking the three oldest terms and adding its sum and carry at the end of the list.
  localparam int ROWS = 13;
  localparam int TERMS = 3 * ROWS - 4;

  logic [27:0] terms [TERMS];

  always_comb begin
    terms[0] = select_base;
    for (int i = 0; i < 12; i++) begin
      terms[i + 1] = select_pairs[i] ? select_word << (i + 1) : 28'd0;
    end
    for (int k = 0; k < ROWS - 2; k++) begin
      terms[ROWS + 2 * k] = terms[3 * k] ^ terms[3 * k + 1] ^ terms[3 * k + 2];
      terms[ROWS + 2 * k + 1] = ((terms[3 * k] & terms[3 * k + 1]) | (terms[3 * k] & terms[3 * k + 2]) | (terms[3 * k + 1] & terms[3 * k + 2])) << 1;
    end
  end

  logic        product_valid;
  logic        product_roll;
  logic [1:0]  product_lane;
  logic [27:0] product_word;
  logic [27:0] product_sum;
  logic [27:0] product_carry;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    product_roll <= select_roll;
    product_lane <= select_lane;
    product_word <= select_word;
    product_sum <= terms[TERMS - 2];
    product_carry <= terms[TERMS - 1];
  end

  // phases of chips n and n + 1
  logic        phase_valid;
  logic        phase_roll;
  logic [1:0]  phase_lane;
  logic [27:0] phase0;
  logic [7:0]  phase0_mirror;
  logic [9:0]  phase1_index;
  logic [7:0]  phase1_mirror;
  logic [27:0] next_sum;
  logic [27:0] next_carry;
  logic [27:0] sum0;
  logic [27:0] sum1;

  assign next_sum = product_sum ^ product_carry ^ product_word;
  assign next_carry = ((product_sum & product_carry) | (product_sum & product_word) | (product_carry & product_word)) << 1;
  assign sum0 = product_sum + product_carry;
  assign sum1 = next_sum + next_carry;

  always_ff @(posedge clk) begin
    if (reset)
      phase_valid <= 1'b0;
    else
      phase_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    phase_roll <= product_roll;
    phase_lane <= product_lane;
    phase0 <= sum0;
    phase0_mirror <= ~sum0[25:18];
    phase1_index <= sum1[27:18];
    phase1_mirror <= ~sum1[25:18];
  end

  assign roll_base = phase0;

  // sine and cosine register
  // The lanes load their own copy from here, so the table outputs drive one register only.
  logic [7:0] cosine0;
  logic [7:0] sine0;
  logic [7:0] cosine1;
  logic [7:0] sine1;

  afc_slice_sincos u_sincos0 (
    .phase  (phase0[27:18]),
    .mirror (phase0_mirror),
    .cosine (cosine0),
    .sine   (sine0)
  );

  afc_slice_sincos u_sincos1 (
    .phase  (phase1_index),
    .mirror (phase1_mirror),
    .cosine (cosine1),
    .sine   (sine1)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_done <= '0;
    end
    else begin
      for (int l = 0; l < 4; l++) begin
        fetch_done[l] <= phase_valid && !phase_roll && phase_lane == 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_trig <= {sine1, cosine1, sine0, cosine0};
  end

endmodule
