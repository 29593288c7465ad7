set level $::env(SCAN_LEVEL)
set dir $::env(SCAN_DIR)
if {![file exists $::env(SCAN_DB)]} {
  error "no database $::env(SCAN_DB)"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(SCAN_DB) holds [$block getName], not $level"
}

# chains of the hardened partitions
# Each line of a partition's file reads: chain INDEX LENGTH INVERTING.
set partition_chains {}
foreach file [split [string trim $::env(SCAN_PARTITION_CHAINS)]] {
  set master [file rootname [file tail $file]]
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^chain (\d+) (\d+) ([01])$} $line -> index length inverting]} {
      error "$file: cannot read '$line'"
    }
    dict set partition_chains $master $index [list $length $inverting]
  }
  close $stream
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]
}

# true if the net carries scan_en, straight from its port or through buffers
proc from_scan_en {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB\d)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [from_scan_en [$input getNet]]}]
}

# An AND gate that scan_en opens passes the chain in the shift mode, as at the top's scan
# outputs.
proc is_scan_gate {inst iterm} {
  if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other getIoType] eq "INPUT" && [$other getMTerm] ne [$iterm getMTerm] && [$other getNet] ne "NULL"} {
      return [from_scan_en [$other getNet]]
    }
  }
  return 0
}

# Every chain element that a net reaches, through buffers, inverters and scan gates: the SI
# pin of a scan flop, a scan input of a partition, or an output port. Each hop is {kind term
# inversions}.
proc next_hops {net inversions} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend hops [list flop $iterm $inversions]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in*} $pin]} {
        lappend hops [list partition $iterm $inversions]
      }
    } elseif {[is_repeater $inst] || [is_scan_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set invert [string match {INV*} [[$inst getMaster] getName]]
          lappend hops {*}[next_hops [$output getNet] [expr {$inversions + $invert}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend hops [list port $bterm $inversions]
    }
  }
  return $hops
}

# walk every chain from its input port to its output port
set chains {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend chains [$bterm getName]
  }
}
set chains [lsort -dictionary $chains]
if {[llength $chains] == 0} {
  error "$level has no scan_in port"
}
set visited [dict create]
set results {}
foreach port $chains {
  regexp {\[(\d+)\]} $port -> index
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "$port is not connected"
  }
  set length 0
  set inversions 0
  set path {}
  while {1} {
    set hops [next_hops $net 0]
    if {[llength $hops] != 1} {
      error "chain $index: net [$net getName] after $length flops reaches [llength $hops] chain elements, expected one"
    }
    lassign [lindex $hops 0] kind term hop_inversions
    incr inversions $hop_inversions
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$index\]"} {
        error "chain $index ends at [$term getName]"
      }
      break
    }
    set inst [$term getInst]
    set element [expr {$kind eq "partition" ? "[$inst getName]/[[$term getMTerm] getName]" : [$inst getName]}]
    if {[dict exists $visited $element]} {
      error "chain $index meets $element a second time"
    }
    dict set visited $element $index
    if {$kind eq "partition"} {
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> inner
      if {![dict exists $partition_chains $master $inner]} {
        error "no chain length for $master chain $inner"
      }
      lassign [dict get $partition_chains $master $inner] inner_length inner_inverting
      incr length $inner_length
      incr inversions $inner_inverting
      lappend path "[$inst getName]/$pin ($inner_length)"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/scan_out\[$inner\] is not connected"
      }
      continue
    }
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/QN is not connected"
    }
  }
  lappend results [list $index $length [expr {$inversions % 2}]]
  puts "scan: chain $index has $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}][expr {[llength $path] ? ", through [join $path {, }]" : ""}]"
}

# every flop of the level is a scan flop on exactly one chain
set flops 0
set missed {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], which no chain can reach"
  }
  if {[is_scan_flop $inst]} {
    incr flops
    if {![dict exists $visited [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
}
if {[llength $missed]} {
  error "[llength $missed] of $flops scan flops lie on no chain, first [lindex $missed 0]"
}
puts "scan: $flops scan flops, all on a chain"

file mkdir $dir
set stream [open $dir/$level.chains w]
foreach result $results {
  puts $stream "chain [join $result { }]"
}
close $stream

# A deliberate fault for the check's own failing run: the scan inputs of two flops on chain 0
# trade nets, which cuts the flops between them out of the chain. The lengths above stay those
# of the intact database.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign [split $::env(SCAN_BREAK) ,] first second
  set order {}
  set net [[$block findBTerm "scan_in\[0\]"] getNet]
  while {[llength $order] <= $second} {
    lassign [lindex [next_hops $net 0] 0] kind term
    if {$kind ne "flop"} {
      error "chain 0 has no flop at position $second"
    }
    lappend order $term
    set net [[[$term getInst] findITerm QN] getNet]
  }
  set first_term [lindex $order $first]
  set second_term [lindex $order $second]
  set first_net [$first_term getNet]
  set second_net [$second_term getNet]
  $first_term disconnect
  $second_term disconnect
  $first_term connect $second_net
  $second_term connect $first_net
  puts "scan: break: SI of [[$first_term getInst] getName] (position $first) and [[$second_term getInst] getName] (position $second) swapped"
}

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/$level.v
puts "scan: netlist $dir/$level.v"
