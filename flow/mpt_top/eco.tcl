source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/7_route.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
set_propagated_clock [all_clocks]
partition_hold_margin $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc 10
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics of the routed database
# Extraction runs in a session of its own, because it drops the router's patches from the
# database in memory.
exec env EXTRACT_DB=$dir/7_route.odb EXTRACT_SPEF=$dir/eco_before.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/eco_extract.log
read_spef -corner ss $dir/eco_before.spef
read_spef -corner ff $dir/eco_before.spef
report_stage $dir/reports/eco_before.txt
set slow [report_clock_corner $dir/7_route.odb $dir/eco_before.spef ss $dir/reports/eco_before_clocks_ss.txt]
set quick [report_clock_corner $dir/7_route.odb $dir/eco_before.spef ff $dir/reports/eco_before_clocks_ff.txt]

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
# pins at the worse corner. Arrivals come from the one-corner sessions above. What each size
# changes is timed in this session, where the mixed latency of the slot clock's source is the
# same before and after.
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

proc windows {choice} {
  set slow_values {}
  set quick_values {}
  foreach entry $::pins {
    set name [lindex $entry 0]
    set ss [dict get $::slow $name]
    set ff [dict get $::quick $name]
    dict for {cell master} $choice {
      lassign [dict get $::change $cell $master $name] dss dff
      set ss [expr {$ss + $dss}]
      set ff [expr {$ff + $dff}]
    }
    lappend slow_values $ss
    lappend quick_values $ff
  }
  set slow_window [expr {[tcl::mathfunc::max {*}$slow_values] - [tcl::mathfunc::min {*}$slow_values]}]
  set quick_window [expr {[tcl::mathfunc::max {*}$quick_values] - [tcl::mathfunc::min {*}$quick_values]}]
  return [list $slow_window $quick_window]
}

set choice {}
foreach cell $cells {
  dict set choice [$cell getName] [[$cell getMaster] getName]
}
set start [windows $choice]
set best [tcl::mathfunc::max {*}$start]
for {set pass 0} {$pass < 10} {incr pass} {
  set improved 0
  foreach cell $cells {
    set name [$cell getName]
    foreach master $sizes {
      set trial [dict replace $choice $name $master]
      set worst [tcl::mathfunc::max {*}[windows $trial]]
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
lassign [windows $choice] slow_window quick_window
puts [format "eco: partition clock pins within %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f after resizing" \
  {*}$start $slow_window $quick_window]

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
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 51 "ECO routing left $markers violations, see reports/eco_drc.rpt"
}
write_db $dir/8_eco.odb
