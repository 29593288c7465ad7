set root $::env(FLOW_ROOT)
set level $::env(MEASURE_LEVEL)
set out_dir $::env(MEASURE_DIR)

# MEASURE_BUILD (a folder of level folders) or MEASURE_DB (one database) point the script at a
# scratch copy
set build [expr {[info exists ::env(MEASURE_BUILD)] ? $::env(MEASURE_BUILD) : "$root/build"}]
file mkdir $out_dir
set report [open $out_dir/$level.txt w]
set rows [open $out_dir/$level.rows.part w]
set failures 0

# targets of the specification; routing layers and the throughput goal come from the locked limits
set utilization_target [dict create mpt_slice 54.0 mpt_stash 50.0]
set utilization_window 1.0
set slvt_limit 35.0
set channel_limit 12.0
set latency_limit 10
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_stash}

proc say {text} {
  puts $::report $text
  puts $text
}

# one line per figure: pass or fail against a target, info where there is none
proc row {verdict item value target detail} {
  if {$verdict eq "fail"} {
    incr ::failures
  }
  say [format "%-4s %-22s %-12s %-30s %s" $verdict $item $value $target $detail]
  puts $::rows [join [list $::level $item $value $target $verdict $::db_name $detail] \t]
}

# A section that stops on an error fails its item instead of ending the run.
proc measure {item body} {
  if {[catch {uplevel 1 $body} message]} {
    row fail $item - [dict get $::goals $item] "not measured: [lindex [split $message \n] 0]"
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc percent {part whole} {
  if {$whole <= 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# database
set db_file ""
if {[info exists ::env(MEASURE_DB)]} {
  set db_file $::env(MEASURE_DB)
} else {
  foreach stage {final 8_eco 7_route 7_groute 6_cts 5_place} {
    if {[file exists $build/$level/$stage.odb]} {
      set db_file $build/$level/$stage.odb
      break
    }
  }
}
set db_name [expr {$db_file eq "" ? "none" : [file rootname [file tail $db_file]]}]
say "measure $level: [expr {$db_file eq "" ? "no database" : $db_file}]"
say ""

# locked limits
set top_layer ""
set top_supply_layer ""
set goal_throughput ""
if {![catch {open $root/signoff/$level.limits.toml} limits]} {
  set limits_text [read $limits]
  close $limits
  regexp -line {^top_layer = "(M[0-9])"} $limits_text -> top_layer
  regexp -line {^top_supply_layer = "(M[0-9])"} $limits_text -> top_supply_layer
  regexp {figure = "bench_accesses_per_slot"\s+min = ([0-9.]+)} $limits_text -> goal_throughput
}

# target of each item as printed
set goals [dict create \
  utilization [expr {[dict exists $utilization_target $level] ? "[dict get $utilization_target $level]% +-$utilization_window on final" : "none at this level"}] \
  slvt_share "at most $slvt_limit% of cells" \
  pin_sides [dict get {mpt_slice "east edge only" mpt_stash "s0,s1 W; s2,s3 E; others N" mpt_top "north edge only"} $level] \
  pin_layers [dict get {mpt_slice "M4 and M6" mpt_stash "M4,M6 on E/W; M3,M5 on N" mpt_top "M1 to the top layer"} $level] \
  supply_pins "VDD, VSS on $top_supply_layer" \
  routing_layers "signal wires M1 to $top_layer" \
  channels "at most $channel_limit um"]
if {$level eq "mpt_top"} {
  dict set goals pin_layers "M1 to $top_layer"
}
set layout_items {utilization slvt_share pin_sides pin_layers supply_pins routing_layers}
if {$level eq "mpt_top"} {
  lappend layout_items channels
}

if {$db_file eq "" || ![file exists $db_file]} {
  foreach item $layout_items {
    row fail $item - [dict get $goals $item] "no database of $level (final, 8_eco, 7_route, 7_groute, 6_cts or 5_place) in $build/$level"
  }
} else {
  read_db $db_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  # A stage written after the database that was read means that the flow is running again.
  set newer {}
  set stages {final 8_eco 7_route 7_groute 6_cts 5_place 4_global 3_pdn 2_scan 1_floorplan}
  foreach stage [lrange $stages [expr {[lsearch $stages $db_name] + 1}] end] {
    set stage_file [file dirname $db_file]/$stage.odb
    if {[file exists $stage_file] && [file mtime $stage_file] > [file mtime $db_file]} {
      lappend newer $stage.odb
    }
  }
  set written [clock format [file mtime $db_file] -format {%Y-%m-%d %H:%M}]
  row info database $db_name - "written $written[expr {[llength $newer] ? ", older than [join $newer {, }]" : ""}]"

  # cell census
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set fill 0
  set macros 0
  set macro_area 0.0
  set vt_count [dict create SL 0 L 0 R 0 other 0]
  set vt_area [dict create SL 0.0 L 0.0 R 0.0 other 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -- [$master getType] {
      CORE_SPACER {
        incr fill
        continue
      }
      CORE_WELLTAP {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
      }
    }
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      set vt other
    }
    dict incr vt_count $vt
    dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
  }

  # utilization
  # Taps count as standard cells and fill does not, as in OpenROAD's report_design_area.
  measure utilization {
    set utilization [percent [expr {$cell_area + $tap_area + $macro_area}] $core_area]
    say ""
    say "core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um, [format %.1f $core_area] um2"
    say "standard cells $cells, [format %.1f $cell_area] um2; taps $taps, [format %.1f $tap_area] um2; macros $macros, [format %.1f $macro_area] um2; fill $fill (not counted)"
    set value "[format %.2f $utilization]%"
    set detail "cells, taps and macros over the core; [format %.2f [percent [expr {$cell_area + $macro_area}] $core_area]]% without taps"
    if {![dict exists $utilization_target $level]} {
      row info utilization $value [dict get $goals utilization] $detail
    } else {
      set wanted [dict get $utilization_target $level]
      set target [dict get $goals utilization]
      set close [expr {abs($utilization - $wanted) <= $utilization_window}]
      if {$db_name ne "final"} {
        row fail utilization $value $target "$detail; read from $db_name, and the target is judged on the final database only"
      } else {
        row [expr {$close ? "pass" : "fail"}] utilization $value $target $detail
      }
    }
    row info cells $cells - "standard cells without taps ($taps) and fill ($fill); $macros macros"
  }

  # threshold voltage
  measure slvt_share {
    say ""
    say [format "%-6s %8s %8s %12s %8s" vt cells share area_um2 share]
    foreach vt {SL L R other} {
      say [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $vt [dict get $vt_count $vt] [percent [dict get $vt_count $vt] $cells] \
        [dict get $vt_area $vt] [percent [dict get $vt_area $vt] $cell_area]]
    }
    if {$cells == 0} {
      error "no standard cells in the database"
    }
    if {[dict get $vt_count other] > 0} {
      error "[dict get $vt_count other] standard cells of no known threshold voltage"
    }
    set share [percent [dict get $vt_count SL] $cells]
    row [expr {$share <= $slvt_limit ? "pass" : "fail"}] slvt_share "[format %.2f $share]%" [dict get $goals slvt_share] \
      "[dict get $vt_count SL] of $cells cells, [format %.2f [percent [dict get $vt_area SL] $cell_area]]% of cell area"
    foreach vt {L R} item {lvt_share rvt_share} {
      row info $item "[format %.2f [percent [dict get $vt_count $vt] $cells]]%" - \
        "[dict get $vt_count $vt] cells, [format %.2f [percent [dict get $vt_area $vt] $cell_area]]% of cell area"
    }
  }

  # boundary pins
  proc pin_edge {box die} {
    if {[$box xMax] == [$die xMax]} { return E }
    if {[$box xMin] == [$die xMin]} { return W }
    if {[$box yMax] == [$die yMax]} { return N }
    if {[$box yMin] == [$die yMin]} { return S }
    return inside
  }

  # {edge layers} of a signal pin in the floorplan of the specification; slices 0 and 1
  # face the stash's west edge
  proc planned_pin {level name} {
    switch $level {
      mpt_slice {
        return {E {M4 M6}}
      }
      mpt_stash {
        if {[regexp {^s([0-3])_} $name -> slice]} {
          return [list [expr {$slice < 2 ? "W" : "E"}] {M4 M6}]
        }
        return {N {M3 M5}}
      }
      default {
        return [list N [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
          if {[[$::tech findLayer $layer] getRoutingLevel] > [[$::tech findLayer $::top_layer] getRoutingLevel]} continue
          set layer
        }]]
      }
    }
  }

  set census {}
  set supply {}
  set signal_pins 0
  set off_edge {}
  set off_layer {}
  measure pin_sides {
    if {$level eq "mpt_top" && $top_layer eq ""} {
      error "no top_layer in signoff/$level.limits.toml"
    }
    foreach term [$block getBTerms] {
      set name [$term getName]
      set is_supply [expr {[$term getSigType] in {POWER GROUND}}]
      if {!$is_supply} {
        incr signal_pins
        lassign [planned_pin $level $name] want_edge want_layers
      }
      set boxes {}
      foreach pin [$term getBPins] {
        lappend boxes {*}[$pin getBoxes]
      }
      if {[llength $boxes] == 0} {
        lappend off_edge "$name has no pin shape"
        continue
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$is_supply} {
          dict set supply [$term getName] $layer 1
          continue
        }
        set edge [pin_edge $box $die]
        dict incr census "$edge $layer"
        if {$edge ne $want_edge} {
          lappend off_edge "$name on $edge"
        }
        if {$layer ni $want_layers} {
          lappend off_layer "$name in $layer on $edge"
        }
      }
    }
    say ""
    say [format "%-6s %-6s %6s" edge layer pins]
    foreach key [lsort [dict keys $census]] {
      say [format "%-6s %-6s %6d" {*}$key [dict get $census $key]]
    }
    if {$signal_pins == 0} {
      error "no signal pins in the database"
    }
    set summary [join [lmap key [lsort [dict keys $census]] {string cat [join $key /] " " [dict get $census $key]}] ", "]
    row [expr {[llength $off_edge] == 0 ? "pass" : "fail"}] pin_sides [llength $off_edge] [dict get $goals pin_sides] \
      "$signal_pins signal pins: $summary[expr {[llength $off_edge] ? "; off the plan: [join [lrange $off_edge 0 4] {, }]" : ""}]"
  }
  measure pin_layers {
    if {$signal_pins == 0} {
      error "no signal pins in the database"
    }
    row [expr {[llength $off_layer] == 0 ? "pass" : "fail"}] pin_layers [llength $off_layer] [dict get $goals pin_layers] \
      "[expr {[llength $off_layer] ? "off the plan: [join [lrange $off_layer 0 4] {, }]" : "every signal pin on a planned layer"}]"
  }
  measure supply_pins {
    if {$top_supply_layer eq ""} {
      error "no top_supply_layer in signoff/$level.limits.toml"
    }
    set wrong {}
    foreach net {VDD VSS} {
      if {![dict exists $supply $net]} {
        lappend wrong "$net has no pin"
      } elseif {[dict keys [dict get $supply $net]] ne [list $top_supply_layer]} {
        lappend wrong "$net on [dict keys [dict get $supply $net]]"
      }
    }
    set seen [join [lmap net [dict keys $supply] {string cat $net " " [join [dict keys [dict get $supply $net]] ,]}] ", "]
    row [expr {[llength $wrong] == 0 ? "pass" : "fail"}] supply_pins [llength $wrong] [dict get $goals supply_pins] \
      "$seen[expr {[llength $wrong] ? "; [join $wrong {, }]" : ""}]"
  }

  # routing layers
  measure routing_layers {
    if {$top_layer eq ""} {
      error "no top_layer in signoff/$level.limits.toml"
    }
    set ceiling [[$tech findLayer $top_layer] getRoutingLevel]
    set wired 0
    set unrouted 0
    set above {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          incr unrouted
        }
        continue
      }
      incr wired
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
          if {[$layer getRoutingLevel] > $ceiling} {
            dict lappend above [$layer getName] [$net getName]
          }
        }
      }
    }
    if {$wired == 0} {
      error "$db_name holds no detailed routing, so no signal wire can be measured"
    }

    # wire length per layer, as the router reports it
    utl::teeStringBegin
    report_wire_length -net * -detailed_route -summary
    set text [utl::teeStringEnd]
    set lengths {}
    set unparsed {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Layer\s+Wire length\s+Percentage$} $line] ||
          [regexp {GRT-0279\] Detailed route wire length by layer:$} $line]} {
        continue
      }
      if {[regexp {^(M[0-9]+)\s+([0-9.]+)um\s+([0-9]+)%$} $line -> layer length]} {
        dict set lengths $layer $length
      } else {
        lappend unparsed $line
      }
    }
    if {[llength $unparsed] > 0} {
      error "unparsed line in report_wire_length: [lindex $unparsed 0]"
    }
    if {[dict size $lengths] == 0} {
      error "report_wire_length gave no layer"
    }
    set total 0.0
    foreach layer [dict keys $lengths] {
      set total [expr {$total + [dict get $lengths $layer]}]
    }
    say ""
    say [format "%-6s %12s %7s" layer length_um share]
    foreach layer [lsort -dictionary [dict keys $lengths]] {
      say [format "%-6s %12.1f %6.1f%%" $layer [dict get $lengths $layer] [percent [dict get $lengths $layer] $total]]
      if {[[$tech findLayer $layer] getRoutingLevel] > $ceiling && ![dict exists $above $layer]} {
        dict set above $layer {}
      }
    }
    set highest [lindex [lsort -dictionary [dict keys $lengths]] end]
    set counts [join [lmap layer [dict keys $above] {set count [llength [lsort -unique [dict get $above $layer]]]; string cat $layer " on " $count [expr {$count == 1 ? " net" : " nets"}]}] ", "]
    row [expr {[dict size $above] == 0 ? "pass" : "fail"}] routing_layers $highest [dict get $goals routing_layers] \
      "$wired routed nets, $unrouted connected nets without wires[expr {[dict size $above] ? "; above $top_layer: $counts" : "; no wire or via above $top_layer"}]"
    row info wire_length "[format %.0f $total] um" - \
      [join [lmap layer [lsort -dictionary [dict keys $lengths]] {format "%s %.0f" $layer [dict get $lengths $layer]}] ", "]
  }

  # channels between the partitions
  # Two boxes face each other across a channel when they overlap in the other direction.
  if {$level eq "mpt_top"} {
    measure channels {
      set boxes {}
      foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "no instance $name"
        }
        set box [$inst getBBox]
        dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
      say ""
      foreach {first second} {u_slice0 u_stash u_slice1 u_stash u_stash u_slice2 u_stash u_slice3 u_slice0 u_slice1 u_slice2 u_slice3} {
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        if {$ay0 < $by1 && $by0 < $ay1} {
          set width [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
          set width [expr {max($by0 - $ay1, $ay0 - $by1)}]
        } else {
          row fail channel_[string range $first 2 end]_[string range $second 2 end] - [dict get $goals channels] "$first and $second do not face each other"
          continue
        }
        set ok [expr {$width > 0 && $width <= $channel_limit + 1e-6}]
        row [expr {$ok ? "pass" : "fail"}] channel_[string range $first 2 end]_[string range $second 2 end] "[format %.3f $width] um" \
          [dict get $goals channels] "[expr {$width <= 0 ? "boxes overlap" : "instance boxes"}]"
      }
    }
  }
}

