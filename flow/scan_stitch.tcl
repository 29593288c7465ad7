# Two chains per level, on scan_in[0..1] and scan_out[0..1]. Where the level has two clocks,
# each clock gets a chain of its own, so that no chain crosses between clock trees. A level
# with one clock is split into a west and an east chain.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[llength $clocks] != 1} {
    utl::error FLW 30 "scan flop [$inst getName] is clocked by '$clocks'"
  }
  dict lappend groups $clocks $inst
}
set clocks [lsort [dict keys $groups]]
if {[llength $clocks] == 2} {
  set chains [list [dict get $groups [lindex $clocks 0]] [dict get $groups [lindex $clocks 1]]]
} elseif {[llength $clocks] == 1} {
  set flops [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $groups $clocks]]
  set half [expr {[llength $flops] / 2}]
  set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
} else {
  utl::error FLW 31 "scan flops on [llength $clocks] clocks, expected one or two"
}

# Each chain sweeps its flops in sectors of a half circle around its scan pins, outwards in
# one sector and inwards in the next, so that it starts and ends next to the pins.
proc sweep_order {flops pin} {
  set box [[lindex [$pin getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set die [[ord::get_db_block] getDieArea]
  set inward [expr {[$box xMax] >= [$die xMax] ? acos(-1) : [$box xMin] <= [$die xMin] ? 0.0 : [$box yMax] >= [$die yMax] ? -acos(0) : acos(0)}]
  set sectors [expr {2 * max(1, round(sqrt([llength $flops]) / 4))}]
  set ranked {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set angle [expr {atan2($y - $py, $x - $px) - $inward}]
    set angle [expr {atan2(sin($angle), cos($angle))}]
    lappend ranked [list $angle [expr {hypot($x - $px, $y - $py)}] $inst]
  }
  set ranked [lsort -real -index 0 $ranked]
  set order {}
  set size [expr {double([llength $ranked]) / $sectors}]
  for {set sector 0} {$sector < $sectors} {incr sector} {
    set part [lrange $ranked [expr {round($sector * $size)}] [expr {round(($sector + 1) * $size) - 1}]]
    set part [lsort -real -index 1 [expr {$sector % 2 ? "-decreasing" : "-increasing"}] $part]
    foreach entry $part {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set chain 0
foreach flops $chains {
  set ranked [sweep_order $flops [$block findBTerm "scan_in\[$chain\]"]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $ranked {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach term [$tie getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie
  }
  puts "scan: chain $chain has [llength $ranked] flops"
  incr chain
}
