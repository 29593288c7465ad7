# Slew round on the stash's routed database, after the repair on extracted parasitics and the
# renaming (SLEW_IN, written to SLEW_OUT).
#
# Sign-off at commit 1d5dd58 read two kinds of slew misses that the repair before it could
# not see, because it judged the nets that it made on estimates:
# - data: 54 pins over 320 ps at SS on five nets. Four of them are driven by long-wire buffers
#   (wire12825, wire12826, wire12844, wire12851) that the repair placed next to their driver,
#   50 to 80 um from their loads, so that detailed routing made the whole distance one net
#   with all its loads at its far end (net12824: 25 loads, 36.7 fF of wire, 522 ps).
# - clock: 7 register clock pins over 60 ps at TT (80 ps at SS) on four gated clock nets of the
#   read delay lines, whose few registers lie 40 to 50 um from the net's last buffer. The
#   second ECO round's split put one buffer at the centre of the far half of a net's sinks,
#   which for sinks 50 um apart is far from each of them.
# Both are mended by moving the drive next to the loads: each cluster of far loads gets a
# buffer of its own at its centre, so that the long wire ends on one input pin. Every placed
# cell is locked, and only the new cells and the nets that they split are routed again. The
# slews are read on parasitics extracted from the routed database.
source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set dir $::env(FLOW_DIR)
set pass $::env(SLEW_PASS)
read_db $::env(SLEW_IN)
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The constraints are read after the parasitics: their port budgets name the register clock
# pin nearest the mean arrival, and read before the parasitics they chose a pin that lay
# 75 ps after the mean once the wires were read (a first check of this round's result read
# -44.5 ps of setup on input paths, +9.9 ps with the pin chosen on parasitics).
exec env EXTRACT_DB=$::env(SLEW_IN) EXTRACT_SPEF=$dir/slew_before_$pass.spef openroad -no_init -no_splash -exit \
  $::env(FLOW_ROOT)/flow/extract.tcl >& $dir/logs/slew_extract_$pass.log
read_spef -corner ss $dir/slew_before_$pass.spef
read_spef -corner ff $dir/slew_before_$pass.spef
read_constraints $::env(FLOW_ROOT)/constraints/mpt_stash.func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/slew_before_$pass.txt

# Limits of sign-off: 320 ps on data pins at every corner, 60 ps on register clock pins at
# TT. The rounds here read SS, where a clock pin slews about 8% more than at TT (80.1 ps at SS
# for 74.0 at TT on the worst pin at 1d5dd58), and rerouted nets come out a little longer
# than their old wires, so a data net is mended from 280 ps and a register clock pin from
# 54 ps.
set data_limit 280.0
set clock_limit 54.0
# loads within this distance of one another (um, Manhattan) share a buffer, and loads within
# it of the driver keep the driver
set cluster_um 12.0

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The round runs up to three passes, each on the last pass's routing (SLEW_PASS). A pass that
# finds no slew over its limit and no hold miss passes its database on as it is. A register
# behind a new clock buffer can come out of routing a few ps short of hold (the first pass:
# -1.4 ps at FF on two such registers), and a clock net whose far sinks got buffers is routed
# again, so that a sink left on it can slew more (67.1 ps at SS on one). The next pass repairs
# hold misses on extracted parasitics and splits such nets again.
set hold_repaired 0
if {[sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  set hold_repaired 1
  repair_timing -hold -hold_margin 2
  mend_hold 2
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    utl::error FLW 53 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}
proc is_register {iterm} {
  return [expr {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]}]
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Greedy clusters of far loads: the load farthest from the driver seeds a cluster, which takes
# every remaining far load within cluster_um of the seed. Returns lists of {iterm x y}.
proc far_clusters {loads dx dy cluster_um} {
  set far {}
  foreach load $loads {
    lassign $load iterm x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$d > $cluster_um * 1000} {
      lappend far [list $d $iterm $x $y]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set clusters {}
  while {[llength $far] > 0} {
    lassign [lindex $far 0] d seed sx sy
    set cluster {}
    set rest {}
    foreach load $far {
      lassign $load d iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $cluster_um * 1000} {
        lappend cluster [list $iterm $x $y]
      } else {
        lappend rest $load
      }
    }
    lappend clusters $cluster
    set far $rest
  }
  return $clusters
}

# Nets to mend, chosen before any edit
set data_nets {}
set clock_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ($type eq "CLOCK" && ![is_register $iterm])} {
      continue
    }
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$type eq "SIGNAL" && $worst > $data_limit} {
    lappend data_nets [list $net $worst]
  } elseif {$type eq "CLOCK" && $worst > $clock_limit} {
    lappend clock_nets [list $net $worst]
  }
}
puts "slew_round: pass $pass, [llength $data_nets] data nets over $data_limit ps, [llength $clock_nets] clock nets with register pins over $clock_limit ps at SS"

