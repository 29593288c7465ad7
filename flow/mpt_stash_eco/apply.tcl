source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(ECO_START)
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
set_propagated_clock [all_clocks]
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir $dir/reports

# signed-off database
# Fill comes back in the finishing stage. Every cell that stands is locked, so that only new
# and resized cells move, and its master is kept to tell resized cells later.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A reference of the patch is a net of the patched netlist, named with a prefix, an output of
# a register or a port, or a net of the signed-off netlist, which must still stand in the
# database with the driver it had there.
proc resolve {reference} {
  global block touched
  lassign $reference kind name owner
  if {$kind eq "new"} {
    set net [$block findNet "eco_$name"]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_$name"]
    }
    return $net
  }
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    dict set touched [$net getName] 1
    return $net
  }
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $owner] eq "NULL" || [[$inst findITerm $owner] getNet] eq "NULL"} {
      utl::error FLW 69 "register output $name/$owner of the patch is not in the database"
    }
    set net [[$inst findITerm $owner] getNet]
    dict set touched [$net getName] 1
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 63 "net $name of the signed-off netlist is not in the database"
  }
  set source [driver $net]
  if {$owner eq "-" ? ![llength [$net getBTerms]] : ($source eq "NULL" || [[$source getInst] getName] ne $owner)} {
    utl::error FLW 64 "net $name is no longer driven by $owner in the database"
  }
  dict set touched [$net getName] 1
  return $net
}

# patch
# The cells of the new cones are created under their names in the patched netlist with a
# prefix, then the changed endpoints move to the new cones, and their old nets are kept to
# sweep what they leave dead.
set touched [dict create]
set endpoints {}
set cells {}
set source [open $::env(ECO_PATCH_NETLIST)]
while {[gets $source line] >= 0} {
  if {[lindex $line 0] eq "endpoint"} {
    lappend endpoints [lrange $line 1 end]
  } else {
    lappend cells [lrange $line 1 end]
  }
}
close $source

set added {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 65 "cell $master_name of the patch is not in the library"
  }
  set inst [odb::dbInst_create $block $master "eco_$name"]
  foreach pin $pins {
    lassign $pin terminal reference
    [$inst findITerm $terminal] connect [resolve $reference]
  }
  lappend added $inst
}

set swept {}
foreach endpoint $endpoints {
  lassign $endpoint owner pin reference
  if {$owner eq "port"} {
    utl::error FLW 66 "the patch changes output port $pin, which an ECO of the stash must keep"
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    utl::error FLW 67 "register $owner of the patch is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $reference]
  if {$old ne "NULL"} {
    lappend swept [$old getName]
  }
}

# Gates whose every output has lost its last load are removed, back through their inputs.
# Registers, clock gates and ports are never removed.
set removed {}
while {[llength $swept]} {
  set name [lindex $swept end]
  set swept [lrange $swept 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set touched $name 1
  if {[loads $net] > 0 || [llength [$net getBTerms]]} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    continue
  }
  set inst [$source getInst]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  set outputs {}
  set busy 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal] && [loads $other] > 0} {
      set busy 1
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } else {
      lappend outputs $other
    }
  }
  if {$busy} {
    continue
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      dict unset touched [$other getName]
      odb::dbNet_destroy $other
    }
  }
  lappend swept {*}$inputs
}
global_connect

set area 0.0
foreach inst $added {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $dir/reports/eco_netlist.txt w]
puts $report "cells_added [llength $added]"
puts $report "cells_added_area_um2 [format %.2f $area]"
puts $report "endpoints_moved [llength $endpoints]"
puts $report "cells_removed [llength $removed]"
foreach name $removed {
  puts $report "removed $name [dict get $masters $name]"
}
close $report
puts "eco: [llength $added] cells added ([format %.2f $area] um2), [llength $endpoints] endpoints moved, [llength $removed] dead cells removed"
write_db $dir/1_netlist.odb

# placement
# Each new cell starts at the mean position of the cells that it connects to. Cells whose
# inputs are all new follow in later rounds.
set unplaced $added
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
    } else {
      lappend placed_now [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach item $placed_now {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  utl::error FLW 68 "[llength $unplaced] new cells connect to no placed cell"
}

# The global router follows every change from here, and it needs every cell placed to start.
# The patch and the sweep come before it, because a net destroyed while it follows the changes
# stayed in its list of changed nets, and it stopped with a segmentation fault on it in a
# trial. The nets that the sweep left with fewer pins keep their old guides, which still cover
# them. Each new cell is moved by one site and back, so that all its nets count as changed.
# The mean positions join far neighbours across the stash; from them, global placement of the
# new cells alone (every signed-off cell is locked) shortens their nets. On this patch it cut
# the new global routing's wire from 815,847 to 770,047 um and the first detailed routing
# pass's violations from 34,129 to 27,130 (run 2026-12-23-eco-patch).
global_placement -skip_initial_place -skip_io -density 0.60
global_route -start_incremental
foreach inst $added {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  $inst setLocation $x $y
}
detailed_placement
check_placement -verbose

# Repair on placement estimates, with old cells kept as they are but for their size, as in the
# project's own ECO stage. Hold is repaired only where it fails: the signed-off stash holds at
# a few ps on extracted parasitics, and a margin here buffered some 950 of its endpoints in a
# trial. The project's ECO stage repairs again on extracted parasitics after routing.
estimate_parasitics -placement
report_stage $dir/reports/eco_place_before_repair.txt
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $dir/reports/eco_place.txt
write_db $dir/2_place.odb

# global routing
# Every net on a new, resized or moved cell, and every net that the patch or the sweep
# rewired, loses its wires, so that detailed routing takes it again; the other nets keep
# their wires.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $masters $name]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $dir/reports/eco_netlist.txt a]
puts $report "cells_moved_or_resized $moved"
puts $report "nets_rerouted $rerouted"
close $report
puts "eco: $moved signed-off cells resized or moved, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $dir/reports/eco_congestion.rpt
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage $dir/reports/eco_groute.txt
write_db $dir/7_groute.odb
