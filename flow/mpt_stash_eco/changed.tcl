# Signals of the patched RTL that differ from the signed-off RTL, by Yosys's equivalence
# checker with every register and named wire matched by name. An unproven point whose inputs
# are all proven is where the change enters, so the list is the frontier of the change and not
# its whole fan-out. Both designs are read the same way, flattened and without mapping.

# Yosys's own proc command would shadow Tcl's if imported, so each command is called through yosys.
# The clock gate cell is read from the kit's Liberty as a black box, so that its pins have directions.
set gates [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach {stash files} [list frozen $::env(ECO_FROZEN_RTL) patched $::env(ECO_PATCHED_RTL)] {
  yosys read_liberty -lib {*}$gates
  yosys read_verilog -sv {*}$files
  yosys hierarchy -top mpt_stash
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys design -stash $stash
}

yosys design -copy-from frozen -as frozen mpt_stash
yosys design -copy-from patched -as patched mpt_stash
yosys equiv_make frozen patched equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -q -o $::env(ECO_CHANGED) equiv_status

# Registers and clock gates of the patched design that the changed signals reach through
# logic alone. Their cones go to the database; the rest of the design is left as it stands.
set in [open $::env(ECO_CHANGED) r]
set wires {}
while {[gets $in line] >= 0} {
  if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold} $line -> name]} {
    lappend wires "w:[string map {[ ? ] ?} $name]"
  }
}
close $in
if {![llength $wires]} {
  error "the equivalence report names no changed signal"
}
yosys design -load patched
set flops {$dff,$sdff,$dffe,$sdffe,$sdffce,$adff,$aldff,$dlatch,ICG*}
yosys tee -q -o $::env(ECO_REGISTERS) select -list {*}[lsort -unique $wires] %% %co*:-$flops %co1 t:$*dff* %i %co1 w:* %i
yosys tee -q -a $::env(ECO_REGISTERS) select -list {*}[lsort -unique $wires] %% %co*:-$flops %co1 t:ICG* %i

# Wires that the patch leaves as they were. The signed-off design's wires named in cuts.txt
# take their patched names, and the two designs are compared again. A wire of one name in both
# whose every bit is proved, and which no unproven point reaches, computes the same function
# in both; the comparison may take the signed-off net of that name for it. A pair of cuts.txt
# that is not proved stops the step.
set cuts {}
set in [open $::env(ECO_CUTS) r]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line patched_name frozen_name
  lappend cuts $patched_name $frozen_name
}
close $in

yosys design -reset
yosys design -copy-from frozen -as frozen mpt_stash
yosys cd frozen
foreach {patched_name frozen_name} $cuts {
  yosys rename $frozen_name $patched_name
}
yosys cd
yosys design -copy-from patched -as patched mpt_stash
yosys tee -q -o $::env(ECO_UNCHANGED).frozen_wires select -list frozen/w:*
yosys tee -q -o $::env(ECO_UNCHANGED).patched_wires select -list patched/w:*
yosys equiv_make frozen patched equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -q -o $::env(ECO_UNCHANGED).status equiv_status

proc wire_names {file prefix} {
  set names {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "$prefix/*" $line]} {
      lappend names [string range $line [string length "$prefix/"] end]
    }
  }
  close $in
  return $names
}

set unproven {}
set in [open $::env(ECO_UNCHANGED).status r]
while {[gets $in line] >= 0} {
  if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold} $line -> name]} {
    lappend unproven $name
  }
}
close $in
set unproven [lsort -unique $unproven]

# what the unproven points reach in the patched design, through logic and registers
yosys design -load patched
set reached {}
if {[llength $unproven]} {
  set selection {}
  foreach name $unproven {
    lappend selection "w:[string map {[ ? ] ?} $name]"
  }
  yosys tee -q -o $::env(ECO_UNCHANGED).reached select -list {*}$selection %% %co*
  set reached [wire_names $::env(ECO_UNCHANGED).reached mpt_stash]
}
foreach name [concat $unproven $reached] {
  set tainted($name) 1
}
foreach name [wire_names $::env(ECO_UNCHANGED).frozen_wires frozen] {
  set in_frozen($name) 1
}
set out [open $::env(ECO_UNCHANGED) w]
set kept 0
foreach name [wire_names $::env(ECO_UNCHANGED).patched_wires patched] {
  if {[info exists in_frozen($name)] && ![info exists tainted($name)] && [string index $name 0] ne "\$"} {
    set frozen_name $name
    foreach {patched_name cut_name} $cuts {
      if {$name eq $patched_name} {
        set frozen_name $cut_name
      }
    }
    puts $out [list $name $frozen_name]
    incr kept
  }
}
close $out
foreach {patched_name frozen_name} $cuts {
  if {[info exists tainted($patched_name)] || ![info exists in_frozen($patched_name)]} {
    error "cut $patched_name = $frozen_name of the signed-off design is not proved"
  }
}
yosys log "changed: $kept wires proved unchanged, [llength $unproven] unproven, [llength $reached] objects reached by them"
