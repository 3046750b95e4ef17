# Clock nets on M5 and M6
# The router's clock layer range covers only nets that reach no register or
# macro, so the leaves went to M2 to M4 like any signal. Each clock net is
# given the range itself, which leaves the ways into pins free.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ROUTER_TCL)
route_nets_on_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $clock_nets]
utl::info FLW 960 "[llength $clock_nets] clock nets routed on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)."

# The stage's repair pads only the ends that miss the hold margin (the
# router's hook, ROUTER_TCL)
pad_missed_holds_only
