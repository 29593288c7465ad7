set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set nldm $platform/lib/NLDM
set level $::env(FLOW_LEVEL)
set dir $::env(FLOW_DIR)
set corner $::env(FLOW_CORNER)

# one corner in this session, because with several loaded every view takes the slow
# corner's clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*]] 0]
  }
}
read_liberty $nldm/fakeram_256x128.lib

source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $dir/final.odb
source $::env(FLOW_ROOT)/flow/session.tcl

# The model is taken from the functional SDC without its input driving cells, which the
# timing model would otherwise count into every arc from an input, clocks included.
file mkdir $dir/views
set source [open $::env(FLOW_ROOT)/constraints/$level.func.sdc]
set constraints [read $source]
close $source
set sdc [open $dir/views/$level.views.sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc $line
  }
}
close $sdc
set ::clock_tree_built 1
read_constraints $dir/views/$level.views.sdc
set_propagated_clock [all_clocks]
read_spef $dir/final.spef

# The top delivers the clocks, so the source latency that the partition assumes stays out
# of the model. The mean clock arrival at the registers is written beside it for the top's
# tree.
set_clock_latency -source 0 [all_clocks]
set insertion [open $dir/views/insertion.txt a]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts $insertion [format "insertion_ps %s %s mean %.1f" $corner $clock [mean_clock_arrival $clock]]
}
close $insertion
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level $dir/views/${level}_[string tolower $corner].lib

# The outline is written in the last session, which marks the views complete.
if {$corner eq "FF"} {
  write_abstract_lef -bloat_occupied_layers $dir/views/$level.lef
}
