source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set dir $::env(FLOW_DIR)
read_db $dir/8_eco1.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# parasitics of the first round's routing
exec env EXTRACT_DB=$dir/8_eco1.odb EXTRACT_SPEF=$dir/eco_round_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/eco_round_extract.log
read_spef -corner ss $dir/eco_round_before.spef
read_spef -corner ff $dir/eco_round_before.spef
report_stage $dir/reports/eco_round_before.txt

# The first round's rerouting left the stash with a few misses that sign-off reads and the
# first round's repair had not seen: gated clock leaves whose sinks slew up to 72 ps at TT
# (60 allowed), the scan enable nets of the entries' clock gates at 351 ps, a scan link
# behind a late gated clock at -11.2 ps of hold, and the two scan input paths at -44.8 ps of
# setup behind four hold buffers each. This round mends them on the routed database, with
# every placed cell locked.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set touched {}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 53 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Incremental global routing follows every edit from here on. A first run that started it
# after the clock leaf splits left four of the fourteen new clock nets without guides, and
# detailed routing left them open (sign-off's LVS and parasitics found them).
global_route -start_incremental

# clock leaves
# Sign-off's 60 ps at TT reads about 7% higher at SS, so a leaf is split where a register's
# clock pin slews above 56 ps at SS. The far half of its register sinks gets a buffer of its
# own at their centre, which shortens the long wire and adds about its own delay to those
# sinks. Sign-off's limit is on registers' clock pins, so only those count, and a net's
# buffer and inverter loads stay where they are: a split of the trunk above the leaf
# buffers (a first trial split clknet_3_4_0_clk_slot_regs, whose leaf buffers lie 88 um
# apart) delayed a whole branch of registers by about 80 ps and failed hold at FF by
# 54.9 ps on 36 endpoints.
proc is_register_sink {iterm} {
  return [expr {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_register_sink $iterm]} {
      continue
    }
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > 56.0} {
    lappend leaves [list $net $driver $worst]
  }
}
set split 0
set behind_split {}
foreach leaf $leaves {
  lassign $leaf net driver worst
  lassign [$driver getAvgXY] found dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_register_sink $iterm]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
  }
  set sinks [lsort -real -decreasing -index 0 $sinks]
  set far [lrange $sinks 0 [expr {([llength $sinks] + 1) / 2 - 1}]]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach sink $far {
    lassign $sink distance iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [sta_pin $iterm]
    lappend behind_split [$iterm getInst]
  }
  set count [llength $far]
  set name clk_split_$split
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list [expr {$sx / $count / 1000.0}] [expr {$sy / $count / 1000.0}]] -buffer_name $name -net_name $name
  set buffer [[[[lindex $far 0 1] getNet] getFirstOutput] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend touched $net
  puts [format "eco_round: %s split, %d of %d sinks behind %s, worst slew %.1f ps at SS" \
    [$net getName] $count [llength $sinks] [$buffer getName] $worst]
  incr split
}

# Nets that this round reroutes come out longer than their old wires: with a margin of 15%
# one net of 25 loads (place6530) left routing at 332 ps against 320. A margin of 25% changed
# 377 cells and 713 nets, and detailed routing still held 32 violations after 25 passes, so
# 20% is kept.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 3 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# scan inputs
# A path that misses setup behind hold buffers gives one up where its hold at FF keeps 8 ps
# over the buffer's own delay there (at most 20 ps).
set removed {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [regexp {^hold} [$inst getName]] && [$pin is_driver]} {
      lappend buffers $inst
    }
  }
  foreach buffer [lreverse $buffers] {
    if {[get_property $endpoint slack_min] < 28.0 || [get_property $endpoint slack_max] >= 0.0} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set name [$buffer getName]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    lappend removed $name
    lappend touched $input
    puts [format "eco_round: %s removed before %s, setup %.1f ps, hold %.1f ps" $name \
      [get_full_name $endpoint] [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
  }
}

repair_timing -hold -hold_margin 8
mend_hold 8

# The registers behind a new split buffer are timed here on global-route estimates of its
# wire. In a first run with the margin of 8 ps alone, six of them came out of routing at
# -4.4 ps of hold at FF, so their data inputs keep 15 ps, while setup allows.
set mended 0
# Lists of database objects are sorted by name: their handles spell the object's address
# with the lowest byte first, so an order by handle changes from run to run with the
# address space layout, and with it the order of edits, wire removals and routing.
foreach inst [lmap name [lsort -unique [lmap inst $behind_split {$inst getName}]] {$block findInst $name}] {
  foreach term {D SI} {
    set pin [get_pins -quiet "[$inst getName]/$term"]
    if {[llength $pin] != 1} {
      continue
    }
    for {set count 0} {$count < 4} {incr count} {
      if {[get_property $pin slack_min] >= 15.0 || [get_property $pin slack_max] < 50.0} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_split -net_name hold_split
      incr mended
    }
  }
}
puts "eco_round: $mended hold buffers in front of registers behind split buffers"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    $inst setPlacementStatus PLACED
  }
}
puts "eco_round: $split clock leaves split, [llength $removed] hold buffers removed, $changed cells added or resized"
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
puts "eco_round: [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/eco_round_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 52 "second ECO round left $markers violations, see reports/eco_round_drc.rpt"
}
write_db $dir/8_eco.odb
