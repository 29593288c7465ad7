# Each chain keeps its flops but is stitched again along the built clock tree. Flops under one
# leaf follow each other, leaves under one parent follow each other, and so on for three
# levels, so that a chain link sees almost no skew and little unshared clock path under the
# 5% derates. The chain stitched after global placement follows location alone, and more
# than four of its links in five ran between two leaves.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc port_buffer {term} {
  set net [$term getNet]
  set pins [expr {[$term getIoType] eq "INPUT" ? [$net getITerms] : [list [$net getFirstOutput]]}]
  set buffer [[lindex $pins 0] getInst]
  if {[llength $pins] != 1 || ![regexp {^BUFx} [[$buffer getMaster] getName]]} {
    utl::error FLW 70 "[$term getName] has no port buffer of its own"
  }
  return $buffer
}

# Loads of a net, seen through the buffers that repair put on it, except the scan output's own.
# The buffers passed go to the list named.
proc loads_through_buffers {net tail passed} {
  upvar $passed buffers
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {$term eq $tail || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend loads $term
      continue
    }
    lappend buffers $inst
    lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet] $tail buffers]
  }
  return $loads
}

# placed chain: the net on the first scan input, the flops in order, the input of the scan
# output's buffer, and the buffers that a link passes
proc placed_chain {chain} {
  set block [ord::get_db_block]
  set tail [[port_buffer [$block findBTerm "scan_out\[$chain\]"]] findITerm A]
  set head [[[port_buffer [$block findBTerm "scan_in\[$chain\]"]] findITerm Y] getNet]
  set net $head
  set flops {}
  set buffers {}
  set seen [dict create]
  while {1} {
    set next ""
    set passed {}
    set loads [loads_through_buffers $net $tail passed]
    if {[lsearch -exact $loads $tail] >= 0} {
      break
    }
    foreach term $loads {
      if {[[$term getMTerm] getName] eq "SI" && [is_scan_flop [$term getInst]]} {
        set next [$term getInst]
      }
    }
    if {$next eq "" || [dict exists $seen $next]} {
      utl::error FLW 71 "scan chain $chain breaks after [llength $flops] flops, at net [$net getName]"
    }
    dict set seen $next 1
    lappend flops $next
    lappend buffers {*}$passed
    set net [[$next findITerm QN] getNet]
  }
  return [list $head $flops $tail $buffers]
}

# clock nets above a flop, from its leaf upwards
proc clock_branch {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      break
    }
    set net [[$cell findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]] getNet]
  }
  return $nets
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Orders flops one branch at a time, from the level given down to the leaves, starting next to
# the flop last. The next branch is the one that holds the flop nearest to the last one, and
# the flops of a leaf follow their nearest neighbour. The branch that holds the flop end, where
# one is given, comes last at every level, and that flop last in its leaf.
proc tour {flops level branches last {end ""}} {
  set order {}
  if {$level < 0} {
    set final {}
    if {$end ne "" && [lsearch -exact $flops $end] >= 0} {
      set final [list $end]
      set flops [lsearch -all -inline -not -exact $flops $end]
    }
    while {[llength $flops]} {
      set best 0
      set best_distance [distance $last [lindex $flops 0]]
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set d [distance $last [lindex $flops $i]]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set last [lindex $flops $best]
      lappend order $last
      set flops [lreplace $flops $best $best]
    }
    return [concat $order $final]
  }
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [lindex [dict get $branches $inst] $level] $inst
  }
  set end_group ""
  if {$end ne ""} {
    set end_group [lindex [dict get $branches $end] $level]
  }
  while {[dict size $groups]} {
    set best ""
    set best_distance ""
    dict for {net members} $groups {
      if {$net eq $end_group && [dict size $groups] > 1} {
        continue
      }
      foreach inst $members {
        set d [distance $last $inst]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
    set part [tour [dict get $groups $best] [expr {$level - 1}] $branches $last \
      [expr {$best eq $end_group ? $end : ""}]]
    lappend order {*}$part
    set last [lindex $part end]
    dict unset groups $best
  }
  return $order
}

# Four levels gave the same order as three, and six nearly the same.
set levels 3

# A flop whose clock passes a clock gate, from the leaf upwards.
proc gated {inst} {
  foreach net [clock_branch $inst] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The first flop stays next to the scan input. The last one is the ungated flop of the chain
# nearest to the scan output's buffer: a chain that ended wherever its walk ended put a
# forwarding delay-line flop, clocked 140 ps late behind its gate and far from the pin, on the
# scan output and missed its budget by 81 ps after routing (runs/2026-12-22-stash-loop-routed).
for {set chain 0} {$chain < 2} {incr chain} {
  lassign [placed_chain $chain] head flops tail buffers
  set branches [dict create]
  foreach inst $flops {
    set branch [clock_branch $inst]
    while {[llength $branch] < $levels} {
      lappend branch [lindex $branch end]
    }
    dict set branches $inst [lrange $branch 0 [expr {$levels - 1}]]
  }
  # The end flop sits under another branch than the first flop at the highest level where the
  # chain's flops part, so that the first flop's branch still comes first.
  set first [lindex $flops 0]
  set split -1
  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set keys {}
    foreach inst $flops {
      lappend keys [lindex [dict get $branches $inst] $level]
    }
    if {[llength [lsort -unique $keys]] > 1} {
      set split $level
      break
    }
  }
  set end ""
  set end_distance ""
  set tail_inst [$tail getInst]
  foreach inst [lrange $flops 1 end] {
    if {[gated $inst]} {
      continue
    }
    if {$split >= 0 && [lindex [dict get $branches $inst] $split] eq [lindex [dict get $branches $first] $split]} {
      continue
    }
    set d [distance $tail_inst $inst]
    if {$end_distance eq "" || $d < $end_distance} {
      set end $inst
      set end_distance $d
    }
  }
  if {$end eq ""} {
    utl::error FLW 73 "scan chain $chain has no ungated flop to end on"
  }
  set order [tour $flops [expr {$levels - 1}] $branches $first $end]
  if {[lindex $order 0] ne $first} {
    utl::error FLW 75 "scan chain $chain no longer starts on [$first getName]"
  }
  if {[lindex $order end] ne $end} {
    utl::error FLW 74 "scan chain $chain does not end on [$end getName]"
  }
  if {[lsort $order] ne [lsort $flops]} {
    utl::error FLW 72 "scan chain $chain lost flops in its new order"
  }

  # stitch again
  set previous $head
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  # Each link now joins its flops directly, and a buffer that served only the chain is left
  # without a load.
  set removed 0
  # sorted by name, not by handle: a handle spells the address with the lowest byte first,
  # so its order, and with it the order in which the database reuses freed entries,
  # changes from run to run
  foreach inst [lmap name [lsort -unique [lmap inst $buffers {$inst getName}]] {$block findInst $name}] {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set runs 0
  set leaf ""
  foreach inst $order {
    if {[lindex [dict get $branches $inst] 0] ne $leaf} {
      incr runs
      set leaf [lindex [dict get $branches $inst] 0]
    }
  }
  puts "scan: chain $chain has [llength $order] flops in $runs runs of one clock leaf, $removed buffers removed, ends on [$end getName] [format %.1f [expr {$end_distance / double([$block getDbUnitsPerMicron])}]] um from its output buffer"
}
