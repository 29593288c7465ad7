# Structural signatures of every net of a synthesized netlist. A net driven by a port or a
# register is named after it, a net driven by a buffer takes its input's signature, and a net
# driven by another gate hashes the gate's function (its cell without drive strength and
# threshold voltage), its output pin and the signatures of its inputs, so two nets with one
# signature compute the same function of the same registers and ports. The signed-off netlist
# is written out first; the patched one is then compared with it, and the cones of its changed
# registers go to the patch.
set step $::env(ECO_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7

# Repair renamed or removed some nets of the signed-off netlist in the routed database, so the
# nets that stand there, with their drivers, are listed first. Only those can be reused.
if {$step eq "database"} {
  read_db $::env(ECO_START)
  set out [open $::env(ECO_DATABASE_NETS) w]
  foreach net [[ord::get_db_block] getNets] {
    set owner -
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set owner [[$iterm getInst] getName]
      }
    }
    puts $out [list [$net getName] $owner]
  }
  close $out
  exit
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_verilog $::env(ECO_NETLIST)
link_design mpt_stash
set block [ord::get_db_block]

proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cell's function: its name without drive strength and threshold voltage, which the
# mapper and the repair choose apart from the logic (NAND2xp5_ASAP7_75t_SL is NAND2).
proc cell_function {master} {
  if {[regexp {^(.*?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function]} {
    return $function
  }
  return $master
}

# The inputs of a gate, as pairs of pin and signature, in an order that does not depend on
# which of its like pins the mapper used: the inputs of AND, OR, NAND, NOR, XOR and XNOR gates
# are sorted by signature, and so are the pins of one letter of an AND-OR or OR-AND gate (A1
# and A2 of AO21, say). Other gates keep their pins.
proc canonical_inputs {function inputs} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]+$} $function]} {
    set sigs {}
    foreach input $inputs {
      lappend sigs [lindex $input 1]
    }
    return [list like [lsort $sigs]]
  }
  if {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $function]} {
    set groups [dict create]
    foreach input $inputs {
      lassign $input pin sig
      dict lappend groups [string index $pin 0] $sig
    }
    set text {}
    foreach letter [lsort [dict keys $groups]] {
      lappend text [list $letter [lsort [dict get $groups $letter]]]
    }
    return $text
  }
  return [lsort -index 0 $inputs]
}

proc signature {net} {
  global signatures
  set name [$net getName]
  if {[info exists signatures($name)]} {
    return $signatures($name)
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set pin [[$source getMTerm] getName]
    set function [cell_function [[$inst getMaster] getName]]
    if {[sequential $inst]} {
      set text "register [$inst getName] $pin"
    } elseif {$function eq "BUF"} {
      # a buffer passes its input on: both nets carry one signature
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set signatures($name) [signature [$iterm getNet]]
          return $signatures($name)
        }
      }
      set text "undriven"
    } else {
      set text "$function $pin"
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [list [[$iterm getMTerm] getName] [signature [$iterm getNet]]]
        }
      }
      append text " [canonical_inputs $function $inputs]"
    }
  } elseif {[llength [$net getBTerms]]} {
    set text "port [[lindex [$net getBTerms] 0] getName]"
  } else {
    set text "undriven"
  }
  set signatures($name) [format %08x%08x [zlib crc32 $text] [zlib adler32 $text]]
  return $signatures($name)
}

# endpoints: every input of a register or clock gate, and every output port
proc endpoints {} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    if {![sequential $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend points [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend points [list port [$bterm getName] [$bterm getNet]]
    }
  }
  return $points
}

set table $::env(ECO_SIGNATURES)

if {$step eq "frozen"} {
  set out [open $table w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set source [driver $net]
      set owner [expr {$source eq "NULL" ? "-" : [[$source getInst] getName]}]
      puts $out [list net [signature $net] [$net getName] $owner]
    }
  }
  foreach point [endpoints] {
    lassign $point owner pin net
    puts $out [list endpoint $owner $pin [signature $net]]
  }
  close $out
  puts "compare: [llength [$block getNets]] nets of the signed-off netlist written to $table"
  exit
}

# the signed-off netlist, as far as its nets still stand in the database
set in [open $::env(ECO_DATABASE_NETS) r]
while {[gets $in line] >= 0} {
  set database_net([lindex $line 0]) [lindex $line 1]
}
close $in
set in [open $table r]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lassign $line - sig name owner
    if {[info exists database_net($name)] && $database_net($name) eq $owner} {
      if {![info exists frozen_net($sig)]} {
        set frozen_net($sig) [list $name $owner]
      }
      set frozen_by_name($name) $owner
    }
  } else {
    lassign $line - owner pin sig
    set frozen_endpoint($owner/$pin) $sig
  }
}
close $in

