# Derotation slice

export DESIGN_NAME = afc_slice
export DESIGN_NICKNAME = afc_slice
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_DIR := $(abspath $(LEVEL_DIR)/..)
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
SYNTH_DIR ?= $(PROJECT_ROOT)/build/synth

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/afc_slice/afc_slice.v
export SDC_FILE = $(SYNTH_DIR)/afc_slice/afc_slice.sdc

# Libraries: LVT with SLVT for critical paths, SRAM views typical only
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
#
# The height is set by the chip buffers: 42 um plus a 2 um halo above and
# below, rounded up to 171 rows (46.17 um). The width follows from the
# utilization target of 52%, counted as cells, taps, spares and macros over
# the core on the final layout, and from the areas of release 1.1's routed
# slice (run release-2):
#   cells, with spares, clock tree and hold cells      4647.2 um2
#   SRAMs, 4 x 702.24 + 2 x 87.78                     +2984.5 um2
#   taps, 2284 over 335.016 um of core, per um          0.1988 um2/um
#   core w at 51.75%: 0.5175 x 46.17 w = 7631.7 + 0.1988 w, w = 322.09 um
# We take 5965 sites (322.11 um), a quarter point under the target, since
# hold and timing repair move the cell area by about 0.1% between runs. A
# margin of 0.54 um (2 rows) all round holds the pins.
export DIE_AREA = 0 0 323.190 47.250
export CORE_AREA = 0.540 0.540 322.650 46.710
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/common/pdn_block.tcl
# M5 straps of the grid: width, spacing, pitch and offset from the core's west
# side (um). The pins of the south edge keep clear of them.
export PDN_STRAPS = 0.12 0.072 5.4 0.3

# Spares: 28 x 4 clusters over the core, at most 12 um apart, so every cell
# has each kind within about 9 um
export POST_PDN_TCL = $(FLOW_DIR)/common/spares.tcl
export SPARE_GRID = 0.54 0.54 322.65 46.71 28 4
export SPARE_FLAVOR = L
export SPARE_CLOCK = core_clk

# Scan: two chains on core_clk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export NUM_CORES = 4

include $(FLOW_DIR)/common/back_end.mk
