# Top level

export DESIGN_NAME = afc_top
export DESIGN_NICKNAME = afc_top
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/afc_top/afc_top.v
export SDC_FILE = $(SYNTH_DIR)/afc_top/afc_top.sdc

FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
partition_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# Libraries: LVT with SLVT for critical paths, partitions by their placed
# abstracts, one view a corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
PARTITIONS = afc_slice afc_loop
export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))/$(p).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(call partition_results,$(p))/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(call partition_results,$(p))/$(p)_fast.lib)
export ADDITIONAL_LIBS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))/$(p)_slow.lib)

# Floorplan
#
# The outline follows from the partitions and the channels between them:
#   width   10 + 323.19 (slice) + 10 + 74.142 (loop) + 1 = 418.33 um
#   height  10 + 4 x 47.25 (slices) + 3 x 4 (gaps) + 1   = 212.0 um
# The core keeps 0.54 um all round, rounded up to sites and rows, which gives
# a die of 418.338 x 212.22 um (1.97:1). Partitions keep a 1 um row halo, so
# the 4 um gaps between strips still hold two rows for clock buffers.
export DIE_AREA = 0 0 418.338 212.220
export CORE_AREA = 0.540 0.540 417.798 211.680
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# M7 straps of the grid: width, spacing, pitch and offset from the core's west
# side (um). Their via stacks land on M5 at the rails, so the pins of the south
# edge keep clear of them.
export PDN_STRAPS = 0.544 0.448 10.8 2.0

# Spares along the channels, at most 30 um apart: the northern half of the
# south channel, the west channel, the eastern half of the channel beside the
# loop and the three gaps between strips. The other halves hold the boundary
# register regions.
export POST_PDN_TCL = $(FLOW_DIR)/common/spares.tcl
export SPARE_GRID = 0.54 5.0 417.798 9.984 15 1 \
  0.54 9.984 9.984 211.68 1 7 \
  338.2 9.984 343.152 211.68 1 7 \
  9.984 57.234 333.174 61.2 12 1 \
  9.984 108.45 333.174 112.416 12 1 \
  9.984 159.666 333.174 163.632 12 1
export SPARE_FLAVOR = L
export SPARE_CLOCK = core_clk
export SPARE_IN_SOFT_BLOCKAGES = 1

# Scan: one chain for each clock
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:10 ring_clk:11

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven placement rebuffered every channel net again at each of its
# passes and left 89,000 buffers. The repair after placement does it once.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
# Port registers stand next to their pins (macros.tcl), so a buffer on each
# port would only add a cell and its delay.
export DONT_BUFFER_PORTS = 1
# These meet logic or a partition's pin at once and get a buffer each. Which
# scan inputs reach a partition's pin with no repeater depends on the placement,
# so every one of them gets its buffer, and so does every scan output: in 1.0
# hold cells stood in front of them, and without those scan_out[0] met its
# slice's pin directly (trial hold-9). The pilots run straight to the loop's
# pins, and only hold cells stood in front of them: with the hold ECO at 15 ps
# pilot_data[5] met the loop's pin bare (trial outline-6), so they all get one.
export PORT_BUFFERS = core_rst_n ring_rst_n $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11,scan_in[$(chain)] scan_out[$(chain)]) \
  pilot_valid $(foreach bit,$(shell seq 0 45),pilot_data[$(bit)])

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 4

# The partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(call partition_results,$(p))/6_final.gds)

# Clock trunk to the partitions' pins, fixed before the tree. Left to the tree
# builder, the branch to the pins took a different shape on near-equal
# placements, and the top's flops, balanced to the partitions' registers,
# followed its arrival by +-25 ps from run to run.
export CLOCK_TRUNK_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L

# The chip outputs' registers launch on a later branch of the tree: a BUFx2
# and a BUFx6f after each of their leaves (late_clock.tcl). Flat, the output
# budgets count from the mean arrival over every register of the block, and
# the slices' 27,276 registers sit 8 to 19 ps after the top's flops behind
# the trunk (fast corner, trial outline-8: slices 242.8 to 253.3 ps, top 234.4,
# output registers 232.5). The outputs then missed hold by 7.2 ps in the flat
# timing while the top alone met it. One BUFx12f moved the output registers
# 10.4 ps later and left -0.5 ps (trial late-1); two met, but drew 0.27 mW
# more in the top's clock (late-2, context-2); one BUFx4f met by 6.2 ps with
# the top alone at +8.7 ps (late-3). A BUFx2 and a BUFx6f give +15.0 ps at
# the outputs for 0.04 mW of clock, with the registers on port paths 35.5 ps
# from the top's mean at the slow corner, against sign-off's 44.4 ps (late-4).
export LATE_CLOCK_REGISTERS = chip_out_*
export LATE_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# The hand-off times the top's ports from the mean insertion, which sat 3 to
# 6 ps ahead of the reference register of the project's constraints at the fast
# corner, so port hold came out that much under the hold ECO's margin. The top's
# ECO aims 5 ps higher.
export HOLD_ECO_MARGIN = 15

include $(FLOW_DIR)/common/back_end.mk
