# The ECO's top database: the signed-off top's DEF (its netlist, placement, pins, grid and
# wires, unchanged) read over the kit's LEFs, the signed-off slice's abstract and the ECO
# stash's abstract, so that the database holds the stash that the ECO made, with the signed-off
# top's layer resistance and capacitance. The instance,
# net and pin counts are compared with the signed-off top's database, and the stage fails
# if any differs; sign-off's [frozen] check then compares netlist, placement, pins and outline.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
set block [ord::get_db_block]
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]

# the signed-off top in a database of its own, for the counts and for the layers' resistance
# and capacitance, which the flow set in its database and the LEFs do not carry
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_TOP_FROZEN_DB)
set frozen_block [[$frozen_db getChip] getBlock]
set frozen [list [llength [$frozen_block getInsts]] [llength [$frozen_block getNets]] [llength [$frozen_block getBTerms]]]
set tech [ord::get_db_tech]
foreach layer [[$frozen_db getTech] getLayers] {
  set own [$tech findLayer [$layer getName]]
  if {$own eq "NULL"} {
    utl::error FLW 60 "layer [$layer getName] of the signed-off top is not in the ECO top's technology"
  }
  $own setResistance [$layer getResistance]
  $own setCapacitance [$layer getCapacitance]
  $own setEdgeCapacitance [$layer getEdgeCapacitance]
}
write_db $::env(ECO_TOP_DB)
puts "eco top: instances, nets and ports $counts, signed-off top $frozen"
if {$counts ne $frozen} {
  file delete $::env(ECO_TOP_DB)
  utl::error FLW 59 "the ECO top's database differs from the signed-off top's in its counts"
}
set stash [[$block findInst u_stash] getMaster]
puts "eco top: u_stash is [$stash getName], [expr {[$stash getWidth] / 1000.0}] by [expr {[$stash getHeight] / 1000.0}] um"
