# Loop partition

export DESIGN_NAME = afc_loop
export DESIGN_NICKNAME = afc_loop
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/afc_loop/afc_loop.v
export SDC_FILE = $(SYNTH_DIR)/afc_loop/afc_loop.sdc

# Libraries: LVT with SLVT for critical paths, SRAM views typical only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
#
# The height matches four slices and the three 4 um gaps between them,
# 4 x 47.25 + 12 = 201 um of die, or 740 rows (199.8 um) of core. The width
# follows from the utilization target of 54%, counted as cells, taps, spares
# and macros over the core on the final layout, and from the areas of release
# 1.1's routed loop (run release-2):
#   cells, with spares, clock tree and hold cells      2171.2 um2
#   SRAMs, 4 x 1404.48                                +5617.9 um2
#   taps, 1904 over 74.034 um of core, per um           0.7497 um2/um
#   core w at 53.75%: 0.5375 x 199.8 w = 7789.1 + 0.7497 w, w = 73.04 um
# We take 1353 sites (73.062 um), a quarter point under the target for the
# spread of repair between runs. A margin of 0.54 um (2 rows) all round holds
# the pins.
export DIE_AREA = 0 0 74.142 200.880
export CORE_AREA = 0.540 0.540 73.602 200.340
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/common/pdn_block.tcl
# M5 straps of the grid: width, spacing, pitch and offset from the core's west
# side (um). The pins of the south edge keep clear of them.
export PDN_STRAPS = 0.12 0.072 5.4 0.3

# Registers that the B stepping reads: the new-path flag beside the
# difference enable and the slot power's exponent beside the integrator's
# update enable
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/keep_registers.tcl
export KEEP_REGISTERS = new_path* exponent*

# The squelch inputs, which only the B stepping reads, get their port buffers
# in A, since B may add no cell
export PORT_BUFFERS = cfg_squelch[0] cfg_squelch[1] cfg_squelch[2] cfg_squelch[3] cfg_squelch[4]

# Spares: 3 x 19 clusters over the core. Those whose grid point falls on an
# SRAM go to the nearest rows in the spine.
export POST_PDN_TCL = $(FLOW_DIR)/common/spares.tcl
export SPARE_GRID = 0.54 0.54 73.602 200.34 3 19
export SPARE_FLAVOR = L
export SPARE_CLOCK = core_clk

# Scan: two chains on core_clk
# The scan ports sit at the south end of the west edge, and the top reaches
# them through its south channel, so each chain runs up and down in columns
# and ends at the bottom, next to them.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1
export SCAN_DIRECTION = north

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export NUM_CORES = 4

# Inputs that the top's flat timing reads short (hold_eco.tcl). The state
# SRAM's write data bit 126 met hold by 20.65 ps alone and by 4.41 ps flat in
# the top (fast corner, trial late-2). Its short path runs from state_word[125]
# through the majority gate _14336_ (input B) into the carry-in of the full
# adder _14337_, whose inputs A and B switch in windows 0.1 ps apart alone; in
# the top, with the loop's clock 130 ps further from the port, the derated
# windows overlap, and the timer counts the two inputs as switching together,
# which takes the carry-in arc from +7.9 to -9.8 ps. A delay cell at the SRAM
# pin took 24 ps of setup from the path through _14336_ and _14337_ (+9.1 ps
# at the slow corner, trial context-1); at input B of _14336_ it is off that path.
export HOLD_ECO_CONTEXT = _14336_/B

include $(FLOW_DIR)/common/back_end.mk
