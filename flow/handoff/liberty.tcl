source $::env(FLOW_ROOT)/flow/handoff/libraries.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set cell $::env(HANDOFF_CELL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# One corner in this session, because with several loaded every model takes the slow
# corner's clock-to-output.
handoff_libraries [list $corner]
read_db $::env(HANDOFF_SOURCE)/final.odb
source $::env(FLOW_ROOT)/flow/session.tcl
read_spef -corner $corner $out/${cell}_$corner.spef

# The model is taken from the functional SDC without its input driving cells, which the
# timing model would otherwise count into every arc from an input, clocks included.
file mkdir $work
set source [open $::env(HANDOFF_SDC)]
set constraints [read $source]
close $source
set model_sdc $work/$cell.model.$corner.sdc
set sdc [open $model_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# The source latency that a partition assumes belongs to the level above, so it stays out of
# the model. The mean clock arrival at the registers is written beside it.
set_clock_latency -source 0 [all_clocks]
set insertion [open $work/insertion_$corner.txt w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts $insertion [format "insertion_ps %s %s mean %.1f" [string toupper $corner] $clock [mean_clock_arrival $clock]]
}
close $insertion
write_timing_model -library_name ${cell}_$corner -cell_name $cell $out/${cell}_$corner.lib

# Signal pins that the model gives no timing arc, by bus, so that a port left out of the
# model shows in the manifest.
set source [open $out/${cell}_$corner.lib]
set pin ""
set arcs {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict incr arcs $pin 0
  } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:} $line]} {
    dict incr arcs $pin
  }
}
close $source
set timed 0
set bare {}
dict for {name count} $arcs {
  if {$name in {VDD VSS}} {
    continue
  }
  if {$count > 0} {
    incr timed
  } else {
    dict incr bare [regsub {\[[0-9]+\]$} $name {}]
  }
}
set summary [open $work/${cell}_$corner.arcs w]
puts $summary [format "liberty %s_%s.lib: %d of %d signal pins have timing arcs%s" $cell $corner $timed \
  [expr {$timed + [tcl::mathop::+ 0 {*}[dict values $bare]]}] \
  [expr {[dict size $bare] ? ", none on [join [lmap name [lsort -dictionary [dict keys $bare]] {
    expr {[dict get $bare $name] > 1 ? "$name ([dict get $bare $name] bits)" : $name}
  }] {, }]" : ""}]]
close $summary
