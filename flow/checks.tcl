# Reads an SDC and stops on any warning from the timer, so that a constraint that matches
# nothing fails the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA|ERROR STA|not found} $line]} {
      utl::error FLW 2 "constraint warning in $sdc: $line"
    }
  }
}

# Stops on unconstrained endpoints, unclocked registers and the other faults that
# check_setup finds.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -generated_clocks -loops
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 3 "check_setup found faults:\n$log"
  }
}

# Stops when a supply pin of any instance is left off VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open supply pins are not on their supply net"
  }
}

# Writes the figures of a placed database: slack per clock at the slow corner, hold, area,
# utilization and cell count, then the worst path of each clock.
proc report_placement {file} {
  file mkdir [file dirname $file]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
          incr slvt
        }
      }
    }
  }
  set out [open $file w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts $out "setup_wns_ps $clock $wns"
    puts $out "setup_tns_ps $clock [format %.1f $tns]"
    puts $out "setup_failing_endpoints $clock [llength $paths]"
  }
  puts $out "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "cells $cells"
  puts $out "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $out
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file rootname $file].paths
  report_checks -path_delay min -group_path_count 1 -digits 1 >> [file rootname $file].paths
  puts [exec cat $file]
}

# Stops on a macro that is not fixed, not upright or mirrored, outside the core or on top of
# another one.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 5 "illegal macros: [join $faults {, }]"
  }
}
