set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# The kit's suppression list calls suppress_message, which sta lacks, so sta gets a stand-in
# and shows the kit's Liberty warnings.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source $platform/liberty_suppressions.tcl

# kit cells, SRAM and the partitions' hand-off views, per corner
proc handoff_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach family {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $::nldm/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*]]
        if {[llength $found] == 0} {
          error "handoff: no $family $vt Liberty at $process in $::nldm"
        }
        read_liberty -corner $corner [lindex $found 0]
      }
    }
    read_liberty -corner $corner $::nldm/fakeram_256x128.lib
    foreach folder [expr {[info exists ::env(HANDOFF_PARTITIONS)] ? $::env(HANDOFF_PARTITIONS) : {}}] {
      set found [glob -nocomplain $folder/*_$corner.lib]
      if {[llength $found] != 1} {
        error "handoff: expected one Liberty at $corner in $folder, found [llength $found]"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
}

# Endpoint slacks of every path group at each corner, setup and hold, one file each, so that
# two sessions can be compared endpoint by endpoint.
proc handoff_endpoints {prefix corners} {
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 10000000 \
        -endpoint_path_count 1 -digits 2 > $prefix.$corner.$side.ends
    }
  }
}

# what check_setup finds, as text
proc handoff_setup_faults {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -generated_clocks -loops
  return [string trim [sta::redirect_string_end]]
}
