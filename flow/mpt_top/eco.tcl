source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set dir $::env(FLOW_DIR)
set start $dir/$::env(FLOW_ECO_START)
set tag $::env(FLOW_ECO_TAG)
read_db $start
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
set_propagated_clock [all_clocks]
# The repair here asks 20 ps more hold at the partitions' clock pins, where the earlier stages
# ask 10: the routing that follows moves these pins' hold by a few picoseconds, and flat
# timing reads the scan inputs into the slices 11 to 13 ps worse than their timing views.
partition_hold_margin $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc 20
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics of the routed database
# Extraction runs in a session of its own, because it drops the router's patches from the
# database in memory.
exec env EXTRACT_DB=$start EXTRACT_SPEF=$dir/${tag}_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/${tag}_extract.log
read_spef -corner ss $dir/${tag}_before.spef
read_spef -corner ff $dir/${tag}_before.spef
report_stage $dir/reports/${tag}_before.txt
set slow [report_clock_corner $start $dir/${tag}_before.spef ss $dir/reports/${tag}_before_clocks_ss.txt]
set quick [report_clock_corner $start $dir/${tag}_before.spef ff $dir/reports/${tag}_before_clocks_ff.txt]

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

# clock balance on extracted parasitics
# The partition clock pins were balanced on estimated wires. Each pin's driver, and the buffer
# that feeds the clk_bank drivers, now takes the size that gives the narrowest window over the
# pins at the worse corner. The two clocks of one slice are held closer still, because the
# slice's own paths from clk_slot to clk_bank have less hold margin than the window allows,
# so a difference between them counts twice. Arrivals come from the one-corner sessions
# above. What each size changes is timed in this session, where the mixed latency of the
# slot clock's source is the same before and after.
proc inputs_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

