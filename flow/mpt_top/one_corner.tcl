# Libraries of one corner, for the sessions that judge clock arrival. With two corners loaded,
# the slot clock takes a mix of both corners' latency up to its divider, at either corner.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set nldm $platform/lib/NLDM
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${family}_${vt}_[string toupper $corner]_nldm_2*]] 0]
  }
}
read_liberty -corner $corner $nldm/fakeram_256x128.lib
set ::top_corners [list $corner]
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl

# clock arrival at a pin in ps, the mean of the early and the late arrival of a rising edge
proc clock_pin_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock *" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    utl::error FLW 64 "no clock arrives at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
