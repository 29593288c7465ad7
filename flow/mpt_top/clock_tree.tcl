# The tree is built and balanced with the slow corner alone, so that the slot clock's latency
# is that corner's own. Repair at both corners follows in flow/mpt_top/cts.tcl.
set corner ss
source $::env(FLOW_ROOT)/flow/mpt_top/one_corner.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/5_place.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set sdc $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
read_constraints $sdc
set dir $::env(FLOW_DIR)
set block [ord::get_db_block]

# port buffers and scan enable
# As in the partitions, every port that switches gets a buffer of its own, and scan_en is
# freed from its constant for the buffering and set back by the SDC after the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

set_wire_rc -clock -layer M5

# partitions, divider, test mux and clk_bank port registers off the tree
# The tree builder would put the partition clock pins on one macro tree with unknown delay.
# They get branches of their own below, balanced by hand. The divider and the test mux input
# hang on the clk_bank root, so that clk_slot starts as early as possible. The clk_bank port
# registers get a branch of their own too, which is delayed to the mean arrival of all the
# top's clk_bank registers, the divider included.
set divider [clock_divider]
set port_registers [lmap pin [port_register_clock_pins clk_bank] {sta::sta_to_db_pin $pin}]
set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks clk_slot] sources] 0] instance]]
set divider_clock [sta::sta_to_db_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "is_clock == 1"]]
set mux_input {}
foreach iterm [[[$block findBTerm clk_bank] getNet] getITerms] {
  if {[$iterm getInst] eq $mux} {
    set mux_input $iterm
  }
}
if {$mux_input eq ""} {
  utl::error FLW 65 "clk_bank does not reach [$mux getName]"
}
foreach entry [partition_clock_pins] {
  [[lindex $entry 0] findITerm [lindex $entry 1]] disconnect
}
$divider_clock disconnect
$mux_input disconnect
foreach iterm $port_registers {
  $iterm disconnect
}

# clock generation
# The divider, the inverter behind its inverted output and the mux start the slot clock. They
# take their fastest flavours, so that clk_slot can reach the partitions near the 200 ps of
# source latency that they assume.
swap_master $divider SDFHx4_ASAP7_75t_SL
swap_master $mux AO22x2_ASAP7_75t_SL
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set chain {}
  set inst [[$net getFirstOutput] getInst]
  while {[string match {INVx*} [[$inst getMaster] getName]]} {
    lappend chain $inst
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  if {$inst eq $divider} {
    foreach inverter $chain {
      swap_master $inverter INVx4_ASAP7_75t_SL
    }
  }
}

# tree of the top's own registers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Puts a buffer in front of some loads of a net, at a location in um, and marks its output
# net as a clock net. Returns the buffer. Nets never take the name of an instance, because
# SPEF readers then take the net's nodes for pins of that instance.
proc clock_buffer {cell net loads location name} {
  set pins [lmap iterm $loads {sta_pin $iterm}]
  if {[llength $pins] == 1} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  } else {
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
  }
  set buffer [[lindex $loads 0] getNet]
  set buffer [[$buffer getFirstOutput] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  return $buffer
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc inputs_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# clk_bank root
# One buffer beside the port drives the divider, the test mux, the top's clk_bank tree and
# the clk_bank branches to the partitions.
set port [$block findBTerm clk_bank]
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {min([$box yMin], [$core yMax] - 1000) / 1000.0}]]
set port_net [$port getNet]
set root_buffer [clock_buffer BUFx12_ASAP7_75t_L $port_net [inputs_of $port_net] $port_location clk_bank_root]
set bank_root [[$root_buffer findITerm Y] getNet]
$divider_clock connect $bank_root
$mux_input connect $bank_root
set mux_output [sta::sta_to_db_pin [lindex [get_property [get_clocks clk_slot] sources] 0]]
set slot_root [$mux_output getNet]

# register trees
# Each tree as built gets a buffer of its own at its root, in front of which it is delayed
# below. The clk_bank port registers hang on one buffer beside them.
set loads [lmap iterm [inputs_of $bank_root] {expr {[$iterm getInst] in [list $divider $mux] ? [continue] : $iterm}}]
set bank_tree [[clock_buffer BUFx12_ASAP7_75t_L $bank_root $loads [location_of [lindex $loads 0]] clk_bank_tree] findITerm A]
foreach iterm $port_registers {
  $iterm connect $bank_root
}
set port_tree [[clock_buffer BUFx4_ASAP7_75t_L $bank_root $port_registers [location_of [lindex $port_registers 0]] clk_bank_ports] findITerm A]
set loads [inputs_of $slot_root]
set slot_tree [[clock_buffer BUFx12_ASAP7_75t_L $slot_root $loads [location_of [lindex $loads 0]] clk_slot_tree] findITerm A]

