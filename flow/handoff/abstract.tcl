set cell $::env(HANDOFF_CELL)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_SOURCE)/final.odb
set block [ord::get_db_block]
if {[$block getName] ne $cell} {
  utl::error FLW 90 "[$block getName] in $::env(HANDOFF_SOURCE)/final.odb is not $cell"
}
write_abstract_lef -bloat_occupied_layers $out/$cell.lef

# outline, pins by edge and layer, supply pins and placed partitions, for the integration notes
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/$cell.outline.txt w]
puts $report [format "die_um %s %.3f %.3f" $cell [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set counts {}
set straps {}
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict lappend straps "[$term getName] $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      dict incr counts "[lindex [lsort -stride 2 -index 1 -integer $distances] 0] $layer"
    }
  }
}
foreach key [lsort [dict keys $counts]] {
  puts $report "signal_pins $key [dict get $counts $key]"
}

# Supply pins are straps. Each is given by its direction, width and the most common distance
# between neighbouring straps of the net.
foreach key [lsort [dict keys $straps]] {
  set boxes [dict get $straps $key]
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
  set centres [lsort -integer -unique [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}
  }]]
  set widths [lsort -integer -unique [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    expr {$vertical ? $x1 - $x0 : $y1 - $y0}
  }]]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    dict incr steps [expr {$b - $a}]
  }
  set pitch [expr {[dict size $steps] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0] : 0}]
  puts $report [format "supply_pins %s %s straps %d width_um %s pitch_um %.3f" $key \
    [expr {$vertical ? "vertical" : "horizontal"}] [llength $boxes] \
    [join [lmap width $widths {format %.3f [expr {$width / double($dbu)}]}] ,] [expr {$pitch / double($dbu)}]]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s lower_left_um %.3f %.3f" [$inst getName] [$master getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report
