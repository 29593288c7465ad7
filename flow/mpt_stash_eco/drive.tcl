# Drive round of the ECO: a repeater on each long data net that still slews near or over the
# limit after the slew round (reads 8_slew.odb, writes 8_eco.odb).
#
# The ECO stash's first sign-off read three pins over the 320 ps limit at SS, on two nets that
# the slew round had already split. The slew round gives a cluster of far loads a buffer at the
# cluster's centre; on these nets that left a weak driver alone in front of the whole wire to
# that buffer: u_loop.g_entry[3].u_entry.load, an INVx1 (_65050_) 72 um from its only load
# (366.7 ps at its output, 393.5 ps at slew_buf13495/A), and _24971_, an OA211x2 (_35877_)
# 94 um from its only load (326.4 ps at slew_buf13492/A). A further pass of the slew round put
# a second buffer next to the first (slew_buf13495 beside slew_buf13455), which cannot help.
#
# A first form of this round put a buffer beside the driver of every net over the slew round's
# 280 ps mark (8 nets) and read the routed result on extracted parasitics (logs/8_eco_drive.log
# of that run): six of them fell, to 160.4 to 297.0 ps, but two that had passed the limit
# rose from 280.5 and 286.1 ps to 422.2 and 448.9 ps, because their wires,
# routed again, came out on lower layers (net13073: 4.8 kOhm and 29.7 fF before, 8.5 kOhm
# and 40.1 fF after), where the wire's own resistance sets the slew whatever drives it.
# So this round now takes only nets over 300 ps, and splits the wire itself: a net whose far
# loads are one load gets its repeater half way along, so that each half has a quarter of the
# wire's delay; a net with several far loads gets it beside the driver. Every placed cell is
# locked, and only the new cells and the nets that they split are routed again. Slews are read
# on parasitics extracted from the routed database, with the constraints read after the
# parasitics, as sign-off does.
source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
source $::env(FLOW_ROOT)/flow/mpt_stash_eco/route_retry.tcl
set dir $::env(FLOW_DIR)
read_db $dir/8_slew.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

exec env EXTRACT_DB=$dir/8_slew.odb EXTRACT_SPEF=$dir/drive_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/drive_extract_before.log
read_spef -corner ss $dir/drive_before.spef
read_spef -corner ff $dir/drive_before.spef
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/drive_before.txt

# the round's mark for data nets (the limit is 320 ps at every corner)
set data_limit 300.0
# loads within this distance of the driver (um, Manhattan) are near
set near_um 12.0
# the repeater: the slew round's strongest data buffer
set cell BUFx6f_ASAP7_75t_R

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 55 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
# worst slew at SS on a net's driver and loads
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# nets to drive, chosen before any edit: data nets with a cell driver and a pin over the mark
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst [net_worst_slew $net]
  if {$worst > $data_limit} {
    lappend nets [list $net $worst]
  }
}
puts "drive: [llength $nets] data nets over $data_limit ps at SS"
if {[llength $nets] == 0} {
  puts "drive: nothing to mend"
  file copy -force $dir/8_slew.odb $dir/8_eco.odb
  exit
}

global_route -start_incremental
set touched {}
foreach item $nets {
  lassign $item net worst
  set name [$net getName]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set pins {}
  set far 0.0
  set far_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend pins [sta_pin $iterm]
    lassign [$iterm getAvgXY] found x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$d > $far} {
      set far $d
    }
    if {$d > $near_um * 1000} {
      lappend far_loads [list $x $y]
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 56 "net $name slews $worst ps and has no load"
  }
  if {[llength $pins] == 1 && [llength $far_loads] == 1} {
    lassign [lindex $far_loads 0] x y
    set bx [expr {($dx + $x) / 2.0}]
    set by [expr {($dy + $y) / 2.0}]
    set where "half way"
  } else {
    set bx $dx
    set by $dy
    set where "beside the driver"
  }
  insert_buffer -buffer_cell $cell -net $name -load_pins $pins \
    -location [list [um $bx] [um $by]] -buffer_name drive_buf -net_name drive_net
  puts [format "drive: %s (%.1f ps) from %s %s, %d loads up to %.1f um away, behind a new %s %s" \
    $name $worst [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    [llength $pins] [um $far] $cell $where]
  lappend touched $net
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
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
puts "drive: $changed cells added, [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/drive_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 57 "drive round left $markers violations, see reports/drive_drc.rpt"
}
write_db $dir/8_eco.odb

