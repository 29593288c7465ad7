# Writes the [power] table of signoff/mpt_top.toml: the top's bump sites and, for each, feed
# points on the M9 straps of its rail under the pad.
#   BUMP_DB=build/mpt_top/final.odb openroad -no_init -no_splash -exit scripts/bump_sites.tcl
# Sites lie on the package's grid of 43.2 um from (21.6, 21.6) um and take VDD and VSS in turn
# like the squares of a chessboard. A pad is 16 um across and joins every strap of its rail
# that lies wholly under it, each fed at four points along the middle of the strap.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set pitch 43.2
set pad 16.0

# strap centres and half widths per rail, in um
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($rail) [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box xMax] - [$box xMin]) / 2000.0}]]
      }
    }
  }
  set straps($rail) [lsort -real -index 0 -unique $straps($rail)]
}
if {[llength $straps(VDD)] < 2 || [llength $straps(VSS)] < 2} {
  error "M9 straps: [llength $straps(VDD)] of VDD and [llength $straps(VSS)] of VSS"
}

set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set rows {}
for {set v [expr {$pitch / 2}]} {$v + $pad / 2 <= $height} {set v [expr {$v + $pitch}]} {
  lappend rows $v
}
set columns {}
for {set v [expr {$pitch / 2}]} {$v + $pad / 2 <= $width} {set v [expr {$v + $pitch}]} {
  lappend columns $v
}

set points(VDD) {}
set points(VSS) {}
set sites(VDD) 0
set sites(VSS) 0
set column 0
foreach x $columns {
  set row 0
  foreach y $rows {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set under 0
    foreach strap $straps($rail) {
      lassign $strap centre half
      if {abs($centre - $x) + $half > $pad / 2} {
        continue
      }
      foreach offset {-6.0 -2.0 2.0 6.0} {
        lappend points($rail) [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
      incr under
    }
    if {$under == 0} {
      error "no $rail strap lies under the pad at ($x, $y)"
    }
    incr sites($rail)
    incr row
  }
  incr column
}

puts "\[power\]"
puts "# $column columns and [llength $rows] rows of bump sites, $sites(VDD) for VDD and $sites(VSS) for VSS"
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  foreach point $points($rail) {
    puts "  $point,"
  }
  puts "\]"
}
