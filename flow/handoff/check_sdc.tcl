source $::env(FLOW_ROOT)/flow/handoff/libraries.tcl
set cell $::env(HANDOFF_CELL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set sdc [expr {[info exists ::env(HANDOFF_CHECK_SDC)] ? $::env(HANDOFF_CHECK_SDC) : "$out/$cell.$mode.sdc"}]
set expect_dir [expr {[info exists ::env(HANDOFF_EXPECT)] ? $::env(HANDOFF_EXPECT) : $work}]
set name [file rootname [file tail $sdc]]
set report $work/$name.check
file delete $report

proc fail {message} {
  puts "handoff sdc $::cell $::mode: FAIL, $message"
  exit 1
}

# The SDC must stand alone: no file sourced, nothing read from the environment and no path
# of this machine.
set source [open $sdc]
set text [read $source]
close $source
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(source|exec|package|load)\M|\$::?env|\[exec\M|(^|[\s\{\"])/(opt|work|var|tmp|home|usr|root|etc|mnt)/} $line]} {
    fail "line $number of [file tail $sdc] names a file or a path: [string range $line 0 100]"
  }
}

# The hand-off netlist with the hand-off Liberty and parasitics. A warning while the netlist
# links or the parasitics are read means that the two come from different databases.
set corners {ss ff}
handoff_libraries $corners
sta::redirect_string_begin
set failed [catch {
  read_verilog $out/$cell.v
  link_design $cell
  foreach corner $corners {
    read_spef -corner $corner $out/${cell}_$corner.spef
  }
} message]
set log [string trim [sta::redirect_string_end]]
if {$failed} {
  fail "reading the netlist and parasitics stopped: $message"
}
set warnings [lsearch -all -inline -regexp [split $log "\n"] {Warning|Error|not found}]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings while reading the netlist and parasitics, first: [lindex $warnings 0]"
}

# every object that the SDC names must exist in the netlist
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [string trim [sta::redirect_string_end]]
if {$failed} {
  fail "reading [file tail $sdc] stopped: $message"
}
set warnings [lsearch -all -inline -regexp [split $log "\n"] {Warning|Error|not found}]
if {[llength $warnings]} {
  fail "[llength $warnings] warnings while reading [file tail $sdc], first: [lindex $warnings 0]"
}

set source [open $expect_dir/$cell.$mode.expect.setup]
set expected [string trim [read $source]]
close $source
set found [handoff_setup_faults]
if {$found ne $expected} {
  fail "check_setup differs from the session that wrote the SDC:\n$found"
}

# Every endpoint must keep its slack at both corners, setup and hold, as timed with the
# committed SDC on the routed database.
handoff_endpoints $work/$name.found $corners

proc read_ends {file} {
  set ends {}
  set group ""
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(max|min)_delay/\S+ group (\S+)} $line -> side name]} {
      set group $name
    } elseif {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      dict set ends "$group $pin" $slack
    }
  }
  close $source
  return $ends
}

set compared 0
set largest 0.0
set summary {}
foreach corner $corners {
  foreach side {max min} {
    set expect [read_ends $expect_dir/$cell.$mode.expect.$corner.$side.ends]
    set found [read_ends $work/$name.found.$corner.$side.ends]
    if {[dict size $expect] == 0} {
      fail "no timed endpoint at $corner ($side) in the session that wrote the SDC"
    }
    if {[dict size $expect] != [dict size $found]} {
      fail "[dict size $found] endpoints at $corner ($side) against [dict size $expect] with the committed SDC"
    }
    set worst ""
    dict for {key slack} $expect {
      if {![dict exists $found $key]} {
        fail "endpoint $key at $corner ($side) is no longer timed"
      }
      set difference [expr {abs([dict get $found $key] - $slack)}]
      if {$difference > 0.05} {
        fail "slack of $key at $corner ($side) is [dict get $found $key] ps against $slack ps with the committed SDC"
      }
      set largest [expr {max($largest, $difference)}]
      if {$worst eq "" || [dict get $found $key] < $worst} {
        set worst [dict get $found $key]
      }
      incr compared
    }
    lappend summary "[expr {$side eq "max" ? "setup" : "hold"}] $corner $worst ps"
  }
}

set result [format "handoff sdc %s %s: pass, %d endpoint checks equal to the committed SDC within %.2f ps (worst %s)" \
  $cell $mode $compared $largest [join $summary ", "]]
set file [open $report w]
puts $file $result
close $file
puts $result
