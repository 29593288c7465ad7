# Holds a placed database of one level to its floorplan and scan targets. Prints one
# 'pass' or 'fail' line per check and exits with an error when any check fails or cannot run.
# FLOW_LEVEL names the level, FLOW_DIR its build folder, FLOW_DB the database to read
# (default 5_place.odb), and FLOW_FINAL=1 holds utilization to the final window.

source $::env(FLOW_ROOT)/flow/geometry.tcl
set level $::env(FLOW_LEVEL)
set db_file [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$::env(FLOW_DIR)/5_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  puts "[expr {$ok ? "pass" : "fail"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# {xmin ymin xmax ymax} of a dbBox, grown by margin
proc corners {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# targets of the specification, and the routing layers of the locked limits
set targets [dict create \
  mpt_slice {utilization 54.0 pin_layers {M4 M6} macros 4 chains 2} \
  mpt_stash {utilization 50.0 pin_layers {M3 M4 M5 M6} macros 0 chains 2} \
  mpt_top {utilization 0 pin_layers {M3 M4 M5 M6 M7} macros 5 chains 2}]
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]
set limits [open $::env(FLOW_ROOT)/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer = "(M[0-9])"} $limits_text -> top_layer] ||
    ![regexp -line {^top_supply_layer = "(M[0-9])"} $limits_text -> top_supply_layer]} {
  error "no routing layers in signoff/$level.limits.toml"
}
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]

set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan $level: $db_file, die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# utilization: cells, taps and macros over the core
set area 0.0
set placed_cells 0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set wanted [dict get $target utilization]
if {$wanted == 0} {
  result utilization 1 "[format %.2f $utilization]% (no target at this level)"
} elseif {[info exists ::env(FLOW_FINAL)] && $::env(FLOW_FINAL)} {
  result utilization [expr {abs($utilization - $wanted) <= 1.0}] "[format %.2f $utilization]%, final target $wanted% within one point"
} else {
  result utilization [expr {$utilization <= $wanted + 1.0}] "[format %.2f $utilization]%, at most $wanted% + 1 before routing"
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# macros: count, orientation, status, inside the core, no overlap
set orientations {}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend orientations [list [$box xMin] [$inst getOrient] [$inst getName]]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "[$inst getName] turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $macros] == [dict get $target macros] && [llength $bad] == 0}] \
  "[llength $macros] of [dict get $target macros] [join $bad {, }]"
if {$level eq "mpt_slice"} {
  set pattern [lmap entry [lsort -integer -index 0 $orientations] {lindex $entry 1}]
  result sram_pairs [expr {$pattern eq {MY R0 MY R0}}] "orientations from west to east: $pattern, pairs must face their channels as MY R0 MY R0"
}

# keep-outs: no cell outside the core, and none within 2 um of a macro
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] outside the core"
    continue
  }
  foreach macro $macros {
    if {[overlap [corners [$macro getBBox] 2000] [corners $box]]} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a pin strip or macro halo [lrange $intruders 0 4]"

# room for the late change: one soft blockage, found by its property, inside the core, with
# at least the change's own cell area left free by every cell but fill
if {$level eq "mpt_stash"} {
  set rooms {}
  foreach blockage [$block getBlockages] {
    set use [odb::dbStringProperty_find $blockage use]
    if {$use ne "NULL" && [$use getValue] eq "eco_room"} {
      lappend rooms $blockage
    }
  }
  if {[llength $rooms] != 1} {
    result eco_room 0 "[llength $rooms] blockages kept for the ECO, want one"
  } else {
    set room [lindex $rooms 0]
    set box [$room getBBox]
    set need [odb::dbDoubleProperty_find $room eco_cell_area_um2]
    set need [expr {$need eq "NULL" ? 0.0 : [$need getValue]}]
    set taken 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      set cell [$inst getBBox]
      set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set taken [expr {$taken + [um $dx] * [um $dy]}]
      }
    }
    set room_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set free [expr {$room_area - $taken}]
    result eco_room [expr {[$room isSoft] && $inside && $need > 0 && $free >= $need}] \
      "[format %.1f $room_area] um2 at y [um [$box yMin]] to [um [$box yMax]], [format %.1f $free] um2 free for [format %.1f $need] um2 of change, soft [$room isSoft], inside the core $inside"
  }
}

