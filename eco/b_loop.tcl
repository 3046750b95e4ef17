# Stepping B of the loop from spare gates and metal on A's routed layout

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(ECO_SOURCE_DIR)
file mkdir $::env(REPORTS_DIR)
set record [open $::env(REPORTS_DIR)/6_0_eco.txt w]

proc say { line } {
  puts $line
  puts $::record $line
  flush $::record
}

proc fail { message } {
  say "error: $message"
  close $::record
  exit 1
}

# A's final layout, timed as the flow timed it
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "stepping B of [$block getName] from $source_dir/6_final.odb"

# Placement and wiring of A, for the comparison at the end
proc placement_of { block } {
  set placement [dict create]
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $placement
}

proc wiring_of { block } {
  set wiring [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    set items {}
    if { $wire ne "NULL" } {
      for { set i 0 } { $i < [$wire length] } { incr i } {
        lappend items [$wire getOpcode $i] [$wire getData $i]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        lappend items [expr { $layer eq "NULL" ? "via" : [$layer getName] }] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set wiring [$net getName] $items
  }
  return $wiring
}

set placement_a [placement_of $block]
set wiring_a [wiring_of $block]

set filler_patterns [expr { [info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {FILLER* DECAP*} }]
proc filler_count { block patterns } {
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if { [string match $pattern $master] } {
        incr count
        break
      }
    }
  }
  return $count
}
set fillers_a [filler_count $block $filler_patterns]

# Registers by name, without the escapes that the database keeps in bus names
proc register { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string match $pattern $name] && [$inst findITerm D] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    fail "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Every scan flop of the kit has QN alone, so the gates below take the stage
# registers' outputs inverted
proc inverted_output { inst } {
  set iterm [$inst findITerm QN]
  if { $iterm eq "NULL" || [$inst findITerm Q] ne "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no QN output alone"
  }
  return [$iterm getNet]
}

# The enables' present inputs carry valid and the synchronous reset. The
# new-path flag and the exponent are taken at the stage registers' outputs,
# which drive a few gates each. Their copies at the inputs of the kept
# registers new_path and exponent fan out to the whole shifter, and rerouting
# those cost 85 ps of its setup slack at the slow corner, against 37 here.
set diff_register [register $block {diff_enable[$]*}]
set integ_register [register $block {integ_enable[$]*}]
set diff_valid [[$diff_register findITerm D] getNet]
set integ_valid [[$integ_register findITerm D] getNet]
set new_path_n [inverted_output [register $block {stage4_new_path[$]*}]]
for { set bit 0 } { $bit < 5 } { incr bit } {
  lappend exponent_n [inverted_output [register $block "stage10_exponent\\\[$bit\\\]\[\$\]*"]]
  # A buffers each squelch port and leaves the buffer's output free for B
  set buffered [$block findNet "port_cfg_squelch_$bit\_"]
  if { $buffered eq "NULL" } {
    fail "no buffered net of port cfg_squelch\[$bit\]"
  }
  $buffered setDoNotTouch 0
  lappend squelch $buffered
}
foreach net [list $diff_valid $integ_valid] {
  foreach iterm [$net getITerms] {
    if { [string match spare_* [[$iterm getInst] getName]] } {
      fail "[$net getName] already reaches [[$iterm getInst] getName]: this layout has had the change"
    }
  }
}

# Free spare clusters, nearest first to each enable's D pin. A cluster is free
# while every input but the mux select hangs on its tie net.
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_([a-z0-9_]+)$} [$inst getName] -> index kind] } {
    dict set clusters $index $kind $inst
  }
}
set kinds {tie nand2 nor2 xor2 inv mux2_inv mux2_ao22}
set free {}
dict for { index cluster } $clusters {
  if { ![dict exists $cluster tie] } {
    continue
  }
  set tie [[[dict get $cluster tie] findITerm L] getNet]
  set usable 1
  foreach kind [lrange $kinds 1 end] {
    if { ![dict exists $cluster $kind] } {
      set usable 0
      break
    }
    foreach iterm [[dict get $cluster $kind] getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$mterm getIoType] eq "INPUT" } {
        if { !($kind eq "mux2_ao22" && [$mterm getName] eq "B1") && $net ne $tie } {
          set usable 0
        }
      } elseif { $kind ne "mux2_inv" && $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        set usable 0
      }
    }
  }
  if { $usable } {
    set box [[dict get $cluster xor2] getBBox]
    lappend free [list $index [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
say "[llength $free] of [dict size $clusters] spare clusters free"

proc nearest { free pin count } {
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set ranked {}
  foreach entry $free {
    lassign $entry index cluster_x cluster_y
    lappend ranked [list $index [expr { abs($cluster_x - $x) + abs($cluster_y - $y) }]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  if { [llength $ranked] < $count } {
    fail "$count free spare clusters needed near [[$pin getInst] getName], [llength $ranked] left"
  }
  return [lmap entry [lrange $ranked 0 [expr { $count - 1 }]] { lindex $entry 0 }]
}

set diff_cluster [nearest $free [$diff_register findITerm D] 1]
set free [lsearch -all -inline -not -index 0 $free $diff_cluster]
set integ_clusters [nearest $free [$integ_register findITerm D] 4]

# The comparison below is a chain of four clusters. The nearest takes the top
# bit, and the other three are ordered for the shortest chain into it.
foreach entry $free {
  dict set position [lindex $entry 0] [lrange $entry 1 2]
}
proc distance { from to } {
  global position
  lassign [dict get $position $from] x1 y1
  lassign [dict get $position $to] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}
lassign $integ_clusters top_cluster one two three
set chain {}
foreach order [list [list $one $two $three] [list $one $three $two] [list $two $one $three] \
  [list $two $three $one] [list $three $one $two] [list $three $two $one]] {
  set length [expr { [distance [lindex $order 0] [lindex $order 1]] + [distance [lindex $order 1] [lindex $order 2]] \
    + [distance [lindex $order 2] $top_cluster] }]
  if { $chain eq "" || $length < $chain_length } {
    set chain [concat $order $top_cluster]
    set chain_length $length
  }
}

# Edits. The incremental global route follows every net that gains or loses
# a pin; those nets lose their wires before it closes.
global_route -start_incremental

set touched [dict create]
set used {}
proc spare { index kind function } {
  global clusters used
  set inst [dict get $clusters $index $kind]
  $inst setDoNotTouch 0
  set tie [[[dict get $clusters $index tie] findITerm L] getNet]
  $tie setDoNotTouch 0
  lappend used [list $inst $function]
  return $inst
}

proc connect { inst pin net } {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    fail "net $name exists already"
  }
  return $net
}

# Difference enable: valid AND NOT new_path
set nand [spare $diff_cluster nand2 "difference enable input, inverted"]
set inverter [spare $diff_cluster inv "difference enable input: valid and not new_path"]
set diff_enable_n [new_net b_diff_enable_n]
set diff_enable_next [new_net b_diff_enable_next]
connect $nand A $diff_valid
connect $nand B $new_path_n
connect $nand Y $diff_enable_n
connect $inverter A $diff_enable_n
connect $inverter Y $diff_enable_next
connect $diff_register D $diff_enable_next

# Integrator update enable: valid AND NOT (squelch > exponent). The
# comparison ripples up from bit 0, one XOR and one mux a bit: where bit i of
# squelch and exponent differ, squelch_above_i is squelch[i], and where they
# are equal it is squelch_above_(i-1). Bits 0 and 1 share the chain's first
# cluster. Where the bits differ, squelch[i] equals the exponent register's
# QN, and the mux takes that, so that squelch reaches each mux only through
# its XOR. The port's hold path, which the constraints check from zero input
# delay, is then an XOR longer.
set first_cluster [lindex $chain 0]
set nand [spare $first_cluster nand2 "squelch above exponent, bit 0, inverted"]
set inverter [spare $first_cluster inv "squelch above exponent, bit 0"]
set above_0_n [new_net b_squelch_above_0_n]
set above [new_net b_squelch_above_0]
connect $nand A [lindex $squelch 0]
connect $nand B [lindex $exponent_n 0]
connect $nand Y $above_0_n
connect $inverter A $above_0_n
connect $inverter Y $above

for { set bit 1 } { $bit < 5 } { incr bit } {
  set index [lindex $chain [expr { $bit - 1 }]]
  set xor [spare $index xor2 "squelch and exponent equal, bit $bit"]
  set select [spare $index mux2_inv "squelch and exponent differ, bit $bit"]
  set mux [spare $index mux2_ao22 "squelch above exponent, bits $bit to 0"]
  set equal [new_net b_squelch_equal_$bit]
  set next [new_net b_squelch_above_$bit]
  connect $xor A [lindex $exponent_n $bit]
  connect $xor B [lindex $squelch $bit]
  connect $xor Y $equal
  connect $select A $equal
  connect $mux A1 $equal
  connect $mux A2 $above
  connect $mux B2 [lindex $exponent_n $bit]
  connect $mux Y $next
  set above $next
}

set inverter [spare $top_cluster inv "integrator update enable's old input, inverted"]
set nor [spare $top_cluster nor2 "integrator update enable input: valid and squelch not above exponent"]
set integ_valid_n [new_net b_integ_valid_n]
set integ_enable_next [new_net b_integ_enable_next]
connect $inverter A $integ_valid
connect $inverter Y $integ_valid_n
connect $nor A $integ_valid_n
connect $nor B $above
connect $nor Y $integ_enable_next
connect $integ_register D $integ_enable_next

# Tie nets still hold the unused spares
foreach index [lsort -unique [concat $diff_cluster $integ_clusters]] {
  [[[dict get $clusters $index tie] findITerm L] getNet] setDoNotTouch 1
}

dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Record
say "spares used:"
foreach entry $used {
  lassign $entry inst function
  lassign [$inst getLocation] x y
  say [format "  %-18s %-22s (%7.3f, %7.3f)  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $function]
}
say "nets rerouted ([dict size $touched]):"
foreach name [lsort -dictionary [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set length [expr { $wire eq "NULL" ? 0 : [$wire getLength] }]
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  say [format "  %-24s %3d pins  %8.2f um" $name $pins [expr { double($length) / $dbu }]]
}

# Checks against A: the same cells in the same places, and only the touched
# nets rewired, the clock tree least of all
set failures {}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend failures "net $name is not routed"
  }
}

set placement_b [placement_of $block]
set count_a [dict size $placement_a]
set count_b [dict size $placement_b]
dict for { name entry } $placement_b {
  if { ![dict exists $placement_a $name] } {
    lappend failures "instance $name is new"
  } elseif { [dict get $placement_a $name] ne $entry } {
    lappend failures "instance $name changed: [dict get $placement_a $name] -> $entry"
  }
}
dict for { name entry } $placement_a {
  if { ![dict exists $placement_b $name] } {
    lappend failures "instance $name is gone"
  }
}
set fillers_b [filler_count $block $filler_patterns]

set wiring_b [wiring_of $block]
set moved {}
set clock_moved {}
dict for { name items } $wiring_a {
  if { [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $wiring_b $name] || [dict get $wiring_b $name] ne $items } {
    lappend moved $name
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} } {
      lappend clock_moved $name
    }
  }
}
foreach name $clock_moved {
  lappend failures "clock or supply net $name was rewired"
}

set violations 0
set eco_violations 0
if { ![file exists $drc_report] } {
  lappend failures "the router wrote no report ($drc_report)"
} else {
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    } elseif { [regexp {srcs:(.*)} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name] } {
          incr eco_violations
          break
        }
      }
    }
  }
  close $file
}
if { $violations > 0 } {
  lappend failures "$violations router violations, $eco_violations on rerouted nets ($drc_report)"
}

say [format "%-32s %8s %8s" "" A B]
say [format "%-32s %8d %8d" instances $count_a $count_b]
say [format "%-32s %8d %8d" fillers $fillers_a $fillers_b]
say [format "%-32s %8s %8d" "nets rerouted" - [dict size $touched]]
say [format "%-32s %8s %8d" "other nets rewired" - [llength $moved]]
say [format "%-32s %8s %8d" "router violations" - $violations]
if { [llength $moved] > 0 } {
  say "other nets rewired by the router: [lsort -dictionary $moved]"
}
if { $fillers_a != $fillers_b } {
  lappend failures "fillers $fillers_a -> $fillers_b"
}

# A failed change is kept under another name, so that make does not take it
# for B
foreach failure $failures {
  say "error: $failure"
}
if { [llength $failures] > 0 } {
  write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
  fail "[llength $failures] checks failed, layout in $::env(RESULTS_DIR)/6_0_eco_failed.odb"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file mtime $::env(RESULTS_DIR)/6_1_fill.sdc [clock seconds]
say "B written to $::env(RESULTS_DIR)/6_1_fill.odb"
close $record
