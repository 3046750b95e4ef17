// Reference arithmetic for the afc_top testbench
package afc_tb_pkg;

  localparam real PI = 3.141592653589793;

  // sin/cos tables
  function automatic int cos_value(int k);
    real angle;
    angle = 2.0 * PI * real'(k) / 1024.0;
    return int'($floor(89.0 * $cos(angle) + 0.5));
  endfunction

  function automatic int sin_value(int k);
    real angle;
    angle = 2.0 * PI * real'(k) / 1024.0;
    return int'($floor(89.0 * $sin(angle) + 0.5));
  endfunction

  // derotated sample as {I, Q}, 11 bits each
  function automatic logic [21:0] derotate(logic [7:0] sample, int c, int s);
    int xi;
    int xq;
    int yi;
    int yq;
    xi = int'($signed(sample[3:0]));
    xq = int'($signed(sample[7:4]));
    yi = xi * c + xq * s;
    yq = xq * c - xi * s;
    return {yi[10:0], yq[10:0]};
  endfunction

  function automatic int recip_value(int m);
    return (8388608 + 128 + m) / (256 + 2 * m);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // pilot accumulate as {S, P}, sums wrap at 32 bits
  function automatic logic [63:0] accumulate(int ic, int qc, int ip, int qp, logic [31:0] s_sum, logic [31:0] p_sum);
    longint prod;
    longint pwr;
    prod = longint'(qc) * longint'(ip) - longint'(ic) * longint'(qp);
    pwr = longint'(ic) * longint'(ic) + longint'(qc) * longint'(qc);
    return {s_sum + 32'(prod >>> 8), p_sum + 32'(pwr >> 8)};
  endfunction

  function automatic int normalized_error(logic [31:0] s_sum, logic [31:0] p_sum);
    int e;
    int m;
    logic [31:0] norm;
    longint prod;
    if (p_sum == 32'd0)
      return 0;
    e = 31;
    while (!p_sum[e])
      e--;
    norm = p_sum << (31 - e);
    m = int'(norm[30:24]);
    prod = longint'($signed(s_sum)) * longint'(recip_value(m));
    prod = prod >>> e;
    return int'(saturate(prod, 18));
  endfunction

  // loop filter at a slot end
  function automatic void loop_filter(input int err, input logic [31:0] integ, input int kp, input int ki,
                                      output logic [31:0] integ_next, output logic [27:0] word_next);
    longint sum;
    longint word;
    sum = longint'($signed(integ)) + (longint'(err) <<< ki);
    sum = saturate(sum, 32);
    integ_next = sum[31:0];
    word = (sum >>> 4) + ((longint'(err) <<< kp) >>> 4);
    word = saturate(word, 28);
    word_next = word[27:0];
  endfunction

endpackage
