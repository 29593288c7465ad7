source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/5_place.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set sdc $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
read_constraints $sdc

# port buffers and scan enable
# Every port that switches gets a buffer of its own, which also gives hold repair a net to
# work on behind the scan inputs. The SDC holds scan_en constant, so neither buffer_ports nor
# repair_design would touch it, and its net reaches every scan flop unbuffered. The constant
# is lifted for both, and the SDC, read again after the tree, sets it back.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to M6.
set_wire_rc -clock -layer M5

# SRAMs off the tree
# The tree builder balances the SRAMs with the clock gates and then delays them behind the
# gated registers, which breaks their 50 ps of hold. They are taken off and hung on the tree
# again below, ahead of their input registers.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $srams {
  [$inst findITerm clk] disconnect
}

# tree
# No non-default rule, because the double spacing that the builder gives the trunk nets
# extracted at 0.117 fF/um against the 0.172 fF/um of every estimate. The two clocks of the
# slice, balanced on estimates, then came 25 ps apart after routing.
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none

# SRAM clocks
# Each SRAM takes its clock from the net one buffer above the clock gate of its write data
# registers, through a buffer at its clock pin. It is then clocked a buffer, a gate and two
# buffer stages ahead of the registers that drive it.
proc gate_input_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 42 "clock net [$net getName] has no driver below a clock gate"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [[$inst findITerm CLK] getNet]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set index 0
foreach inst $srams {
  set name [$inst getName]
  set register [lindex [get_cells -of_objects [get_fanin -to [get_pins $name/wd_in[0]] -startpoints_only -flat]] 0]
  set register_clock [sta::sta_to_db_pin [get_pins -of_objects $register -filter "is_clock == 1"]]
  set net [gate_input_net [$register_clock getNet]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set clock_pin [$inst findITerm clk]
  $clock_pin connect $net
  lassign [$clock_pin getAvgXY] found x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $name/clk] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sram_clock_$index -net_name sram_clock_$index
  [$clock_pin getNet] setSigType CLOCK
  incr index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock port buffers
# Each clock port drives one buffer beside its pin. The tree then looks the same from the
# level above at both clock pins, whatever drives them, and the balance below holds.
proc inside_core {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set port [$block findBTerm $clock]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$port getNet] getName] -location [inside_core $port] \
    -buffer_name ${clock}_port -net_name ${clock}_port
  set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
}
estimate_parasitics -placement

# clock balance
# Registers of the two clocks of a slice launch into each other at every slot edge, so the
# tree that arrives earlier gets buffers at its root until the mean arrivals at SS are
# within half a buffer delay.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 2} {
  lassign $clocks first second
  for {set added 0} {$added <= 8} {incr added} {
    set gap [expr {[mean_clock_arrival $first ss] - [mean_clock_arrival $second ss]}]
    puts [format "clock balance: %s minus %s is %.1f ps at SS" $first $second $gap]
    if {abs($gap) < 15.0} {
      break
    }
    set early [expr {$gap > 0 ? $second : $first}]
    set port [$block findBTerm $early]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$port getNet] getName] -location [inside_core $port] \
      -buffer_name ${early}_delay_$added -net_name ${early}_delay_$added
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    puts "clock balance: [$buffer getName] added at the $early port"
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
  if {abs($gap) >= 15.0} {
    utl::error FLW 43 "clocks $first and $second stay [format %.1f $gap] ps apart"
  }
}

# chains on the built tree
# A level with its own chain order stitches its chains again here, so that neighbouring flops
# share a clock branch before hold is repaired. Where there is no such script nothing changes.
set scan_order $::env(FLOW_ROOT)/flow/$::env(FLOW_LEVEL)/scan_order.tcl
if {[file exists $scan_order]} {
  source $scan_order
}

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_stage $::env(FLOW_DIR)/reports/cts_tree.txt

# repair
# Hold is repaired with 10 ps of margin because timing across the levels reads hold inside a
# partition 4 to 6 ps worse than the partition alone.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
mend_hold 10
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints

estimate_parasitics -placement
report_stage $::env(FLOW_DIR)/reports/cts.txt
write_db $::env(FLOW_DIR)/6_cts.odb
