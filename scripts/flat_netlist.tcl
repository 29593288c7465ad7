source $::env(FLOW_ROOT)/flow/libraries.tcl
set level $::env(FLAT_LEVEL)
set dir $::env(FLAT_DIR)
if {![file exists $::env(FLAT_DB)]} {
  error "no database $::env(FLAT_DB)"
}
read_db $::env(FLAT_DB)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(FLAT_DB) holds [[ord::get_db_block] getName], not $level"
}
source $::env(FLOW_ROOT)/flow/session.tcl

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $dir
write_verilog -remove_cells $physical $dir/$level.v

# Wire parasitics estimated from placement, the only ones a placed database has. Results
# that rest on them are estimates.
estimate_parasitics -placement -spef_file $dir/$level.spef
puts "flat: $level netlist and estimated parasitics in $dir"
