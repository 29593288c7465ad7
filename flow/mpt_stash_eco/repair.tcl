source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
source $::env(FLOW_ROOT)/flow/mpt_stash_eco/route_retry.tcl
read_db $::env(FLOW_DIR)/7_route.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
set_propagated_clock [all_clocks]
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# parasitics of the routed database
# Extraction runs in a session of its own, because it drops the router's patches from the
# database in memory.
exec env EXTRACT_DB=$dir/7_route.odb EXTRACT_SPEF=$dir/eco_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/eco_extract.log
read_spef -corner ss $dir/eco_before.spef
read_spef -corner ff $dir/eco_before.spef
report_stage $dir/reports/eco_before.txt

# Global routing estimates some paths better than extraction does, and a few endpoints miss
# hold or setup by up to 50 ps after detailed routing, or a long net slews above the limit.
# They are repaired here on extracted parasitics, with every placed cell locked, so that only
# new and resized cells move. Without a change the routed database passes on as it is.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Setup repair neither swaps pins, clones gates nor removes buffers, because each of those
# rewires a cell that is neither new nor resized, whose wires would then be kept.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5
mend_hold 5

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $changed cells added or resized"
if {$changed == 0} {
  file copy -force $dir/7_route.odb $dir/8_eco.odb
  exit
}

# new and resized cells are free to move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Each net on a new or resized cell loses its wires, so that both routers take it again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
# Detailed routing that keeps the other wires stopped with DRT-1231 on pins of untouched
# cells beside new and resized ones, whose access those wires blocked. Every net on a cell
# within a micron and a row of a changed cell therefore loses its wires as well.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 270}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 270}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $changed_boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
          lappend touched $net
        }
      }
      break
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted, on changed cells and $neighbours cells beside them"
global_route -end_incremental
global_connect
check_placement -verbose

# route_retry.tcl's detailed_route, which mk/eco.mk runs here with every net's wires stripped
# (ROUTE_RETRY_ALL 1), so that the nets above are routed again with all the others
detailed_route -output_drc $dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 51 "ECO routing left $markers violations, see reports/eco_drc.rpt"
}
write_db $dir/8_eco.odb
