source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/7_groute.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
file mkdir $dir/reports

# ECO_ROUTE=all (make's default): every wire is removed, global routing runs again for every
# net with the stash's own settings, and all nets are routed again.
#
# ECO_ROUTE=keep: the nets that the ECO left keep their signed-off wires, and detailed routing
# routes the nets that the placement stage stripped (new, resized and moved cells' nets and
# every rewired net) inside the guides of its incremental global routing. It stopped with
# DRT-1231 each time it was tried: on the first form of the patch (6,181 cells) after 80
# minutes, on three pins of untouched cells beside new ones, and on the present patch (1,925
# cells) in the third pass of detailed routing (78,042, then 21,586 violations), on the scan
# enable pin of u_loop.g_entry[14].u_entry.data[81], an untouched register whose kept net the
# router had ripped up (run 2026-12-23-eco-patch). The likely reading, not confirmed in the
# router's source, is that it computes no access point for a pin that a kept wire already
# reaches, and so cannot route such a net again once it has ripped it up.
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
set routed 0
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
}
puts "eco: $routed nets with wires, $open nets to route ($mode)"

if {$mode eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The constraints name the clocks, so that their nets stay on M4 to M6 as in the frozen
  # stash (without them a first trial found 0 clock nets).
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_iterations 100 -congestion_report_file $dir/reports/route_congestion.rpt -verbose
} elseif {$mode eq "held"} {
  # ECO_ROUTE=held: the nets that the ECO left keep their signed-off wires as special wires
  # (flow/mpt_stash_eco/held.tcl), global routing runs again for the open nets alone, and
  # detailed routing routes them around the held wires, which it cannot rip up.
  source $::env(FLOW_ROOT)/flow/mpt_stash_eco/held.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment M2-M6 0.25
  set over [held_overlap $::env(ECO_START)]
  set out [open $dir/reports/route_overlap.txt w]
  foreach net $over {
    puts $out [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  close $out
  puts "eco: [llength $over] nets with wires over changed cells routed again"
  held_route $dir route 4
  write_db $dir/7_route.odb
  exit
} elseif {$mode ne "keep"} {
  utl::error FLW 71 "ECO_ROUTE is keep, held or all, not $mode"
}

detailed_route -output_drc $dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/7_route-failed.odb
  utl::error FLW 70 "ECO routing left $markers violations, see reports/route_drc.rpt"
}
write_db $dir/7_route.odb
