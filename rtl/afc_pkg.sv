// Shared sizes, field positions and reset values
package afc_pkg;

  // sizing
  localparam int USERS = 48;
  localparam int LANES = 4;
  localparam int LANE_USERS = USERS / LANES;
  localparam int PATHS = 6;

  // stream widths
  localparam int SMP_W = 64;
  localparam int PILOT_W = 46;
  localparam int CHIP_W = 34;
  localparam int LANE_CHIP_W = 30;
  localparam int WORD_W = 28;
  localparam int DELAY_W = 10;

  // pilot word fields
  localparam int PILOT_USER_LSB = 38;
  localparam int PILOT_PATH_LSB = 35;
  localparam int PILOT_ANT_BIT = 34;
  localparam int PILOT_LAST_BIT = 33;
  localparam int PILOT_NEW_BIT = 32;

  // loop filter gains after reset
  localparam logic [2:0] KP_RESET = 3'd0;
  localparam logic [2:0] KI_RESET = 3'd3;

  // scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int LOOP_CHAINS = 2;
  localparam int TOP_CHAINS = 12;

  // ring
  localparam int RING_W = 32;
  localparam logic [31:0] BLOCK_ID = 32'h4146_4301;

endpackage
