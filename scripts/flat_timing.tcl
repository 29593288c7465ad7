set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)/$corner
set placed $::env(FLAT_PLACED)
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF)] ? $::env(FLAT_SIGNOFF) : "build/signoff"}]
set partitions {u_stash mpt_stash u_slice0 mpt_slice u_slice1 mpt_slice u_slice2 mpt_slice u_slice3 mpt_slice}
set skew_budget 30.0
file mkdir $out
set report [open $out/flat.txt w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "flat: $message"
  say "FLAT TIMING ERROR"
  close $::report
  exit 1
}

# Runs a step with its messages captured, and stops at any warning or error in them, because a
# port that the link could not find or a net that the parasitics could not name is only a warning.
proc strictly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {$failed} {
    lappend problems $message
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      say "flat: $problem"
    }
    stop "$step failed with [llength $problems] messages"
  }
}

# netlists and parasitics
# Per level, the first complete source wins: sign-off's export and extraction when they are
# newer than the routed database, then the flow's routed netlist and extraction, then the
# placed netlist with parasitics estimated from placement.
set sources {}
set estimate {}
foreach level {mpt_top mpt_stash mpt_slice} {
  set routed build/$level/final.odb
  set signoff_netlist $signoff_dir/$level/layout/final.v
  set signoff_spef $signoff_dir/$level/parasitics/$corner.spef
  if {[file exists $signoff_netlist] && [file exists $signoff_spef]
      && (![file exists $routed] || [file mtime $signoff_spef] >= [file mtime $routed])} {
    dict set sources $level [list $signoff_netlist $signoff_spef "sign-off extraction" routed]
  } elseif {[file exists build/$level/final.v]} {
    if {[file exists build/$level/final.spef]} {
      dict set sources $level [list build/$level/final.v build/$level/final.spef "flow extraction" routed]
    } else {
      dict set sources $level [list build/$level/final.v "" "none" routed]
      lappend estimate "$level has no parasitics"
    }
  } elseif {[file exists $placed/$level.v] && [file exists $placed/$level.spef]} {
    dict set sources $level [list $placed/$level.v $placed/$level.spef "placement estimate" placed]
    lappend estimate "$level is placed, not routed"
  } else {
    stop "no netlist of $level: neither build/$level/final.v nor $placed/$level.v with its parasitics"
  }
}
set routed_levels 0
dict for {level source} $sources {
  if {[lindex $source 3] eq "routed"} {
    incr routed_levels
  }
}
set propagated [expr {$routed_levels == [dict size $sources]}]
if {!$propagated} {
  lappend estimate "clocks are ideal, because not every level has its clock tree"
}

say "flat: corner $corner"
say [format "%-10s %-52s %-20s %s" level netlist parasitics file]
dict for {level source} $sources {
  lassign $source netlist spef kind
  say [format "%-10s %-52s %-20s %s" $level $netlist $kind [expr {$spef eq "" ? "-" : $spef}]]
}

# libraries of one corner; the SRAM has a typical view only
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*]]
    if {[llength $files] == 0} {
      stop "no $family $vt Liberty at $corner in $nldm"
    }
    read_liberty [lindex $files 0]
  }
}
if {![file exists $nldm/fakeram_256x128.lib]} {
  stop "no SRAM Liberty in $nldm"
}
read_liberty $nldm/fakeram_256x128.lib