# bench figures
# The workload run prints the throughput. A figure from a run that did not pass is not taken.
if {$level eq "mpt_top"} {
  set bench_log [expr {[info exists ::env(MEASURE_BENCH_LOG)] ? $::env(MEASURE_BENCH_LOG) : ""}]
  set figures {}
  set bench_problem ""
  if {$bench_log eq "" || [catch {open $bench_log} channel]} {
    set bench_problem "no workload log [expr {$bench_log eq "" ? "given" : $bench_log}]"
  } else {
    set lines [split [read $channel] \n]
    close $channel
    set last ""
    foreach line $lines {
      if {[regexp {^BENCH} $line]} {
        set last $line
      }
      if {[regexp {BENCH FAIL|%Error|Assertion failed} $line]} {
        set bench_problem "the workload run failed: [string trim $line]"
      }
      if {[regexp {^FIGURE} $line]} {
        if {[regexp {^FIGURE ([A-Za-z0-9_]+) (-?[0-9.]+(?:[eE][-+]?[0-9]+)?)$} $line -> figure value]} {
          dict set figures $figure $value
        } elseif {$bench_problem eq ""} {
          set bench_problem "unparsed line in the workload log: $line"
        }
      }
    }
    if {$bench_problem eq "" && $last ne "BENCH PASS"} {
      set bench_problem "the workload run did not end with BENCH PASS"
    }
  }
  set db_name [expr {$bench_log eq "" ? "none" : [file tail $bench_log]}]
  say ""
  say "bench: $bench_log"
  if {$bench_problem ne ""} {
    row fail accesses_per_slot - "at least [expr {$goal_throughput eq "" ? "?" : $goal_throughput}]" $bench_problem
    row fail read_latency - "at most $latency_limit slots" $bench_problem
  } else {
    if {$goal_throughput eq ""} {
      row fail accesses_per_slot [expr {[dict exists $figures accesses_per_slot] ? [dict get $figures accesses_per_slot] : "-"}] - \
        "no bench_accesses_per_slot goal in signoff/mpt_top.limits.toml"
    } elseif {![dict exists $figures accesses_per_slot]} {
      row fail accesses_per_slot - "at least $goal_throughput" "no FIGURE accesses_per_slot in the workload log"
    } else {
      set value [dict get $figures accesses_per_slot]
      row [expr {$value >= $goal_throughput ? "pass" : "fail"}] accesses_per_slot $value "at least $goal_throughput" "sustained uniform workload"
    }
    # The bench holds every return to its own latency constant but prints no figure for it.
    if {![dict exists $figures read_latency_slots]} {
      row fail read_latency - "at most $latency_limit slots" "missing: the workload run prints no FIGURE read_latency_slots"
    } else {
      set value [dict get $figures read_latency_slots]
      row [expr {$value <= $latency_limit ? "pass" : "fail"}] read_latency $value "at most $latency_limit slots" "from the workload run"
    }
  }
}

say ""
say "measure $level: $failures failed"
close $rows
file rename -force $out_dir/$level.rows.part $out_dir/$level.rows
close $report
if {$failures > 0} {
  exit 1
}