set sizes {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
set pins {}
set cells {}
foreach entry [partition_clock_pins] {
  lassign $entry inst name
  set iterm [$inst findITerm $name]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  lappend pins [list [$inst getName]/$name $driver]
  lappend cells $driver
  if {$name eq "clk_bank"} {
    set common [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    while {[llength [inputs_of [[$common findITerm Y] getNet]]] == 1} {
      set common [[[[$common findITerm A] getNet] getFirstOutput] getInst]
    }
  }
}
lappend cells $common

proc arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach entry $::pins {
    set pin [get_pins [lindex $entry 0]]
    dict set found [lindex $entry 0] [list [clock_pin_arrival $pin ss] [clock_pin_arrival $pin ff]]
  }
  return $found
}

set base [arrivals]
set change {}
foreach cell $cells {
  set original [[$cell getMaster] getName]
  foreach master $sizes {
    swap_master $cell $master
    set now [arrivals]
    foreach entry $pins {
      set name [lindex $entry 0]
      lassign [dict get $now $name] ss ff
      lassign [dict get $base $name] ss0 ff0
      dict set change [$cell getName] $master $name [list [expr {$ss - $ss0}] [expr {$ff - $ff0}]]
    }
  }
  swap_master $cell $original
}

# Returns the window over all pins and the largest difference between the two clocks of one
# partition, each at SS and at FF, for a choice of sizes and the delay added in front of
# drivers.
set added {}
proc spread {choice} {
  set slow_values {}
  set quick_values {}
  set at {}
  foreach entry $::pins {
    set name [lindex $entry 0]
    set ss [dict get $::slow $name]
    set ff [dict get $::quick $name]
    dict for {cell master} $choice {
      lassign [dict get $::change $cell $master $name] dss dff
      set ss [expr {$ss + $dss}]
      set ff [expr {$ff + $dff}]
    }
    if {[dict exists $::added $name]} {
      lassign [dict get $::added $name] dss dff
      set ss [expr {$ss + $dss}]
      set ff [expr {$ff + $dff}]
    }
    lappend slow_values $ss
    lappend quick_values $ff
    dict set at $name [list $ss $ff]
  }
  set slow_pair 0.0
  set quick_pair 0.0
  dict for {name times} $at {
    if {![regsub {/clk_bank$} $name /clk_slot other] || ![dict exists $at $other]} {
      continue
    }
    lassign $times bank_ss bank_ff
    lassign [dict get $at $other] slot_ss slot_ff
    set slow_pair [expr {max($slow_pair, abs($bank_ss - $slot_ss))}]
    set quick_pair [expr {max($quick_pair, abs($bank_ff - $slot_ff))}]
  }
  set slow_window [expr {[tcl::mathfunc::max {*}$slow_values] - [tcl::mathfunc::min {*}$slow_values]}]
  set quick_window [expr {[tcl::mathfunc::max {*}$quick_values] - [tcl::mathfunc::min {*}$quick_values]}]
  return [list $slow_window $quick_window $slow_pair $quick_pair $at]
}

# The window must stay within the plan's 30 ps at both corners, which the cost holds to
# 27 ps by a steep penalty beyond it.
proc cost {choice} {
  lassign [spread $choice] slow_window quick_window slow_pair quick_pair
  set over [expr {max(0.0, $slow_window - 27.0, $quick_window - 27.0)}]
  return [expr {max($slow_window, $quick_window, 2 * $slow_pair, 2 * $quick_pair) + 10 * $over}]
}

set choice {}
foreach cell $cells {
  dict set choice [$cell getName] [[$cell getMaster] getName]
}
set before [lrange [spread $choice] 0 3]
set best [cost $choice]
# A round whose pins are already within the window changes no clock cell, since every
# resized driver is routed again and moves its pins by as much as it gains.
lassign $before slow_window quick_window slow_pair quick_pair
set balanced [expr {max($slow_window, $quick_window, 2 * $slow_pair, 2 * $quick_pair) <= 27.0}]
for {set pass 0} {!$balanced && $pass < 10} {incr pass} {
  set improved 0
  foreach cell $cells {
    set name [$cell getName]
    foreach master $sizes {
      set trial [dict replace $choice $name $master]
      set worst [cost $trial]
      if {$worst < $best - 0.1} {
        set best $worst
        set choice $trial
        set improved 1
      }
    }
  }
  if {!$improved} {
    break
  }
}
foreach cell $cells {
  swap_master $cell [dict get $choice [$cell getName]]
}
set sized [lrange [spread $choice] 0 3]

# Sizes alone cannot take out a difference that lies in the wire of one branch. The earlier
# clock of the partition with the largest difference then gets a delay stage in front of its
# driver, as long as that lowers the cost. Each stage counts with its own delay, which moves
# its one pin alone.
proc pair_worst {} {
  set worst {}
  set at [lindex [spread $::choice] 4]
  dict for {name times} $at {
    if {![regsub {/clk_bank$} $name /clk_slot other] || ![dict exists $at $other]} {
      continue
    }
    lassign $times bank_ss bank_ff
    lassign [dict get $at $other] slot_ss slot_ff
    set gap [expr {max(abs($bank_ss - $slot_ss), abs($bank_ff - $slot_ff))}]
    set earlier [expr {$bank_ss + $bank_ff < $slot_ss + $slot_ff ? $name : $other}]
    if {$worst eq "" || $gap > [lindex $worst 0]} {
      set worst [list $gap $earlier]
    }
  }
  return $worst
}

# The stages are inserted inside the global router's incremental window, which then routes
# their new nets. A stage inserted before it, and left in place by legalization, has no
# guides, and detailed routing leaves the net between the stage and its driver without wires.
global_route -start_incremental
set stages 0
for {set count 0} {!$balanced && $count < 4} {incr count} {
  lassign [pair_worst] gap name
  set driver [lindex [lsearch -inline -index 0 $pins $name] 1]
  set input [$driver findITerm A]
  lassign [$input getAvgXY] found x y
  set stage clk_pair_delay_$count
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$driver getName]/A] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $stage -net_name ${stage}_net
  set buffer [[[$input getNet] getFirstOutput] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  sta::worst_slack_cmd max
  set kept $added
  set output_pin [get_pins [$buffer getName]/Y]
  set input_pin [get_pins [$buffer getName]/A]
  set dss [expr {[clock_pin_arrival $output_pin ss] - [clock_pin_arrival $input_pin ss]}]
  set dff [expr {[clock_pin_arrival $output_pin ff] - [clock_pin_arrival $input_pin ff]}]
  if {[dict exists $added $name]} {
    lassign [dict get $added $name] old_ss old_ff
    set dss [expr {$dss + $old_ss}]
    set dff [expr {$dff + $old_ff}]
  }
  dict set added $name [list $dss $dff]
  set worst [cost $choice]
  if {$worst >= $best - 0.1} {
    set added $kept
    set net [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    break
  }
  set best $worst
  incr stages
  puts [format "eco: delay stage in front of %s, %.1f ps apart before" [$driver getName] $gap]
}

lassign [spread $choice] slow_window quick_window slow_pair quick_pair
puts [format "eco: partition clock pins within %.1f ps at SS and %.1f ps at FF, a partition's two clocks within %.1f and %.1f ps, before" {*}$before]
puts [format "eco: %.1f, %.1f, %.1f and %.1f ps after resizing, %.1f, %.1f, %.1f and %.1f ps after %d delay stages" \
  {*}$sized $slow_window $quick_window $slow_pair $quick_pair $stages]

# Setup repair neither swaps pins, clones gates nor removes buffers, because each of those
# rewires a cell that is neither new nor resized, whose wires would then be kept.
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
  file copy -force $start $dir/$::env(FLOW_ECO_RESULT)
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
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/${tag}-failed.odb
  utl::error FLW 51 "ECO routing left $markers violations, see reports/${tag}_drc.rpt"
}
# A net that detailed routing did not take shows no violation, so every connected net must
# have wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_db $dir/${tag}-failed.odb
  utl::error FLW 52 "ECO routing left [llength $unrouted] connected nets without wires: [lrange $unrouted 0 9]"
}
write_db $dir/$::env(FLOW_ECO_RESULT)
