// Lishui-AFC top level.
// The top registers every stream at the pins and at each partition boundary: samples are
// broadcast to the four slices in two stages, chips are tagged with their lane and slice
// and registered at the pins, and frequency updates pass from the loop to the owning slice
// through one register. It also holds the ring node, the configuration block and the
// reset synchronizers.
module afc_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         smp_valid,
  input  logic [63:0]  smp_data,
  input  logic         pilot_valid,
  input  logic [45:0]  pilot_data,
  output logic [15:0]  chip_valid,
  output logic [543:0] chip_data,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int SLICES = 4;
  localparam int LANE_CHIP_W = afc_pkg::LANE_CHIP_W;
  localparam int CHIP_W = afc_pkg::CHIP_W;
  localparam int WORD_W = afc_pkg::WORD_W;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  afc_reset_sync u_core_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .port_rst_n (core_rst_n),
    .rst_n      (core_reset_n)
  );

  afc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .test_mode  (test_mode),
    .port_rst_n (ring_rst_n),
    .rst_n      (ring_reset_n)
  );

  // Sample input and broadcast
  logic                           smp_pin_valid;
  logic [63:0]                    smp_pin_data;
  logic                           smp_bcast_valid;
  logic [63:0]                    smp_bcast_data;
  logic [SLICES-1:0]              slice_smp_valid;
  logic [SLICES-1:0][63:0]        slice_smp_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      smp_pin_valid <= 1'b0;
      smp_bcast_valid <= 1'b0;
      slice_smp_valid <= '0;
    end else begin
      smp_pin_valid <= smp_valid;
      smp_bcast_valid <= smp_pin_valid;
      slice_smp_valid <= {SLICES{smp_bcast_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    smp_pin_data <= smp_data;
    smp_bcast_data <= smp_pin_data;
    slice_smp_data <= {SLICES{smp_bcast_data}};
  end

  // Frequency update from the loop to the owning slice
  logic                 loop_frq_valid;
  logic [7:0]           loop_frq_user;
  logic [WORD_W-1:0]    loop_frq_word;
  logic [WORD_W-1:0]    loop_frq_old;
  logic                 loop_frq_restart;
  logic [SLICES-1:0]    frq_valid;
  logic [5:0]           frq_user;
  logic [WORD_W-1:0]    frq_word;
  logic [WORD_W-1:0]    frq_old;
  logic                 frq_restart;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frq_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        frq_valid[s] <= loop_frq_valid & (loop_frq_user[1:0] == 2'(s));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    frq_user <= loop_frq_user[7:2];
    frq_word <= loop_frq_word;
    frq_old <= loop_frq_old;
    frq_restart <= loop_frq_restart;
  end

  // Ring node and configuration
  logic        ring_req;
  logic        ring_req_read;
  logic [13:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        core_ack;
  logic [31:0] core_ack_rdata;

  logic [SLICES-1:0]        cfg_valid;
  logic                     cfg_write;
  logic [8:0]               cfg_addr;
  logic [15:0]              cfg_wdata;
  logic [SLICES-1:0]        sts_rvalid;
  logic [SLICES-1:0][15:0]  sts_rdata;
  logic [SLICES-1:0][15:0]  sts_overrun;

  logic        cfg_restart_valid;
  logic [7:0]  cfg_restart_user;
  logic [27:0] cfg_restart_word;
  logic [2:0]  cfg_kp;
  logic [2:0]  cfg_ki;
  logic [4:0]  cfg_squelch;
  logic        sts_restart_done;
  logic [15:0] sts_overflow;
  logic [15:0] sts_range;
  logic [15:0] sts_discard;

  afc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_rst_n     (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (ring_req),
    .req_read       (ring_req_read),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ack_rdata      (core_ack_rdata)
  );

  afc_config u_config (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_req          (ring_req),
    .ring_read         (ring_req_read),
    .ring_addr         (ring_req_addr),
    .ring_wdata        (ring_req_wdata),
    .ack               (core_ack),
    .ack_rdata         (core_ack_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .sts_rvalid        (sts_rvalid),
    .sts_rdata         (sts_rdata),
    .sts_overrun       (sts_overrun),
    .cfg_restart_valid (cfg_restart_valid),
    .cfg_restart_user  (cfg_restart_user),
    .cfg_restart_word  (cfg_restart_word),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_squelch       (cfg_squelch),
    .sts_restart_done  (sts_restart_done),
    .sts_overflow      (sts_overflow),
    .sts_range         (sts_range),
    .sts_discard       (sts_discard)
  );

  // Slices and chip outputs
  logic [SLICES-1:0][3:0]                 slice_chip_valid;
  logic [SLICES-1:0][4*LANE_CHIP_W-1:0]   slice_chip_data;
  logic [15:0]                            chip_out_valid;
  logic [15:0][LANE_CHIP_W-1:0]           chip_out_data;

  afc_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (slice_smp_valid[0]),
    .smp_data    (slice_smp_data[0]),
    .frq_valid   (frq_valid[0]),
    .frq_user    (frq_user),
    .frq_word    (frq_word),
    .frq_old     (frq_old),
    .frq_restart (frq_restart),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .sts_rvalid  (sts_rvalid[0]),
    .sts_rdata   (sts_rdata[0]),
    .sts_overrun (sts_overrun[0]),
    .chip_valid  (slice_chip_valid[0]),
    .chip_data   (slice_chip_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  afc_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (slice_smp_valid[1]),
    .smp_data    (slice_smp_data[1]),
    .frq_valid   (frq_valid[1]),
    .frq_user    (frq_user),
    .frq_word    (frq_word),
    .frq_old     (frq_old),
    .frq_restart (frq_restart),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .sts_rvalid  (sts_rvalid[1]),
    .sts_rdata   (sts_rdata[1]),
    .sts_overrun (sts_overrun[1]),
    .chip_valid  (slice_chip_valid[1]),
    .chip_data   (slice_chip_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  afc_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (slice_smp_valid[2]),
    .smp_data    (slice_smp_data[2]),
    .frq_valid   (frq_valid[2]),
    .frq_user    (frq_user),
    .frq_word    (frq_word),
    .frq_old     (frq_old),
    .frq_restart (frq_restart),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .sts_rvalid  (sts_rvalid[2]),
    .sts_rdata   (sts_rdata[2]),
    .sts_overrun (sts_overrun[2]),
    .chip_valid  (slice_chip_valid[2]),
    .chip_data   (slice_chip_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  afc_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .smp_valid   (slice_smp_valid[3]),
    .smp_data    (slice_smp_data[3]),
    .frq_valid   (frq_valid[3]),
    .frq_user    (frq_user),
    .frq_word    (frq_word),
    .frq_old     (frq_old),
    .frq_restart (frq_restart),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .sts_rvalid  (sts_rvalid[3]),
    .sts_rdata   (sts_rdata[3]),
    .sts_overrun (sts_overrun[3]),
    .chip_valid  (slice_chip_valid[3]),
    .chip_data   (slice_chip_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // Loop partition; the pilot port is registered inside it
  afc_loop u_loop (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .pilot_valid        (pilot_valid),
    .pilot_data         (pilot_data),
    .frq_valid          (loop_frq_valid),
    .frq_user           (loop_frq_user),
    .frq_word           (loop_frq_word),
    .frq_old            (loop_frq_old),
    .frq_restart        (loop_frq_restart),
    .cfg_restart_valid  (cfg_restart_valid),
    .cfg_restart_user   (cfg_restart_user),
    .cfg_restart_word   (cfg_restart_word),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_squelch        (cfg_squelch),
    .sts_restart_done   (sts_restart_done),
    .sts_overflow       (sts_overflow),
    .sts_range          (sts_range),
    .sts_discard        (sts_discard),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (scan_out[9:8])
  );

  // Chip output registers, output k = 4 * lane + slice
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      chip_out_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < 4; l++) begin
          chip_out_valid[4*l+s] <= slice_chip_valid[s][l];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < 4; l++) begin
        chip_out_data[4*l+s] <= slice_chip_data[s][LANE_CHIP_W*l +: LANE_CHIP_W];
      end
    end
  end

  // The lane and slice bits of the user field follow from the output's position, so
  // they are tied rather than registered.
  always_comb begin
    chip_valid = chip_out_valid;
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < SLICES; s++) begin
        chip_data[CHIP_W*(4*l+s) +: CHIP_W] = {chip_out_data[4*l+s][29:26],
                                               2'(l),
                                               2'(s),
                                               chip_out_data[4*l+s][25:0]};
      end
    end
  end

  // The top's own chains are stitched in layout
  assign scan_out[11:10] = 2'b00;

  // Update latency
  // The top must add exactly one register between the loop and the owning slice.
  // Gate-level runs start from random states, so the check waits until the reset has
  // reached every register.
  update_latency_a : assert property (@(posedge core_clk) disable iff (!core_reset_n || $realtime < 20ns)
      $past(loop_frq_valid)
      |-> frq_valid == SLICES'(1 << $past(loop_frq_user[1:0]))
          && frq_user == $past(loop_frq_user[7:2])
          && frq_word === $past(loop_frq_word)
          && frq_old === $past(loop_frq_old)
          && frq_restart === $past(loop_frq_restart))
    begin
      if ($past(loop_frq_valid))
        $display("Update latency: 1 edge from the loop to slice %0d", $past(loop_frq_user[1:0]));
    end
    else
      $error("Update of user %0d did not reach its slice one edge after the loop",
             $past(loop_frq_user));

endmodule
