set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set nldm $platform/lib/NLDM

# standard cells at the slow corner, read first so that the session works in ps and fF
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}

# macros
read_liberty $nldm/fakeram_256x128.lib
if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
  foreach view $::env(FLOW_BLOCK_LIBS) {
    read_liberty $view
  }
}
