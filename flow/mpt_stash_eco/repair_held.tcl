source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
source $::env(FLOW_ROOT)/flow/mpt_stash_eco/held.tcl
set dir $::env(FLOW_DIR)
set round $::env(ECO_ROUND)
read_db $::env(ECO_IN)
source $::env(FLOW_ROOT)/flow/session.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# parasitics first, then constraints
# This is sign-off's order. With the constraints read first, the port budgets take their
# reference register on unloaded wires, and the frozen stash's setup read -4.9 ps against
# sign-off's +10.8 ps.
exec env EXTRACT_DB=$::env(ECO_IN) EXTRACT_SPEF=$dir/repair_before_$round.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/repair_extract_$round.log
read_spef -corner ss $dir/repair_before_$round.spef
read_spef -corner ff $dir/repair_before_$round.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/repair_before_$round.txt

# signed-off cells and wires
# Cells of the signed-off stash with their signed-off master, and nets that still hold their
# signed-off wires, are dont_touch during the repair, so that it buffers and sizes only
# the ECO's own cells and nets. Their placement stays locked.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set signed_off [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set signed_off [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db

set rerouted [dict create]
foreach file [glob -nocomplain $dir/reports/*_routed.txt] {
  set source [open $file]
  while {[gets $source name] >= 0} {
    dict set rerouted $name 1
  }
  close $source
}
if {![dict size $rerouted]} {
  utl::error FLW 77 "no list of the ECO's routed nets in $dir/reports"
}

set masters [dict create]
set insts_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    dict set insts_before $name 1
  } elseif {[dict exists $signed_off $name] && [dict get $signed_off $name] eq [dict get $masters $name]} {
    $inst setDoNotTouch 1
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set nets_before [$net getName] 1
  } elseif {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# A hold miss is mended in front of its register, so the register and its held data net are
# freed for the repair, and the net is then routed again. With the register dont_touch, the
# repair stopped on a buffer that had no load left to take (RSZ-3009).
set released 0
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 10000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch] && ![dict exists $insts_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && ![dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "eco: round $round, $released held nets at hold misses freed for repair"
repair_timing -hold -hold_margin 3

foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: round $round, [llength $changed] cells added or resized"
if {![llength $changed]} {
  global_route -end_incremental
  file copy -force $::env(ECO_IN) $::env(ECO_OUT)
  exit
}

# legalize the new and resized cells alone
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# held routing of the changed cells' nets
# The repair's own edits already dropped the wires of most of these nets.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: round $round, [dict size $touched] nets on changed cells routed again"
global_route -end_incremental
global_connect
set_wire_rc -clock -layer M5
held_route $dir repair$round 3
write_db $::env(ECO_OUT)
