# Writes the [power] table of signoff/mpt_top.toml: the top's bump sites and, for each, feed
# points on its rail's M9 strap under the pad.
#   BUMP_DB=build/mpt_top/final.odb openroad -no_init -no_splash -exit scripts/bump_sites.tcl
# Sites lie on every second pair of M9 straps and every 43.2 um upwards from 21.6 um, and
# take VDD and VSS in turn like the squares of a chessboard. A 16 um pad covers 16 um of its
# strap, which is fed at four points along the middle of it.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set pitch 43.2
set pad 16.0

# strap centres per rail, in um
foreach rail {VDD VSS} {
  set centres($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres($rail) [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      }
    }
  }
  set centres($rail) [lsort -real -unique $centres($rail)]
}
if {[llength $centres(VDD)] != [llength $centres(VSS)] || [llength $centres(VDD)] < 2} {
  error "M9 straps: [llength $centres(VDD)] of VDD and [llength $centres(VSS)] of VSS"
}

set height [expr {[[$block getDieArea] yMax] / 1000.0}]
set rows {}
for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
  lappend rows $y
}

set points(VDD) {}
set points(VSS) {}
set column 0
for {set pair 1} {$pair < [llength $centres(VDD)]} {incr pair 2} {
  set row 0
  foreach y $rows {
    set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [lindex $centres($rail) $pair]
    foreach offset {-6.0 -2.0 2.0 6.0} {
      lappend points($rail) [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
    }
    incr row
  }
  incr column
}

puts "\[power\]"
puts "# $column columns and [llength $rows] rows of bump sites, [expr {[llength $points(VDD)] / 4}] for VDD and [expr {[llength $points(VSS)] / 4}] for VSS"
foreach rail {VDD VSS} {
  puts "sources.$rail = \["
  foreach point $points($rail) {
    puts "  $point,"
  }
  puts "\]"
}
