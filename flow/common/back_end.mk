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
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/route_pre.tcl

# The fakeram macros have no layout
export GDS_ALLOW_EMPTY = fakeram.*
