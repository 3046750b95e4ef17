// One user's configuration registers, each loaded through its own clock gate
module afc_lane_context (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [6:0]  write_enable,
  input  logic [15:0] write_data,
  output logic        active,
  output logic [5:0]  mask,
  output logic [59:0] delay
);

  // The gates also open during reset, when the slice holds write_data at zero, so that
  // every register here clears without a reset term of its own.
  logic [6:0] gate_enable;
  logic [6:0] gated_clk;

  assign gate_enable = write_enable | {7{reset}};

  for (genvar r = 0; r < 7; r++) begin : g_gate
    afc_clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable[r]),
      .scan_en (scan_en),
      .gclk    (gated_clk[r])
    );
  end

  // CTX
  always_ff @(posedge gated_clk[0]) begin
    active <= write_data[0];
    mask <= write_data[6:1];
  end

  // DELAY of path 0 .. 5
  for (genvar p = 0; p < 6; p++) begin : g_delay
    logic [9:0] path_delay;

    always_ff @(posedge gated_clk[p + 1]) begin
      path_delay <= write_data[9:0];
    end

    assign delay[10 * p +: 10] = path_delay;
  end

endmodule