# partition branches
# Partition clock pins face the stash across channels that hold no rows. Each pin gets a
# driver of its own on the row point that gives the shortest way from the clock root to the
# pin, and from there a single wire along the channel. The drivers of each clock hang on one
# buffer in their midst, which is where both clocks are delayed together.
proc row_point {x y rx ry} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin] + 2000), [$box xMax] - 2000)}]
    set py [$box yMin]
    set near [expr {abs($px - $x) + abs($py - $y)}]
    set cost [expr {$near + abs($px - $rx) + abs($py - $ry)}]
    if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $near < [lindex $best 1])} {
      set best [list $cost $near $px $py]
    }
  }
  return [lrange $best 2 3]
}

proc place_clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [row_point $x $y $x $y] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $inst
}

set drivers {}
foreach clock {clk_bank clk_slot} {
  set root [expr {$clock eq "clk_bank" ? $bank_root : $slot_root}]
  set root_driver [expr {$clock eq "clk_bank" ? [$root_buffer findITerm Y] : $mux_output}]
  lassign [$root_driver getAvgXY] found rx ry
  set xs {}
  set ys {}
  foreach entry [partition_clock_pins] {
    lassign $entry inst name
    if {$name ne $clock} {
      continue
    }
    set pin [$inst findITerm $name]
    lassign [$pin getAvgXY] found x y
    lassign [row_point $x $y $rx $ry] dx dy
    set driver [place_clock_cell BUFx12_ASAP7_75t_SL ${clock}_[$inst getName]_driver $dx $dy]
    set branch [odb::dbNet_create $block ${clock}_[$inst getName]]
    $branch setSigType CLOCK
    [$driver findITerm Y] connect $branch
    $pin connect $branch
    [$driver findITerm A] connect $root
    lappend drivers [list $pin $driver]
    lappend xs $dx
    lappend ys $dy
  }

  # The clk_bank drivers hang on a buffer of their own, where clk_bank is delayed as a
  # whole. The clk_slot drivers hang on the mux straight away, because clk_slot is delayed
  # at the divider and every buffer after it lengthens the path from slot_phase.
  if {$clock eq "clk_bank"} {
    set cx [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set common [place_clock_cell BUFx12_ASAP7_75t_SL clk_bank_common $cx $cy]
    set net [odb::dbNet_create $block clk_bank_partitions]
    $net setSigType CLOCK
    foreach entry [lrange $drivers end-[expr {[llength $xs] - 1}] end] {
      set input [[lindex $entry 1] findITerm A]
      $input disconnect
      $input connect $net
    }
    [$common findITerm Y] connect $net
    [$common findITerm A] connect $root
    set common_input(clk_bank) [$common findITerm A]
  }
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock balance at the partition pins
# Delay is added in stages from a short list of buffers, slowest first. A stage that would
# take its pin past the target by more than the tolerance is taken out again and the next
# faster one tried. The slot clock is delayed at the divider, which also delays the top's
# slot tree, where the delay is wanted anyway.
# The slot clock's path is mostly SLVT (divider, mux and drivers), so clk_bank is delayed
# with SLVT buffers too, to keep the two together at the fast corner.
set step_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set target 200.0
set tolerance 5.0

proc pin_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry $::drivers {
    set pin [lindex $entry 0]
    if {$clock eq "all" || [[$pin getMTerm] getName] eq $clock} {
      lappend arrivals [clock_pin_arrival [sta_pin $pin] ss]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Takes a stage out again and joins its load to the net in front of it.
proc undo_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [inputs_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Adds stages in front of a pin until the script measure comes within the tolerance of the
# target, or the guard script returns false. Each round tries the list and keeps the slowest
# stage that stays within the tolerance, else the one that ends nearest the target (when
# strict, never past the tolerance), and stops when no stage gets nearer than the pin already
# is. Returns the measure at the end.
proc delay_toward {iterm measure target name {guard {expr 1}} {strict 0}} {
  sta::worst_slack_cmd max
  set value [uplevel #0 $measure]
  set count 0
  while {$value < $target - $::tolerance && $count < 60} {
    set best {}
    foreach cell $::step_cells {
      set buffer [clock_buffer $cell [$iterm getNet] [list $iterm] [location_of $iterm] ${name}_$count]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set next [uplevel #0 $measure]
      set allowed [expr {[uplevel #0 $guard] && !($strict && $next > $target + $::tolerance)}]
      undo_stage $buffer
      if {$allowed && ($best eq "" || abs($next - $target) < abs([lindex $best 1] - $target))} {
        set best [list $cell $next]
      }
      if {$allowed && $next <= $target + $::tolerance} {
        break
      }
    }
    if {$best eq "" || abs([lindex $best 1] - $target) >= abs($value - $target)} {
      break
    }
    clock_buffer [lindex $best 0] [$iterm getNet] [list $iterm] [location_of $iterm] ${name}_$count
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set value [uplevel #0 $measure]
    incr count
  }
  return $value
}

# both clocks together, the earlier one first, then both up to the target
set bank [mean [pin_arrivals clk_bank]]
set slot [mean [pin_arrivals clk_slot]]
puts [format "clock balance: clk_bank %.1f ps, clk_slot %.1f ps at the partition pins at SS" $bank $slot]
if {$bank < $slot} {
  set bank [delay_toward $common_input(clk_bank) {mean [pin_arrivals clk_bank]} $slot clk_bank_delay]
} else {
  set slot [delay_toward $divider_clock {mean [pin_arrivals clk_slot]} $bank clk_slot_delay]
}
while {min($bank, $slot) < $target - $tolerance} {
  set bank [delay_toward $common_input(clk_bank) {mean [pin_arrivals clk_bank]} [expr {max($slot, $target)}] clk_bank_delay_up]
  set slot [delay_toward $divider_clock {mean [pin_arrivals clk_slot]} [expr {max($bank, $target)}] clk_slot_delay_up]
}
puts [format "clock balance: clk_bank %.1f ps, clk_slot %.1f ps at the partition pins at SS" $bank $slot]

# Swaps a clock buffer through a list of sizes and keeps the one that brings the measure
# nearest the target without passing it by more than 2 ps.
set sizes {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}

proc size_toward {inst measure target} {
  set best {}
  foreach master $::sizes {
    swap_master $inst $master
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set value [uplevel #0 $measure]
    set error [expr {$value > $target + 2.0 ? 1e6 : abs($value - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error $value]
    }
  }
  swap_master $inst [lindex $best 0]
  estimate_parasitics -placement
  return [lindex $best 2]
}

# each pin up to the latest one
# Stages take a pin to within a stage of the latest, and the size of its driver the rest.
set latest [tcl::mathfunc::max {*}[pin_arrivals all]]
foreach entry $drivers {
  lassign $entry pin driver
  set measure "clock_pin_arrival \[sta_pin $pin\] ss"
  set tolerance 2.0
  delay_toward [$driver findITerm A] $measure $latest [$driver getName]_trim {expr 1} 1
  set tolerance 5.0
  set arrival [size_toward $driver $measure $latest]
  puts [format "clock balance: %s/%s at %.1f ps at SS, driver %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    $arrival [[$driver getMaster] getName]]
}

# fast corner
# Wire delay stays the same at the fast corner while cell delay falls to about 0.57 of the
# slow corner's, so pins balanced at the slow corner drift apart at the fast one. That corner
# is measured in a session of its own, and clk_bank as a whole is moved by the amount that
# gives the narrowest window over the nine pins at the worse of the two corners.
proc fast_corner {} {
  write_db $::dir/6_tree_fast.odb
  set found [report_clock_corner $::dir/6_tree_fast.odb placement ff $::dir/reports/tree_fast.txt]
  file delete $::dir/6_tree_fast.odb
  return $found
}

proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc group_means {clock corner fast} {
  set values {}
  foreach entry $::drivers {
    set pin [lindex $entry 0]
    if {[[$pin getMTerm] getName] eq $clock} {
      lappend values [expr {$corner eq "ss" ? [clock_pin_arrival [sta_pin $pin] ss] : [dict get $fast [pin_name $pin]]}]
    }
  }
  return [mean $values]
}

detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
set fast [fast_corner]
proc window {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set best {}
for {set move -40} {$move <= 20} {incr move} {
  set slow {}
  set quick {}
  foreach entry $drivers {
    set pin [lindex $entry 0]
    set bank [expr {[[$pin getMTerm] getName] eq "clk_bank"}]
    lappend slow [expr {[clock_pin_arrival [sta_pin $pin] ss] + $bank * $move}]
    lappend quick [expr {[dict get $fast [pin_name $pin]] + $bank * 0.57 * $move}]
  }
  set worst [expr {max([window $slow], [window $quick])}]
  if {$best eq "" || $worst < [lindex $best 1]} {
    set best [list $move $worst]
  }
}
lassign $best shift worst
puts [format "clock balance: clk_bank moves %d ps at SS, for a window of %.1f ps at the worse corner" $shift $worst]
set wanted [expr {[group_means clk_bank ss {}] + $shift}]
while {[group_means clk_bank ss {}] > $wanted + $tolerance} {
  set driver [[[$common_input(clk_bank) getNet] getFirstOutput] getInst]
  if {![string match clk_bank_delay* [$driver getName]]} {
    break
  }
  undo_stage $driver
  sta::worst_slack_cmd max
}
set tolerance 2.0
delay_toward $common_input(clk_bank) {mean [pin_arrivals clk_bank]} $wanted clk_bank_delay_fast {expr 1} 1
set tolerance 5.0
size_toward $common {mean [pin_arrivals clk_bank]} $wanted
sta::worst_slack_cmd max
foreach entry $drivers {
  lassign $entry pin driver
  puts [format "clock balance: %s at %.1f ps at SS" [pin_name $pin] [clock_pin_arrival [sta_pin $pin] ss]]
}

# top registers
# The top's registers talk to partition registers, which see the clock a partition's own
# insertion after its pin. The top's trees are delayed at their roots to match: clk_bank to
# the slices' clk_bank registers, clk_slot to the stash's registers. The clk_bank port
# registers are delayed to the mean arrival of every clk_bank register of the top, where
# sign-off holds them and from where their port budgets count. The divider counts in that
# mean, so the branch is solved for the mean of the divider and the other registers, and
# hold repair later delays the paths from it to the registers behind it.
# Their trees are LVT, as are the partitions' own, and so are the buffers that delay them.
set step_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set ::clock_tree_built 1
read_constraints $sdc
set pin_mean [mean [pin_arrivals all]]
foreach {clock master tree} [list clk_bank mpt_slice $bank_tree clk_slot mpt_stash $slot_tree] {
  set wanted [expr {$pin_mean + [partition_insertion $master $clock SS]}]
  set pins [top_clock_pins $clock]
  if {$clock eq "clk_bank"} {
    set ports [lmap iterm $port_registers {sta_pin $iterm}]
    set names [lmap pin $ports {get_full_name $pin}]
    set pins [lmap pin $pins {expr {[get_full_name $pin] in $names ? [continue] : $pin}}]
    set bank_pins $pins
  }
  set arrival [delay_toward $tree {mean_arrival $pins ss} $wanted ${clock}_tree_delay]
  puts [format "clock balance: top %s registers at %.1f ps against %.1f ps at SS" $clock $arrival $wanted]
}
set others [expr {[mean_arrival $bank_pins ss] * [llength $bank_pins]}]
set wanted [expr {($others + [clock_pin_arrival [sta_pin $divider_clock] ss]) / ([llength $bank_pins] + 1)}]
set divider_input [get_pins [$divider getName]/D]
set arrival [delay_toward $port_tree {mean_arrival $ports ss} $wanted clk_bank_ports_delay \
  {expr {[get_property $divider_input slack_max] >= 15.0}}]
puts [format "clock balance: top clk_bank port registers at %.1f ps against %.1f ps at SS" $arrival $wanted]

# The slot tree is moved once more to split its difference to the stash between the corners.
set fast [fast_corner]
set pins [top_clock_pins clk_slot]
set fast_pin_mean [mean [lmap entry $drivers {dict get $fast [pin_name [lindex $entry 0]]}]]
set miss_ss [expr {[mean_arrival $pins ss] - $pin_mean - [partition_insertion mpt_stash clk_slot SS]}]
set miss_ff [expr {[dict get $fast clk_slot] - $fast_pin_mean - [partition_insertion mpt_stash clk_slot FF]}]
set ratio [expr {[dict get $fast clk_slot] / [mean_arrival $pins ss]}]
set shift [expr {-($miss_ss + $miss_ff) / (1 + $ratio)}]
puts [format "clock balance: top clk_slot registers %.1f ps off at SS, %.1f ps at FF, move %.1f ps at SS" $miss_ss $miss_ff $shift]
set wanted [expr {[mean_arrival $pins ss] + $shift}]
while {[mean_arrival $pins ss] > $wanted + $tolerance} {
  set driver [[[$slot_tree getNet] getFirstOutput] getInst]
  if {![string match clk_slot_tree_delay* [$driver getName]]} {
    break
  }
  undo_stage $driver
}
delay_toward $slot_tree {mean_arrival $pins ss} $wanted clk_slot_tree_delay_fast

# port budgets from the built tree
read_constraints $sdc
estimate_parasitics -placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_partition_clocks $dir/reports/tree_clocks.txt ss
write_db $dir/6_tree.odb

# the fast corner in a session of its own
report_clocks_apart $dir/6_tree.odb placement $dir/reports/tree_clocks