# Wires of the patched RTL that Yosys proved unchanged (changed.tcl), with the name that each
# has in the signed-off RTL. A net of the patched netlist that bears such a wire's name computes
# that wire's function, and so does the signed-off net of the other name where it still stands
# in the database with its synthesized driver; the cone stops there. This finds the signed-off
# signals that a different mapping of the same logic hides from the signatures.
set in [open $::env(ECO_UNCHANGED) r]
while {[gets $in line] >= 0} {
  lassign $line patched_name frozen_name
  set unchanged($patched_name) $frozen_name
}
close $in
if {![array size unchanged]} {
  utl::error FLW 70 "the list of unchanged wires is empty"
}

proc unchanged_twin {name} {
  global unchanged frozen_by_name
  set plain [string map {\\ {}} $name]
  set bit {}
  if {![regexp {^(.*)\[([0-9]+)\]$} $plain -> base bit]} {
    set base $plain
  }
  if {![info exists unchanged($base)]} {
    return {}
  }
  set other $unchanged($base)
  if {$bit ne ""} {
    append other "\[$bit\]"
  }
  set other [string map {[ \\[ ] \\]} $other]
  if {![info exists frozen_by_name($other)]} {
    return {}
  }
  return [list $other $frozen_by_name($other)]
}

# Registers and clock gates that Yosys found in reach of the changed signals, by their RTL
# names. A register bit of the netlist carries its RTL name, a bit index and the suffix of
# its mapped cell. Each of their inputs is then compared by signature, because a register bit
# in reach is not always changed.
set in [open $::env(ECO_REGISTERS) r]
while {[gets $in line] >= 0} {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    set in_reach($name) 1
  }
}
close $in
if {![array size in_reach]} {
  utl::error FLW 60 "Yosys found no register in reach of the change"
}

set reached {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  regsub {\$.*$} $name {} register
  regsub {\[[0-9]+\]$} $register {} register
  if {[info exists in_reach($name)] || [info exists in_reach($register)]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend reached [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [info exists in_reach([$bterm getName])]} {
    lappend reached [list port [$bterm getName] [$bterm getNet]]
  }
}

set changed {}
foreach point [lsort -unique $reached] {
  lassign $point owner pin net
  if {![info exists frozen_endpoint($owner/$pin)]} {
    utl::error FLW 61 "endpoint $owner/$pin is new; the patch may add no register"
  }
  if {[signature $net] ne $frozen_endpoint($owner/$pin)} {
    lappend changed $point
  }
}

# Cones of the changed endpoints, back to registers and ports, which are found in the
# database by their own names, and to nets that have a twin of the same signature in the
# signed-off netlist that still stands in the database with its driver.
proc cone {net} {
  global frozen_net taken cells
  set name [$net getName]
  if {[info exists taken($name)]} {
    return $taken($name)
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    if {![llength [$net getBTerms]]} {
      utl::error FLW 62 "net $name of the patched netlist has no driver"
    }
    set taken($name) [list port [[lindex [$net getBTerms] 0] getName]]
    return $taken($name)
  }
  if {[sequential [$source getInst]]} {
    set taken($name) [list pin [[$source getInst] getName] [[$source getMTerm] getName]]
    return $taken($name)
  }
  set sig [signature $net]
  if {[info exists frozen_net($sig)]} {
    set taken($name) [concat frozen $frozen_net($sig)]
    return $taken($name)
  }
  set twin [unchanged_twin $name]
  if {[llength $twin]} {
    incr ::named_twins
    set taken($name) [concat frozen $twin]
    return $taken($name)
  }
  set taken($name) [list new $name]
  set inst [$source getInst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set taken([[$iterm getNet] getName]) [list new [[$iterm getNet] getName]]
      lappend pins [list [[$iterm getMTerm] getName] [list new [[$iterm getNet] getName]]]
    } else {
      lappend pins [list [[$iterm getMTerm] getName] [cone [$iterm getNet]]]
    }
  }
  lappend cells [list cell [$inst getName] [[$inst getMaster] getName] $pins]
  return $taken($name)
}

set cells {}
set named_twins 0
set out [open $::env(ECO_PATCH_NETLIST) w]
foreach point $changed {
  lassign $point owner pin net
  set source [cone $net]
  puts $out [list endpoint $owner $pin $source]
}
foreach cell $cells {
  puts $out $cell
}
close $out

set area 0.0
foreach cell $cells {
  set master [[ord::get_db] findMaster [lindex $cell 2]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "compare: [array size in_reach] registers and clock gates in reach of the change, [llength $reached] of their inputs"
puts "compare: $named_twins cone inputs taken from signed-off nets by the name of an unchanged wire"
puts "compare: [llength $changed] endpoints changed, cones of [llength $cells] cells ([format %.2f $area] um2) written to $::env(ECO_PATCH_NETLIST)"
