# Held routing for the ECO: detailed routing of the changed nets with every other net's
# signed-off wires held as special wires, which the router neither rips up nor reroutes.
#
# held_nets NAMES: each signal or clock net with wires whose name is not in the dict NAMES
# keeps its wires in its global-wire slot and gets the same shapes as special wires; the net
# is marked special, so that the global router leaves it out and the detailed router sees
# only fixed shapes. held_release NETS gives each held net its wires back, byte for byte as
# they were (the global wire is appended to a new wire), and drops the special wires.
proc held_shapes {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $itr begin $wire
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$item cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  return $count
}

set ::held_guides [dict create]

proc held_nets {routed} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set keep [odb::dbWire_create $net 1]
    $keep append $wire
    incr shapes [held_shapes $net $wire]
    odb::dbWire_destroy $wire
    # A held net's guides stop the detailed router (DRT-0218), so they are kept aside for the
    # net's release to routing.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {![dict exists $::held_guides [$net getName]]} {
      dict set ::held_guides [$net getName] $guides
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  puts "held: [llength $held] nets held with $shapes shapes"
  return $held
}

proc held_restore_guides {net} {
  foreach item [dict get $::held_guides [$net getName]] {
    lassign $item layer via_layer x0 y0 x1 y1 congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}

proc held_release {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set keep [$net getGlobalWire]
    set wire [odb::dbWire_create $net]
    $wire append $keep
    odb::dbWire_destroy $keep
  }
}

# The nets of a marker's sources that are held, from the router's violation report.
proc held_in_report {report held} {
  set names [dict create]
  foreach net $held {
    dict set names [$net getName] $net
  }
  set found [dict create]
  set source [open $report]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach word $sources {
      if {[regexp {^net:(.+)$} $word -> name] && [dict exists $names $name]} {
        dict set found $name [dict get $names $name]
      }
    }
  }
  close $source
  return [dict values $found]
}

# held_route DIR LABEL PASSES: holds every net with wires, routes the open nets, and gives
# the held nets their wires back. Where the router leaves violations on held wires, or stops
# on a pin without access point (DRT-1231), the held nets named lose their wires and join the
# routed ones, and routing runs again, up to PASSES times. The held nets that lost their
# wires are listed in reports/LABEL_released.txt, and every net routed here in
# reports/LABEL_routed.txt.
proc held_route {dir label passes} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      dict set routed [$net getName] 1
    }
  }
  set released {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set held [held_nets $routed]
    set open 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
      }
    }
    puts "held: pass $pass, $open nets to route"
    # Every pass takes the guides that the database holds, from a global routing in which the
    # held nets took their share of each tile; a released net gets its own guides back. The
    # first pass stops after 6 iterations: a longer first pass fell from 29,793 violations to
    # 2,989 in 6 iterations and then slowly (2,572 after 8). A second global routing of the
    # open nets beside the held ones stopped the router on guides that missed a pin (DRT-0218).
    set iterations [expr {$pass == 1 ? 6 : 64}]
    # The stored access points of the signed-off routing are dropped first: with them, the
    # router's write-back crashed in dbITerm::setAccessPoint (signal 11) after routing.
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $dir/reports/${label}_drc_$pass.rpt -droute_end_iter $iterations -verbose 1} message]
    set log [utl::teeStringEnd]
    set drop {}
    # A released net whose own guides do not reach one of its pins stops the router at once
    # (DRT-0218), so it gets its signed-off wires back and is held again.
    set unguided [lsort -unique [regexp -all -inline {Guide is not connected to design for net \S+} $log]]
    if {$failed && [llength $unguided]} {
      held_release $held
      foreach line $unguided {
        regexp {for net (\S+)$} $line -> name
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getGlobalWire] eq "NULL"} {
          utl::error FLW 77 "held routing stopped on the guides of $name, which was not released"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $wire append [$net getGlobalWire]
        odb::dbWire_destroy [$net getGlobalWire]
        $net clearGuides
        dict unset routed [$net getName]
        set released [lsearch -all -inline -exact -not $released $net]
      }
      puts "held: pass $pass stopped on the guides of [llength $unguided] released nets, held again"
      continue
    }
    if {$failed} {
      if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
        held_release $held
        utl::error FLW 73 "held routing stopped: $message"
      }
      set slash [string last / $pin]
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        held_release $held
        utl::error FLW 74 "held routing stopped on pin $pin, whose cell is not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [lsearch -exact $held $net] >= 0} {
        lappend drop $net
      }
      puts "held: pass $pass stopped on pin $pin (DRT-1231)"
    } else {
      set markers [detailed_route_num_drvs]
      puts "held: pass $pass left $markers violations"
      if {$markers == 0} {
        held_release $held
        foreach net $released {
          if {[$net getGlobalWire] ne "NULL"} {
            odb::dbWire_destroy [$net getGlobalWire]
          }
        }
        puts "held: [llength $released] held nets released to routing"
        set out [open $dir/reports/${label}_released.txt w]
        foreach net $released {
          puts $out [$net getName]
        }
        close $out
        set out [open $dir/reports/${label}_routed.txt w]
        foreach name [dict keys $routed] {
          if {[$block findNet $name] ne "NULL"} {
            puts $out $name
          }
        }
        close $out
        return
      }
      set drop [held_in_report $dir/reports/${label}_drc_$pass.rpt $held]
    }
    held_release $held
    foreach net $drop {
      dict set routed [$net getName] 1
      lappend released $net
      set keep [odb::dbWire_create $net 1]
      $keep append [$net getWire]
      odb::dbWire_destroy [$net getWire]
      held_restore_guides $net
    }
    puts "held: pass $pass releases [llength $drop] held nets"
  }
  write_db $dir/${label}-failed.odb
  utl::error FLW 76 "held routing did not finish in $passes passes"
}

# Nets whose wires on M1, V1 or M2 lie over a cell that is new, resized or moved since START:
# they would block the new pins' access, so they are routed again rather than held.
proc held_overlap {start} {
  set block [ord::get_db_block]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set signed_off [dict create]
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set signed_off [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  odb::dbDatabase_destroy $start_db

  set bin 2000
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $signed_off $name] && [dict get $signed_off $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend boxes "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
      continue
    }
    set over 0
    $itr begin $wire
    while {!$over && [$itr getNextPath $path]} {
      while {!$over && [$itr getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$item cget -layer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {!$over && $x <= $x1 / $bin} {incr x} {
          for {set y [expr {$y0 / $bin}]} {!$over && $y <= $y1 / $bin} {incr y} {
            if {![dict exists $boxes "$x $y"]} {
              continue
            }
            foreach box [dict get $boxes "$x $y"] {
              lassign $box a b c d
              if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      lappend found $net
    }
  }
  return $found
}
