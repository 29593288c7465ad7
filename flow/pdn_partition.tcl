source $::env(FLOW_ROOT)/flow/geometry.tcl
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_scan.odb
source $::env(FLOW_ROOT)/flow/session.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 inside the core, supply pins on the M6 straps for
# the top's M7. The straps stop at the core edge, so the pin strips stay clear.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails run across them on M4, under the M5 straps of the core grid.
if {[llength [get_cells -quiet -filter "ref_name == fakeram_256x128" *]] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/3_pdn.odb