# pins: edge and layer
proc pin_side {box die} {
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
set layers_seen {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  dict incr layers_seen $layer
  set side [pin_side $box $die]
  switch $level {
    mpt_slice {
      set want east
    }
    mpt_stash {
      if {[regexp {^s([0-3])_} $name -> slice]} {
        set want [expr {$slice < 2 ? "west" : "east"}]
      } else {
        set want north
      }
    }
    default {
      set want north
    }
  }
  if {$side ne $want || $layer ni [dict get $target pin_layers]} {
    lappend misplaced "$name on the $side edge in $layer"
  }
}
result pins [expr {[llength $misplaced] == 0}] "layers $layers_seen [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# stash pins at the height of the slice pins they face
if {$level eq "mpt_stash"} {
  set upside_down [expr {2 * $slice_height + $row_channel - $stash_offset}]
  set off {}
  set matched 0
  foreach pin [slice_edge_pins] {
    lassign $pin name layer y
    foreach slice {0 1 2 3} {
      set term [$block findBTerm "s${slice}_$name"]
      if {$term eq "NULL"} {
        continue
      }
      set want [expr {$slice % 2 ? $upside_down - $y : $y - $stash_offset}]
      set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
      set got [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      if {abs($got - $want) > 0.0005 || [[$box getTechLayer] getName] ne $layer} {
        lappend off "s${slice}_$name at $got, slice pin at $want"
      }
      incr matched
    }
  }
  result facing_pins [expr {[llength $off] == 0 && $matched > 0}] "$matched pins checked, [llength $off] off [lrange $off 0 3]"
}

# top: every net between a slice and the stash runs straight across its channel, with both
# pins at one height, on one layer and on that layer's track
if {$level eq "mpt_top"} {
  set crossing 0
  set bent {}
  foreach net [$block getNets] {
    set ends {}
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} {
        lappend ends $term
      }
    }
    if {[llength $ends] != 2} {
      continue
    }
    set masters [lsort [lmap term $ends {[[$term getInst] getMaster] getName}]]
    if {$masters ne {mpt_slice mpt_stash}} {
      continue
    }
    incr crossing
    set heights {}
    set layers {}
    foreach term $ends {
      set box [$term getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
      set mpin [lindex [[$term getMTerm] getMPins] 0]
      lappend layers [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    }
    set height [lindex $heights 0]
    set grid [dict get {M4 {12 48} M6 {20 64}} [lindex $layers 0]]
    set on_track [expr {($height - [lindex $grid 0]) % [lindex $grid 1] == 0}]
    if {$height != [lindex $heights 1] || [lindex $layers 0] ne [lindex $layers 1] || !$on_track} {
      lappend bent "[$net getName] at [lmap h $heights {um $h}] on $layers"
    }
  }
  result channels [expr {$crossing > 0 && [llength $bent] == 0}] "$crossing nets between slices and stash, [llength $bent] not straight or off the tracks [lrange $bent 0 3]"
}

# supply pins on the top supply layer
set supply_layers {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_layers $net:[[$box getTechLayer] getName] 1
    }
  }
}
result supply_pins [expr {[dict keys $supply_layers] eq [list VDD:$top_supply_layer VSS:$top_supply_layer]}] "[dict keys $supply_layers], want $top_supply_layer"

# routing layers: no signal wire or pin above the top layer
set high {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set above 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} {
        set above 1
      }
    }
  }
  if {$above} {
    lappend high [$net getName]
  }
}
foreach layer [dict keys $layers_seen] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_number} {
    lappend high "pins on $layer"
  }
}
result routing_layers [expr {[llength $high] == 0}] "[llength $high] nets or pins above $top_layer [lrange $high 0 4]"

# scan: no plain flop left, every scan flop on one of the chains from scan_in to scan_out
set plain {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $name]} {
    dict set scan_flops [$inst getName] 0
  }
}
result scan_swap [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# Loads of a net, seen through the buffers and inverter pairs that repair may have put on it.
proc loads_through_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend found $term
    }
  }
  foreach term [$net getBTerms] {
    lappend found $term
  }
  return $found
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next {}
    foreach term [loads_through_buffers $net] {
      if {$term eq $out} {
        set ended 1
      } elseif {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend chain_faults "chain $chain forks after $length flops"
      }
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice or off the list"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended || $length == 0} {
    lappend chain_faults "chain $chain does not end on scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
result scan_chains [expr {[llength $chain_faults] == 0 && $left == 0}] "lengths $lengths, $left scan flops on no chain [lrange $chain_faults 0 3]"

puts "floorplan $level: $failures checks failed"
if {$failures > 0} {
  exit 1
}
