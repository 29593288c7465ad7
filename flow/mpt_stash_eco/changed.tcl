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