if {!$hold_repaired && [llength $data_nets] == 0 && [llength $clock_nets] == 0} {
  puts "slew_round: pass $pass has nothing to mend"
  file copy -force $::env(SLEW_IN) $::env(SLEW_OUT)
  exit
}
if {!$hold_repaired} {
  global_route -start_incremental
}
set touched {}
set behind_clock {}
set count 0
foreach item [concat $data_nets $clock_nets] {
  lassign $item net worst
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  # A clock net's buffer and gate sinks stay on it, and its register sinks over the limit are
  # the far loads; a data net's far loads are all that lie beyond cluster_um.
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {$clock && (![is_register $iterm] || [get_property [sta_pin $iterm] slew_max] <= $clock_limit)} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set name [$net getName]
  foreach cluster [far_clusters $loads $dx $dy $cluster_um] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $cluster {
      lassign $load iterm x y
      lappend pins [sta_pin $iterm]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      if {$clock} {
        lappend behind_clock [$iterm getInst]
      }
    }
    set n [llength $cluster]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    if {$clock} {
      set cell BUFx6f_ASAP7_75t_L
      set base slew_clk
    } elseif {$n >= 6} {
      set cell BUFx6f_ASAP7_75t_R
      set base slew_buf
    } else {
      set cell BUFx4f_ASAP7_75t_R
      set base slew_buf
    }
    insert_buffer -buffer_cell $cell -net $name -load_pins $pins \
      -location [list [um $cx] [um $cy]] -buffer_name $base -net_name ${base}_net
    set buffer [[[[lindex $cluster 0 0] getNet] getFirstOutput] getInst]
    if {$clock} {
      [[$buffer findITerm Y] getNet] setSigType CLOCK
    }
    puts [format "slew_round: %s (%.1f ps) %d of its loads behind %s %s at %.1f %.1f, %.1f um from its driver %s" \
      $name $worst $n [$buffer getName] $cell [um $cx] [um $cy] [um [expr {abs($cx - $dx) + abs($cy - $dy)}]] \
      [[$driver getInst] getName]]
    incr count
  }
  lappend touched $net
}

# A register behind a new clock buffer is clocked later by about the buffer's delay, less
# what the sharper edge saves. Its data inputs keep 15 ps of hold at FF on estimates, where
# setup allows, as in the second ECO round.
set mended 0
# Lists of database objects are sorted by name: their handles spell the object's address
# with the lowest byte first, so an order by handle changes from run to run with the
# address space layout, and with it the order of edits, wire removals and routing.
foreach inst [lmap name [lsort -unique [lmap inst $behind_clock {$inst getName}]] {$block findInst $name}] {
  foreach term {D SI} {
    set pin [get_pins -quiet "[$inst getName]/$term"]
    if {[llength $pin] != 1} {
      continue
    }
    for {set i 0} {$i < 4} {incr i} {
      if {[get_property $pin slack_min] >= 15.0 || [get_property $pin slack_max] < 50.0} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [um $x] [um $y]] -buffer_name slew_hold -net_name slew_hold_net
      incr mended
    }
  }
}
puts "slew_round: $count buffers at far loads, $mended hold buffers in front of registers behind new clock buffers"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slew_round: $changed cells added, [llength $touched] nets rerouted"
global_route -end_incremental
global_connect
check_placement -verbose

# the new nets on global-route estimates, for the log
foreach item [concat $data_nets $clock_nets] {
  lassign $item net worst
  puts [format "slew_round: before %s %.1f ps" [$net getName] $worst]
}
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[string match "slew_*" [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    puts [format "slew_round: estimate %s drives %s at %.1f ps" [$inst getName] [$net getName] $worst]
  }
}

detailed_route -output_drc $dir/reports/slew_drc_$pass.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $dir/8_eco-failed.odb
  utl::error FLW 54 "slew round left $markers violations, see reports/slew_drc_$pass.rpt"
}
write_db $::env(SLEW_OUT)
