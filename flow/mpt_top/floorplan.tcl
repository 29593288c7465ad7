source $::env(FLOW_ROOT)/flow/geometry.tcl

# design, with the partitions as abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_BLOCK_LEFS) {
  read_lef $lef
}
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_verilog $::env(FLOW_SYNTH)
link_design mpt_top
source $::env(FLOW_ROOT)/flow/session.tcl

# partitions
set block [ord::get_db_block]
set slices {}
set stash {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mpt_slice { lappend slices $inst }
    mpt_stash { lappend stash $inst }
  }
}
if {[llength $slices] != 4 || [llength $stash] != 1} {
  utl::error FLW 40 "expected four slices and one stash, found [llength $slices] and [llength $stash]"
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / 1000.0}]
set stash_width [expr {[[$stash getMaster] getWidth] / 1000.0}]
if {abs([[[lindex $slices 0] getMaster] getHeight] / 1000.0 - $slice_height) > 0.001 ||
    abs([[$stash getMaster] getHeight] / 1000.0 - $stash_height) > 0.001} {
  utl::error FLW 41 "partition heights differ from the partition row"
}

# outline
# The partition row sits at the south edge. Above it a strip of port registers runs under
# the north pins, and the outline is three times as wide as it is high, which leaves a band
# at each end of the row to the top alone.
set row_bottom 1.152
set row_height [expr {2 * $slice_height + $row_channel}]
set column_channel 11.952
set strip 15.0
set die_height [expr {ceil(($row_bottom + $row_height + $strip + $pin_margin) / 0.27) * 0.27}]
set die_width [expr {ceil(3 * $die_height / 0.432) * 0.432}]
set row_width [expr {2 * $slice_width + $stash_width + 2 * $column_channel}]
set row_left [expr {round(($die_width - $row_width) / 2 / 0.144) * 0.144}]
puts "top: die [format %.3f $die_width] x [format %.3f $die_height] um, partition row [format %.3f $row_width] x [format %.3f $row_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.540 0.540 [expr {$die_width - 0.540}] [expr {$die_height - $pin_margin}]]
source $::env(FLOW_ROOT)/flow/tracks.tcl

# Slices 0 and 1 west of the stash, 2 and 3 east, the odd ones upside down, so that every
# slice's pin edge faces the stash across one channel.
# The stash's north pins lie on M3 and M5 tracks of its own, which repeat together every
# 0.144 um, so the stash starts on that grid to put them on the top's tracks.
set stash_x [expr {floor(($row_left + $slice_width + $column_channel) / 0.144 + 1e-6) * 0.144}]
set east_x [expr {$stash_x + $stash_width + $column_channel}]
set upper_y [expr {$row_bottom + $slice_height + $row_channel}]
foreach inst $slices x [list $row_left $row_left $east_x $east_x] y [list $row_bottom $upper_y $row_bottom $upper_y] orient {R0 MX MY R180} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
place_macro -macro_name [$stash getName] -location [list $stash_x [expr {$row_bottom + $stash_offset}]] -orientation R0 -exact

# rows and taps
# A 6 um halo around every partition leaves the 12 um channels to wires alone.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 6.0 -halo_width_y 6.0

# port pins on the north edge, above the stash
# The data buses are interleaved bit by bit in the order of the stash's north edge, with
# clock, reset, configuration and scan pins in the middle, alternating between M3 and M5.
set data {}
set control {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(wr0_data|wr1_data|rd0_rdata|rd1_rdata)\[([0-9]+)\]$} $name -> bus bit]} {
    set rank [lsearch {wr0_data wr1_data rd0_rdata rd1_rdata} $bus]
    lappend data [list [expr {4 * $bit + $rank}] $name]
  } else {
    lappend control $name
  }
}
set data [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]
set half [expr {[llength $data] / 2}]
set order [concat [lrange $data 0 [expr {$half - 1}]] [lsort -dictionary $control] [lrange $data $half end]]
set window 240.0
set first [expr {$stash_x + $stash_width / 2 - $window / 2}]
set pitch [expr {$window / ([llength $order] - 1)}]
set slot 0
foreach name $order {
  set layer [expr {$slot % 2 ? "M5" : "M3"}]
  lassign [dict get {M3 {0.009 0.036} M5 {0.012 0.048}} $layer] offset track
  set x [expr {$first + $slot * $pitch}]
  set x [expr {$offset + $track * round(($x - $offset) / $track)}]
  set depth [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [expr {$die_height - 0.250}]] -pin_size [list $depth 0.500] -placed_status
  incr slot
}

write_db $::env(FLOW_DIR)/1_floorplan.odb
