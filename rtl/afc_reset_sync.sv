// Reset synchronizer and distribution register for one clock domain
module afc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic port_rst_n,
  output logic rst_n
);

  logic synced_rst_n;
  (* keep *) logic bypass_rst_n;
  logic selected_rst_n;

  afc_sync u_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (synced_rst_n)
  );

  // Test bypass
  // In test the port reset bypasses the synchronizer, whose flops are off the chains.
  // The port is masked with test_mode on a kept net ahead of the mux, so the net is a
  // constant in functional mode and the port reaches only the synchronizer, whatever
  // form synthesis gives the mux.
  assign bypass_rst_n = port_rst_n & test_mode;
  assign selected_rst_n = test_mode ? bypass_rst_n : synced_rst_n;

  always_ff @(posedge clk) begin
    rst_n <= selected_rst_n;
  end

endmodule
