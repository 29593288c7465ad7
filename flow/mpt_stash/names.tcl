# Verilog gives a module's instances and nets one name space, while the database keeps two,
# and insert_buffer numbers each on its own counter. After the ECO rounds, net
# hold_split12906 had the name of a buffer, and sign-off's Yosys could not read the netlist.
# Each net that shares its name with an instance gets a suffix, and the database is written
# back. FLOW_NAMES_DB names the database.
read_db $::env(FLOW_NAMES_DB)
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $names $name]} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [dict exists $names $new]} {
    append new _
  }
  if {![$net rename $new]} {
    utl::error FLW 72 "net $name cannot be renamed to $new"
  }
  puts "names: net $name renamed $new"
  incr renamed
}
puts "names: $renamed nets renamed"
write_db $::env(FLOW_NAMES_DB)
