# Two chains per level, on scan_in[0..1] and scan_out[0..1]. Where the level has two clocks,
# each clock gets a chain of its own, so that no chain crosses between clock trees. A level
# with one clock is split into a west and an east chain. Each chain runs through its flops in
# bands of 5 um, alternating direction from band to band.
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

proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / 5000}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set chain 0
foreach flops $chains {
  set ranked {}
  foreach inst $flops {
    lappend ranked [list {*}[snake_key $inst] $inst]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ranked {
    set inst [lindex $entry 2]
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
