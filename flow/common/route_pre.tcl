# Fill every row before detailed routing, so that the router sees the decap
# cells' M1 and routes clear of it

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
