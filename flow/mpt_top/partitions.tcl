# partition views
# Each view is read at its own corner. Placement-stage views have one Liberty file, which then
# serves both corners.
if {![info exists ::top_corners]} {
  set ::top_corners {ss ff}
}
foreach view $::env(FLOW_BLOCK_LIBS) {
  foreach corner $::top_corners {
    read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $view]
  }
}

proc swap_master {inst master} {
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error FLW 66 "[$inst getName] cannot take $master"
  }
}

# Mean clock arrival at the registers inside a partition, from the insertion.txt written beside
# its views, in ps.
proc partition_insertion {master clock corner} {
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    if {[file rootname [file tail $lef]] ne $master} {
      continue
    }
    set file [file join [file dirname $lef] insertion.txt]
    if {![file exists $file]} {
      utl::error FLW 60 "$master has no insertion.txt beside $lef"
    }
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    foreach line $lines {
      if {[regexp {^insertion_ps (\S+) (\S+) mean (\S+)$} $line -> found_corner found_clock mean]
          && [string equal -nocase $found_corner $corner] && $found_clock eq $clock} {
        return $mean
      }
    }
    utl::error FLW 61 "$file gives no insertion of $clock at $corner"
  }
  utl::error FLW 62 "no view of $master among FLOW_BLOCK_LEFS"
}

# clock pins of the partitions, as {instance pin} pairs
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk_bank clk_slot} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [list $inst $name]
      }
    }
  }
  return [lsort -index 1 [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $pins]]
}

# The register that drives the cell on which clk_slot is declared, found back through
# inverters and buffers, because the scan flop has an inverted output only.
proc clock_divider {} {
  set source [sta::sta_to_db_inst [[lindex [get_property [get_clocks clk_slot] sources] 0] instance]]
  foreach iterm [$source getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      set inputs [lmap input [$inst getITerms] {
        expr {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" ? $input : [continue]}
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  utl::error FLW 63 "no register drives [$source getName]"
}

# top registers of one clock, without the divider, whose output is a clock
proc top_clock_pins {clock} {
  set divider [[clock_divider] getName]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst getName] eq $divider} {
      continue
    }
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock pins of the top's registers of one clock that take a data input port without logic
# state between, the port registers that sign-off holds to the mean arrival of their clock
proc port_register_clock_pins {clock} {
  set sources [lmap object [all_clocks] {get_full_name [lindex [get_property $object sources] 0]}]
  set inputs [lmap port [all_inputs] {
    set name [get_full_name $port]
    expr {$name in $sources || [string match scan_* $name] || $name eq "test_mode" ? [continue] : $port}
  }]
  set divider [[clock_divider] getName]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port] || [get_full_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {[[$inst getMaster] isBlock] || [$inst getName] eq $divider} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
    if {[get_full_name $clock_pin] ni [lmap pin $pins {get_full_name $pin}]} {
      lappend pins $clock_pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 67 "no $clock register takes an input port"
  }
  return $pins
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock arrival from the clk_bank port at every partition clock pin, and at the top's own
# registers against the arrival that meets the partition registers they talk to.
proc report_partition_clocks {file corners} {
  file mkdir [file dirname $file]
  set out [open $file w]
  sta::worst_slack_cmd max
  foreach corner $corners {
    set arrivals {}
    foreach entry [partition_clock_pins] {
      lassign $entry inst name
      set pin [get_pins [$inst getName]/$name]
      set arrival [clock_pin_arrival $pin $corner]
      lappend arrivals $arrival
      puts $out [format "partition_pin_ps %s %s/%s %.1f" $corner [$inst getName] $name $arrival]
    }
    set arrivals [lsort -real $arrivals]
    puts $out [format "partition_pins_ps %s min %.1f max %.1f spread %.1f" $corner \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach {clock master} {clk_bank mpt_slice clk_slot mpt_stash} {
      set mean [mean_arrival [top_clock_pins $clock] $corner]
      set target [expr {$pin_mean + [partition_insertion $master $clock $corner]}]
      puts $out [format "top_registers_ps %s %s mean %.1f target %.1f difference %.1f" $corner $clock \
        $mean $target [expr {$mean - $target}]]
    }
  }
  close $out
  puts [exec cat $file]
}

# Runs the clock report of one corner in a session of its own, from a database and its
# extracted parasitics, or with wires estimated from placement. (The SPEF that
# estimate_parasitics writes leaves out the resistance of the long clock branches.) Returns
# the report as a dict: pin arrivals under their names, the top's register means under their
# clocks.
proc report_clock_corner {db spef corner file} {
  exec env CLOCK_DB=$db CLOCK_SPEF=$spef CLOCK_CORNER=$corner CLOCK_REPORT=$file \
    openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_ROOT)/flow/mpt_top/clock_report.tcl >& [file rootname $file].log
  set source [open $file]
  set text [read $source]
  close $source
  puts $text
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^partition_pin_ps \S+ (\S+) (\S+)$} $line -> name value]
        || [regexp {^top_registers_ps \S+ (\S+) mean (\S+) } $line -> name value]} {
      dict set found $name $value
    }
  }
  return $found
}

proc report_clocks_apart {db spef prefix} {
  foreach corner {ss ff} {
    report_clock_corner $db $spef $corner ${prefix}_$corner.txt
  }
}

# Hold at the partitions' input pins is read from their timing views, which flat timing
# reads up to 7 ps worse with the partitions' own netlists and parasitics. The top's repair
# sessions ask 10 ps more hold there, as uncertainty on the partitions' clock pins. A pin's
# uncertainty replaces its clock's for setup too, so the SDC's setup figure is set again.
proc partition_hold_margin {sdc margin} {
  set source [open $sdc]
  set text [read $source]
  close $source
  foreach entry [partition_clock_pins] {
    lassign $entry inst clock
    foreach side {setup hold} {
      if {![regexp "set_clock_uncertainty -$side (\\S+) \\\[get_clocks $clock\\\]" $text -> value($side)]} {
        utl::error FLW 68 "$sdc sets no $side uncertainty for $clock"
      }
    }
    set pin [get_pins [$inst getName]/$clock]
    set_clock_uncertainty -setup $value(setup) $pin
    set_clock_uncertainty -hold [expr {$value(hold) + $margin}] $pin
  }
}
