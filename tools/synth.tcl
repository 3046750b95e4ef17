# Synthesis of one level at the slow corner
# Words: top, output folder, constraints, partitions kept as black boxes, then the sources.

lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out

# Libraries, LVT first so that it gives the units, the flops and the clock buffers
foreach vt {LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_220122 AO_211120 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $libs/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $libs/$ram.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef -library $platform/lef/$ram.lef
}

# Wire figures of the layout's RC setting
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# Cells
# Flops are limited to DFFHQN, because the layout swaps each one for the SDFH of the same
# drive, and no other flop of the kit has a scan twin. Scan flops and clock gates come
# from layout and the RTL wrappers only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Registers stay as written, each holding its own value, so that equivalence and the
# sign-off register match can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset synchronizers are built apart and written flat. Flattened first, the test-mode
# bypass can come out in consensus form, which wires the raw reset port to the
# distribution register in functional mode and fails the crossing check.
if {$top eq "afc_top"} {
  set_keep_hierarchy afc_reset_sync
}

# Design
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Build
# The late derate is raised 5% over the constraints' own, so that the netlist leaves
# room for the wires and repairs of layout.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -group_path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 -group_path_count 10 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat $out/$top.v