# link
strictly "the link of mpt_top" {
  dict for {level source} $sources {
    read_verilog [lindex $source 0]
  }
  link_design -no_black_boxes mpt_top
}
if {![sta::network_is_linked]} {
  stop "the link of mpt_top failed"
}
foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master} {
    stop "$instance is not an instance of $master"
  }
  foreach pin [get_pins $instance/*] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      stop "[get_full_name $pin] is not connected in the top"
    }
  }
}

# parasitics, the top's own and one copy for each partition instance
dict for {level source} $sources {
  set spef [lindex $source 1]
  if {$spef eq ""} {
    continue
  }
  strictly "reading $spef" {
    if {$level eq "mpt_top"} {
      read_spef $spef
    } else {
      foreach {instance master} $partitions {
        if {$master eq $level} {
          read_spef -path $instance $spef
        }
      }
    }
  }
}

# constraints of the top
# The top's SDC measures its port budgets from the mean arrival at the registers once the tree
# is built. Linked flat, that mean would take in the partitions' registers, about 280 ps later
# than the top's own at SS, and move every port budget with it. The budgets are therefore taken
# from the top's own registers, as in the top's own timing, with sign-off's helpers for the
# arrival of each register.
proc top_mean_arrival {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[regexp {^(u_stash|u_slice\d)/} [get_full_name $pin]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge 1]
    if {[dict exists $found $clock]} {
      lappend arrivals [list $pin [lindex [dict values [dict get $found $clock]] 0]]
    }
  }
  if {[llength $arrivals] == 0} {
    stop "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
  }]]
  set pin [lindex $ranked 0 1]
  say [format "flat: port budgets of %s from %s, %.1f ps against the mean of %d top registers" $clock \
    [get_full_name $pin] [sta::time_sta_ui [lindex [lsearch -inline -index 0 $arrivals $pin] 1]] [llength $arrivals]]
  return [list -clock $clock -reference_pin $pin]
}

if {$propagated} {
  set ::clock_tree_built 1
}
set source [open $::env(FLAT_ROOT)/constraints/mpt_top.func.sdc]
set constraints [read $source]
close $source
set replaced [regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]
if {$replaced == 0} {
  stop "the top's SDC takes no port budget from at_mean_arrival, so the flat budgets cannot follow it"
}
set flat_sdc [open $out/mpt_top.flat.sdc w]
puts $flat_sdc $constraints
close $flat_sdc
strictly "the top's constraints" {
  read_sdc $out/mpt_top.flat.sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAM has a typical view only, so it is derated by 10%, its delays and its setup and hold
# checks, as in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
# OpenSTA takes a hold check's derate from -early, so both checks are derated to 55 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

report_parasitic_annotation -report_unannotated > $out/annotation.txt
set annotation [open $out/annotation.txt]
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    say "flat: $count $kind drivers, listed in $out/annotation.txt"
  }
}
close $annotation

# worst slack per path group, and of the endpoints inside each level
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_stash|u_slice\d)/} $name -> instance]} {
    return $instance
  }
  return top
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend groups $group
  }
}
set misses {}
set worst_in {}
say ""
say [format "%-14s %10s %10s %8s %10s %10s %8s" "path group" "setup" "TNS" "failing" "hold" "TNS" "failing"]
foreach group $groups {
  set row [list $group]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      set key [list [owner [get_property $end endpoint]] $side]
      if {![dict exists $worst_in $key] || $slack < [dict get $worst_in $key]} {
        dict set worst_in $key $slack
      }
    }
    if {$worst ne "" && $worst < 0} {
      lappend misses "[expr {$side eq "max" ? "setup" : "hold"}] $group [format %.1f $worst] ps"
    }
    lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing
  }
  say [format "%-14s %10s %10s %8s %10s %10s %8s" {*}$row]
}

# worst slack per pair of launching and capturing clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
say ""
say [format "%-24s %10s %10s" "launch -> capture" "setup" "hold"]
foreach launch $clocks {
  foreach capture $clocks {
    set row [list "$launch -> $capture"]
    foreach side {max min} {
      set end [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]
      lappend row [expr {[llength $end] ? [format %.1f [get_property [lindex $end 0] slack]] : "none"}]
    }
    say [format "%-24s %10s %10s" {*}$row]
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out/groups.paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $out/groups.paths

# worst paths across each partition boundary
# Clock and scan pins are left out. The scan paths end at the top's own ports, so they are
# among the path groups above.
say ""
say [format "%-9s %-4s %-5s %9s  %s" partition side check slack "startpoint -> endpoint"]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::redirect_file_begin $out/boundary.paths
sta::redirect_file_end
foreach {instance master} $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      if {![regexp {/(clk_bank|clk_slot|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set worst {}
    foreach end [find_timing_paths -path_delay min_max -through $pins -group_path_count 1] {
      set side [$end min_max]
      if {![dict exists $worst $side] || [get_property $end slack] < [get_property [dict get $worst $side] slack]} {
        dict set worst $side $end
      }
    }
    foreach {side check} {max setup min hold} {
      set label [expr {$direction eq "input" ? "in" : "out"}]
      if {![dict exists $worst $side]} {
        say [format "%-9s %-4s %-5s %9s  %s" $instance $label $check none "no timed path"]
        continue
      }
      set end [dict get $worst $side]
      say [format "%-9s %-4s %-5s %9.1f  %s -> %s" $instance $label $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      sta::redirect_file_append_begin $out/boundary.paths
      sta::report_path_ends [list $end]
      sta::redirect_file_end
    }
  }
}

# clock arrival
# The arrival at a partition's clock pin is read at the cells that the pin drives inside the
# partition: after the clock tree these are its root buffers, next to the pin.
proc clock_arrivals {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock (prop|ideal)\)} [$path tag]] && [regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} {
        dict lappend found $clock [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [dict map {clock times} $found {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}}]
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

say ""
if {!$propagated} {
  say "flat: clocks are ideal, so the clock arrival at every partition pin and register is zero by definition; skew is not measured"
  lappend estimate "clock arrival and skew at the partition pins not measured"
} else {
  say [format "%-18s %-9s %8s %8s %8s %6s" "partition pin" clock min mean max cells]
  set entry {}
  foreach {instance master} $partitions {
    foreach port {clk_bank clk_slot} {
      set net [get_nets -quiet $instance/$port]
      if {[llength $net] == 0} {
        continue
      }
      set times {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        dict for {clock time} [clock_arrivals $pin] {
          dict lappend times $clock $time
        }
      }
      if {[dict size $times] == 0} {
        stop "no clock reaches the cells behind $instance/$port"
      }
      dict for {clock values} $times {
        lassign [spread $values] low mean high
        dict lappend entry $clock $mean
        say [format "%-18s %-9s %8.1f %8.1f %8.1f %6d" $instance/$port $clock $low $mean $high [llength $values]]
      }
    }
  }
  set all_pins {}
  dict for {clock values} $entry {
    lassign [spread $values] low mean high
    say [format "flat: %s at the partition pins: %.1f to %.1f ps, skew %.1f ps" $clock $low $high [expr {$high - $low}]]
    lappend all_pins {*}$values
  }
  lassign [spread $all_pins] low mean high
  set skew [expr {$high - $low}]
  say [format "flat: both clocks at every partition pin: skew %.1f ps against %.1f ps" $skew $skew_budget]
  if {$skew > $skew_budget} {
    lappend misses [format "clock skew at the partition pins %.1f ps" $skew]
  }

  say ""
  say [format "%-9s %-9s %8s %8s %8s %6s" level clock min mean max flops]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict for {clock time} [clock_arrivals $pin] {
      dict lappend registers [list [owner $pin] $clock] $time
    }
  }
  foreach key [lsort [dict keys $registers]] {
    lassign [spread [dict get $registers $key]] low mean high
    say [format "%-9s %-9s %8.1f %8.1f %8.1f %6d" {*}$key $low $mean $high [llength [dict get $registers $key]]]
  }
}

# the levels' own timing beside the flat figures
# Each level's own report is read where it exists: sign-off's figures, else the flow's report
# of the stage whose netlist is used here.
proc own_figures {level kind} {
  global signoff_dir corner
  set found {}
  set json $signoff_dir/$level/report.json
  if {[file exists $json]} {
    set stream [open $json]
    set text [read $stream]
    close $stream
    foreach check {setup hold} {
      if {[regexp "\"${check}_slack_func_${corner}_ns\": *(-?\[0-9.eE+-\]+)" $text -> value]} {
        dict set found $check [list [expr {$value * 1000.0}] "sign-off"]
      }
    }
    if {[dict size $found] == 2} {
      return $found
    }
  }
  set file build/$level/reports/[expr {$kind eq "routed" ? "final" : "place"}].txt
  if {![file exists $file]} {
    return $found
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(setup|hold)_wns_ps(?: (ss|ff))?(?: (\S+))? (-?[0-9.]+)$} $line -> check line_corner clock value]} {
      if {$line_corner eq "" && $corner ne "SS"} {
        continue
      }
      if {$line_corner ne "" && $line_corner ne [string tolower $corner]} {
        continue
      }
      if {![dict exists $found $check] || $value < [lindex [dict get $found $check] 0]} {
        dict set found $check [list $value [file tail $file]]
      }
    }
  }
  close $stream
  return $found
}

say ""
say [format "%-9s %-10s %10s %10s %10s %10s  %s" level instance "own setup" "flat setup" "own hold" "flat hold" "own figures from"]
foreach {instance level} [list top mpt_top {*}$partitions] {
  set own [own_figures $level [lindex [dict get $sources $level] 3]]
  set row [list $level $instance]
  set origin {}
  foreach {check side} {setup max hold min} {
    if {[dict exists $own $check]} {
      lassign [dict get $own $check] value from
      lappend row [format %.1f $value]
      lappend origin $from
    } else {
      lappend row "none"
    }
    set key [list $instance $side]
    lappend row [expr {[dict exists $worst_in $key] ? [format %.1f [dict get $worst_in $key]] : "none"}]
  }
  lappend row [expr {[llength $origin] ? [join [lsort -unique $origin] ", "] : "no report"}]
  say [format "%-9s %-10s %10s %10s %10s %10s  %s" {*}$row]
}

# verdict
say ""
foreach miss $misses {
  say "flat: miss: $miss"
}
foreach reason $estimate {
  say "flat: estimate: $reason"
}
if {[llength $estimate]} {
  say "FLAT TIMING ESTIMATE"
  close $report
  exit 1
}
if {[llength $misses]} {
  say "FLAT TIMING FAIL"
  close $report
  exit 1
}
say "FLAT TIMING PASS"
close $report
