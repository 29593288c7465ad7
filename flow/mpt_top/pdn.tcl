source $::env(FLOW_ROOT)/flow/geometry.tcl
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_scan.odb
source $::env(FLOW_ROOT)/flow/session.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the supply pins and carry the bumps. M8 and M9 form the mesh, M7 feeds
# it down to the M5 and M6 straps of the top's own rows, and partitions are joined on their
# M6 pins by M7 straps of their own. Vias between M6 and M7 and between M8 and M9 are spaced
# out by -cut_pitch, because the default arrays break the via spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.600 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# The 6 um halo keeps the top's M5 and M6 straps out of the channels, where the partition
# pins are.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mpt_slice mpt_stash} -halo {6.0 6.0 6.0 6.0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/3_pdn.odb
