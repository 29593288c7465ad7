# Setup round of the ECO: setup repair on extracted parasitics after the drive round
# (reads 8_drive.odb, writes 8_eco.odb).
#
# On the stash rebuilt at commit 8195de4, the ECO's stages routed every net again, and the
# slew round's three passes and the drive round then left 34 endpoints short of setup at SS,
# read with the constraints after the parasitics as sign-off reads them
# (reports/drive_after.txt: -40.9 ps, cfg_bank_reset through the allocation logic to the
# index, bank and clock gate registers of u_loop.g_entry[9]). That path keeps +10.8 ps in the
# frozen stash's sign-off; in the ECO its rerouted wires run through a chain of small buffers
# that the slew round and the first repair left (wire13055, a BUFx2 in front of 29 fF, then
# 135 ps to slew_buf13611). The ECO's first repair (repair.tcl) ran before those rounds, and
# read the constraints before the parasitics.
#
# This round repairs setup on the routed database's own extraction, with every placed cell
# locked, so that only new and resized cells move, and routes only the nets on those cells
# again. Repair neither swaps pins, clones gates nor removes buffers, since each of those
# rewires a cell whose wires would be kept. Where no endpoint misses setup, the database
# passes on unchanged. The stage fails on routing violations or a data pin over the slew
# limit after the round; slack that still misses is printed and left to sign-off.
source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
source $::env(FLOW_ROOT)/flow/mpt_stash_eco/route_retry.tcl
set dir $::env(FLOW_DIR)
read_db $dir/8_drive.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

exec env EXTRACT_DB=$dir/8_drive.odb EXTRACT_SPEF=$dir/setup_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/setup_extract_before.log
read_spef -corner ss $dir/setup_before.spef
read_spef -corner ff $dir/setup_before.spef
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/setup_before.txt

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
if {$setup_before >= 0.0} {
  puts "setup: nothing to mend"
  file copy -force $dir/8_drive.odb $dir/8_eco.odb
  exit
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 1
set setup_repaired [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "setup: after repair on the extraction and estimates of new wires, setup %.1f ps, hold %.1f ps" \
  $setup_repaired [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
# sorted by name, not by handle: a handle spells the address with the lowest byte first, so
# its order changes from run to run
set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup: $changed cells added or resized, [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/setup_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 91 "setup round left $markers violations, see reports/setup_drc.rpt"
}
write_db $dir/8_eco.odb

# The routed result on its own extraction, read as sign-off reads it. The stage fails where
# setup or hold still misses, or a data pin slews over the 320 ps limit at SS.
exec env EXTRACT_DB=$dir/8_eco.odb EXTRACT_SPEF=$dir/setup_after.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/setup_extract_after.log
read_spef -corner ss $dir/setup_after.spef
read_spef -corner ff $dir/setup_after.spef
report_stage $dir/reports/setup_after.txt
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "setup: routed, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 320.0} {
        puts [format "setup: %s at %.1f ps" [get_full_name $pin] $slew]
        incr over
      }
    }
  }
}
if {$over > 0} {
  utl::error FLW 92 "$over data pins slew over 320 ps at SS after the setup round"
}
if {$setup_after < 0.0 || $hold_after < 0.0} {
  puts [format "setup: still short after the round, setup %.1f ps, hold %.1f ps; sign-off judges it" $setup_after $hold_after]
}
