# Detailed routing beside kept wires, with a bounded retry on DRT-1231, for the ECO's repair
# stages (repair.tcl, the slew round through slew.tcl, drive.tcl and setup.tcl).
#
# Each of these stages strips the nets of new and resized cells and of their neighbours and
# routes them beside the wires that the other nets keep. Routing can then stop on a pin of a
# cell that the stage did not touch, whose kept net the router ripped up (DRT-1231, the
# failure that route.tcl describes for ECO_ROUTE=keep). detailed_route is wrapped here: when
# a pass stops on DRT-1231, every net of each cell named loses its wires and is globally
# routed again, the access points that the pass stored are dropped (a second routing in one
# session crashed on them in held.tcl), and routing runs again, up to five passes. Any other
# error, or a sixth DRT-1231, stops the stage. The cells whose nets were stripped are printed
# as "route_retry:" lines. Known weakness (runs/2026-12-25-walk-restart): a second pass
# converges far more slowly than the first.

rename detailed_route eco_detailed_route_once

proc eco_retry_strip {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 81 "detailed routing stopped on pin $pin, whose cell is not found"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  global_route -start_incremental
  set stripped 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  global_route -end_incremental
  puts "route_retry: [$inst getName] named by DRT-1231, $stripped of its [llength $nets] nets stripped"
  return $stripped
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 5} {incr pass} {
    if {$pass > 1} {
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          $iterm clearPrefAccessPoints
        }
      }
      foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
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
    set stripped 0
    foreach pin $pins {
      puts "route_retry: pass $pass stopped on pin $pin (DRT-1231)"
      incr stripped [eco_retry_strip $pin]
    }
    if {$stripped == 0} {
      utl::error FLW 82 "detailed routing stopped on DRT-1231 again, with no wire left to strip on the cells named"
    }
  }
  utl::error FLW 83 "detailed routing stopped on DRT-1231 in 5 passes"
}