# The routed result on its own extracted parasitics: a pin still over the 320 ps limit at SS
# sends its net to a second round, and the stage fails if one is still over after that.
exec env EXTRACT_DB=$dir/8_eco.odb EXTRACT_SPEF=$dir/drive_after.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/drive_extract_after.log
read_spef -corner ss $dir/drive_after.spef
read_spef -corner ff $dir/drive_after.spef
report_stage $dir/reports/drive_after.txt
foreach item $nets {
  lassign $item net before
  set worst [net_worst_slew $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set yterm [[$iterm getInst] findITerm Y]
      if {$yterm ne "NULL" && [$yterm getNet] ne "NULL"} {
        set worst [expr {max($worst, [net_worst_slew [$yterm getNet]])}]
      }
    }
  }
  puts [format "drive: %s %.1f ps before, %.1f ps after on it and its repeater's net" [$net getName] $before $worst]
}
set limit 320.0
set still {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL" && [net_worst_slew $net] > $limit} {
    puts [format "drive: %s still at %.1f ps" [$net getName] [net_worst_slew $net]]
    lappend still $net
  }
}
if {[llength $still] == 0} {
  puts "drive: no data net over $limit ps at SS"
  exit
}

# Second round. A repeater beside the driver of a net with several far loads leaves the whole
# wire on the repeater's own net, and on the stash corrected for the walk restart two such
# nets stayed over the limit (329.7 and 339.6 ps, six loads up to 108 um away). Each net still
# over the limit now gets a second repeater half way between its driver and the centre of its
# far loads, which it drives alone; the near loads stay on the driver.
file rename -force $dir/8_eco.odb $dir/8_eco_round1.odb
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set touched {}
foreach net $still {
  set name [$net getName]
  set worst [net_worst_slew $net]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set far_pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $near_um * 1000} {
      lappend far_pins [sta_pin $iterm]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far_pins] == 0} {
    utl::error FLW 59 "net $name slews $worst ps with no load farther than $near_um um"
  }
  set bx [expr {($dx + $sx / [llength $far_pins]) / 2.0}]
  set by [expr {($dy + $sy / [llength $far_pins]) / 2.0}]
  insert_buffer -buffer_cell $cell -net $name -load_pins $far_pins \
    -location [list [um $bx] [um $by]] -buffer_name drive_buf -net_name drive_net
  puts [format "drive: round 2, %s (%.1f ps), %d far loads behind a new %s half way to their centre" \
    $name $worst [llength $far_pins] $cell]
  lappend touched $net
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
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
set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "drive: round 2, $changed cells added, [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/drive2_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 57 "drive round 2 left $markers violations, see reports/drive2_drc.rpt"
}
write_db $dir/8_eco.odb

exec env EXTRACT_DB=$dir/8_eco.odb EXTRACT_SPEF=$dir/drive_after2.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/drive_extract_after2.log
read_spef -corner ss $dir/drive_after2.spef
read_spef -corner ff $dir/drive_after2.spef
report_stage $dir/reports/drive_after2.txt
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL" && [net_worst_slew $net] > $limit} {
    puts [format "drive: round 2, %s still at %.1f ps" [$net getName] [net_worst_slew $net]]
    incr over
  }
}
if {$over > 0} {
  utl::error FLW 58 "$over data nets still slew over $limit ps at SS"
}
puts "drive: no data net over $limit ps at SS after round 2"
