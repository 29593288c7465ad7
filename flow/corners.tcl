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

# Clock arrival at a pin at one corner in ps, the mean of the early and the late arrival of a
# rising edge.
proc clock_pin_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*(clock *" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    utl::error FLW 40 "no clock arrives at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Writes the figures of a stage at each corner: worst and total slack per clock for setup and
# hold, clock arrival at registers and macros from the clock port, area and utilization.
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
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    foreach corner {ss ff} {
      set origin [clock_pin_arrival $source $corner]
      set registers {}
      set macros {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [expr {[clock_pin_arrival $pin $corner] - $origin}]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend macros $arrival
        } else {
          lappend registers $arrival
        }
      }
      set registers [lsort -real $registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts $out [format "insertion_ps %s %s registers min %.1f mean %.1f max %.1f skew %.1f" $corner $clock \
        [lindex $registers 0] $mean [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}]]
      if {[llength $macros]} {
        set macros [lsort -real $macros]
        puts $out [format "insertion_ps %s %s macros min %.1f max %.1f" $corner $clock [lindex $macros 0] [lindex $macros end]]
      }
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

# Hold repair gives up on some endpoints (RSZ-0064), mostly those behind an input port. Each
# one left below the margin gets buffers in front of its pin, one at a time, while its setup
# slack stays above the margin by more than one buffer's delay at SS (30 ps).
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set added 0
  set names [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $names {
    set pin [get_pins $name]
    for {set count 0} {$count < 8} {incr count} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $margin || $setup < $margin + 30} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_mend -net_name hold_mend
      incr added
    }
    puts [format "mend_hold: %s hold %.1f setup %.1f after %d buffers" $name [get_property $pin slack_min] [get_property $pin slack_max] $count]
  }
  return $added
}
