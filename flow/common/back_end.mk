# Clock tree, routing and finishing, the same for both partitions

# Clock tree
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree stands, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 25 -max_slew 45

# Repair margins at both corners (ps)
# Functional paths keep 15 ps of hold margin. Paths into the scan inputs,
# which only shift uses, are repaired in a pass of their own with 5 ps: on
# the layouts of release 1.0, the hold slack at the scan inputs under
# sign-off's extraction stood against the flow's estimate after the clock
# tree at a median of -0.5 ps, a 1st percentile of -5.2 ps (slice) and
# -7.2 ps (loop), and a worst of -19.4 and -16.7 ps, over 6,701 and 2,749
# scan inputs (runs/hold-cells-1.rst). Those that then fall under its margin
# are taken by the hold ECO after routing, which times each mode on the
# routed layout's own extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SHIFT_HOLD_SLACK_MARGIN = 5

# The kit's delay cells, which hold repair may use where a long delay is
# needed; they stay out of every other repair
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Margin of the hold ECO after routing (ps), which pads only the ends under
# it. Sign-off extracts the layout on its own, and on the
# layouts of release 1.0 its hold slack stood below the flow's extraction by
# up to 7.2 ps (slice), 2.3 ps (loop) and 5.3 ps (top) over the ends under
# 40 ps, with a 1st percentile of 2.5, 1.4 and 3.6 ps (runs/hold-cells-1.rst).
# The targets ask for 5 ps at sign-off, so the ECO aims at 10.
export HOLD_ECO_MARGIN ?= 10

# Routing
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_pre.tcl

# The fakeram macros have no layout
export GDS_ALLOW_EMPTY = fakeram.*
