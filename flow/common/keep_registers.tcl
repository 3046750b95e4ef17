# Registers that A keeps unread for the B stepping
# The floorplan step removes logic that reaches no output, and these
# registers have no load until B connects them.

foreach pattern $::env(KEEP_REGISTERS) {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] == 0 } {
    utl::error FLW 975 "No register matches $pattern."
  }
  set_dont_touch $cells
  utl::info FLW 976 "[llength $cells] registers kept as $pattern."
}
