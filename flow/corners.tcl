set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set nldm $platform/lib/NLDM

# Sign-off corners for repair after the tree: setup binds at SS, hold at FF. The SRAM has a
# typical view only, which serves both.
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*]] 0]
    }
  }
  read_liberty -corner $corner $nldm/fakeram_256x128.lib
}

# Writes the figures of a stage at each corner: worst and total slack per clock for setup and
# hold, clock arrival, area and utilization. The earliest and latest arrivals are the tool's
# own, SRAM clock pins included, and the mean is that of the registers, as the port budgets
# of the SDC use it. None includes the source latency of the SDC.
proc report_stage {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach corner {ss ff} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set worst [find_timing_paths -path_delay $side -scenes $corner -path_group $clock -sort_by_slack -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        set failing [find_timing_paths -path_delay $side -scenes $corner -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        puts $out "${check}_wns_ps $corner $clock $wns"
        puts $out "${check}_tns_ps $corner $clock [format %.1f $tns]"
        puts $out "${check}_failing_endpoints $corner $clock [llength $failing]"
      }
    }
  }
  foreach corner {ss ff} {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 1
    set latency [utl::teeStringEnd]
    set found 0
    foreach {all clock body} [regexp -all -inline {Clock (\S+)\nrise -> rise\n(.*?)\n-+\n} $latency] {
      incr found
      if {![regexp {([-0-9.]+) +[-0-9.]+ source latency} $body -> source] ||
          ![regexp {\n +([-0-9.]+) +network latency} $body -> early] ||
          ![regexp {\n +([-0-9.]+) network latency} $body -> late]} {
        utl::error FLW 40 "unreadable clock latency report for $clock at $corner"
      }
      set mean [expr {[mean_clock_arrival $clock $corner] - $source}]
      puts $out [format "insertion_ps %s %s min %.1f mean %.1f max %.1f skew %.1f" $corner $clock $early $mean $late [expr {$late - $early}]]
    }
    if {$found != [llength [all_clocks]]} {
      utl::error FLW 41 "clock latency report at $corner names $found of [llength [all_clocks]] clocks"
    }
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {BUFx*} [$master getName]] || [string match {HB*} [$master getName]]} {
      incr buffers
    }
  }
  puts $out "cells $cells"
  puts $out "buffers $buffers"
  puts $out "cell_area_um2 [format %.1f $cell_area]"
  puts $out "macro_area_um2 [format %.1f $macro_area]"
  puts $out "core_area_um2 [format %.1f $core_area]"
  puts $out "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $out
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file rootname $file].$corner.paths
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1 >> [file rootname $file].$corner.paths
    report_clock_latency -scenes $corner -digits 1 >> [file rootname $file].$corner.paths
  }
  puts [exec cat $file]
}
