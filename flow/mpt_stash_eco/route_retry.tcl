# Detailed routing beside kept wires, with a retry on DRT-1231, for the ECO's repair stages
# (repair.tcl, the slew round through slew.tcl, drive.tcl and setup.tcl).
#
# Each of these stages strips the nets of new and resized cells and of their neighbours and
# routes them beside the wires that the other nets keep. Routing can then stop on a pin of a
# cell that the stage did not touch, whose access the kept wires block (DRT-1231, the failure
# that route.tcl describes for ECO_ROUTE=keep). detailed_route is wrapped here. When it stops
# on DRT-1231, the cells named are added to the file ROUTE_RETRY_CELLS and the stage stops
# with FLW-84; make runs the stage again in a new session (mk/eco.mk, eco_retry_stage), whose
# routing strips every net of each cell in the file as well, so that the stage's repairs and
# the router's first pass are the same as before, with those nets routed anew. From attempt
# ROUTE_RETRY_ALL on, every signal and clock net loses its wires and is routed globally
# again, so that no kept wire is left to block a pin. Any other error stops the stage.

rename detailed_route eco_detailed_route_once

foreach name {ROUTE_RETRY_CELLS ROUTE_RETRY_ATTEMPT ROUTE_RETRY_ALL} {
  if {![info exists ::env($name)]} {
    utl::error FLW 80 "route_retry.tcl needs $name in the environment"
  }
}

proc eco_retry_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 81 "route_retry: cell $name, named by an earlier DRT-1231, is not found"
  }
  return $inst
}

proc eco_retry_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  set cells {}
  if {[file exists $::env(ROUTE_RETRY_CELLS)]} {
    set source [open $::env(ROUTE_RETRY_CELLS)]
    set cells [lsearch -all -inline -not [split [read $source] "\n"] {}]
    close $source
  }
  set attempt $::env(ROUTE_RETRY_ATTEMPT)
  if {$attempt >= $::env(ROUTE_RETRY_ALL)} {
    # every wire removed and every net routed globally again, as the ECO's routing stage does
    # (route.tcl, ECO_ROUTE=all); global routing of the stripped nets inside the incremental
    # window left guides on which detailed routing converged slowly (15,000 violations and
    # more after four iterations)
    set stripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
    puts "route_retry: attempt $attempt, every signal and clock net loses its wires ($stripped nets stripped)"
    global_route -congestion_iterations 100 -verbose
  } else {
    set nets {}
    foreach name $cells {
      foreach net [eco_retry_nets [eco_retry_cell $name]] {
        if {[lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
    if {[llength $nets] > 0} {
      global_route -start_incremental
      set stripped 0
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr stripped
        }
      }
      global_route -end_incremental
      puts "route_retry: attempt $attempt, [llength $cells] cells named before, $stripped nets stripped"
    }
  }
  # The error that reaches Tcl names only its number, so the pins are read from the log.
  utl::teeStringBegin
  set failed [catch {uplevel 1 [list eco_detailed_route_once {*}$args]} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {set pin}]]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  set target [open $::env(ROUTE_RETRY_CELLS) a]
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    eco_retry_cell $name
    puts "route_retry: attempt $attempt stopped on pin $pin (DRT-1231)"
    puts $target $name
  }
  close $target
  utl::error FLW 84 "route_retry: rerun, detailed routing stopped on DRT-1231 in attempt $attempt"
}
