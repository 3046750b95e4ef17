# Top grid: M1 and M2 rails in the channels and M7 straps over the whole die.
# The M7 straps are the block's supply pins and join the partitions' M6 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
lassign $::env(PDN_STRAPS) width spacing pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts of the stacks at the default pitch break the via spacing rule, as between
# M6 and M7 below
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}

# Cuts between M6 and M7 at the default pitch break the via spacing rule,
# so they are spread out.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {afc_slice afc_loop} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
