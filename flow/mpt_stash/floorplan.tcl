source $::env(FLOW_ROOT)/flow/geometry.tcl

# design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_verilog $::env(FLOW_SYNTH)
link_design mpt_stash
source $::env(FLOW_ROOT)/flow/session.tcl

# outline
# The height is fixed by the partition row. Every flop becomes a scan flop before placement,
# and the cell area, taps included, grows by 15% from the scan netlist to the routed database,
# which must come out at 50% of the core. The remaining half leaves room for the ECO.
# A trial at 24 entries on a core grown by 1.18 grew by 1.136 to global routing, and at 12
# entries the final database held 1% more cells than global routing.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^DFFHQNx[123]_} [$master getName]]} {
    set area [expr {$area * 1.35 / 1.08}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set growth 1.15
set target 0.50
set core_bottom 0.540
set core_height [expr {floor(($stash_height - $pin_margin - $core_bottom) / 0.27) * 0.27}]
set core_width [expr {$cell_area * $growth / $target / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $pin_margin}]
puts "stash: cells [format %.0f $cell_area] um2 with scan flops, core [format %.3f $core_width] x [format %.3f $core_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $stash_height] \
  -core_area [list $pin_margin $core_bottom [expr {$pin_margin + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(FLOW_ROOT)/flow/tracks.tcl

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# room for the late change
# Same-slot forwarding adds two index comparisons to each read and a third input to every bit
# of both forwarding muxes, 141 um2 of cells in a trial synthesis (runs/2026-12-22-stash-hold).
# They join the request registers under the north pins to the forwarding muxes and delay
# lines below, so a band across the core 22 um under its north edge is kept out of global
# placement, large enough for the change, once grown like the rest, to fill two thirds of it.
# The blockage is soft, so that legalization and fill may still use it, and the ECO finds it
# by its property and removes it.
set eco_area 141.0
set room_rows [expr {int(ceil($eco_area * $growth / 0.67 / $core_width / 0.27))}]
set room_top [expr {$core_bottom + floor(($core_height - 22.0) / 0.27) * 0.27}]
set room_bottom [expr {$room_top - $room_rows * 0.27}]
set dbu [$block getDbUnitsPerMicron]
set room [odb::dbBlockage_create $block [expr {round($pin_margin * $dbu)}] [expr {round($room_bottom * $dbu)}] \
  [expr {round(($pin_margin + $core_width) * $dbu)}] [expr {round($room_top * $dbu)}]]
$room setSoft
odb::dbStringProperty_create $room use eco_room
odb::dbDoubleProperty_create $room eco_cell_area_um2 $eco_area
puts "stash: room for the ECO from y [format %.3f $room_bottom] to [format %.3f $room_top] um, [format %.1f [expr {$room_rows * 0.27 * $core_width}]] um2"

# slice buses
# Each slice's pins are repeated at the same height on the facing edge, so that the channel
# wires run straight. Slices 1 and 3 are upside down, which turns their pin order over.
set upside_down [expr {2 * $slice_height + $row_channel - $stash_offset}]
foreach pin [slice_edge_pins] {
  lassign $pin name layer y
  foreach slice {0 1 2 3} {
    set term [$block findBTerm "s${slice}_$name"]
    if {$term eq "NULL"} {
      continue
    }
    set stash_y [expr {$slice % 2 ? $upside_down - $y : $y - $stash_offset}]
    set edge_x [expr {$slice < 2 ? 0.250 : $die_width - 0.250}]
    set depth [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name [$term getName] -layer $layer -location [list $edge_x [format %.3f $stash_y]] -pin_size [list 0.500 $depth] -placed_status
  }
}

# port side
# The four data buses are interleaved bit by bit along the north edge, with the control and
# configuration pins in the middle, alternating between M3 and M5.
set data {}
set control {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^s[0-3]_} $name]} {
    continue
  }
  if {[regexp {^port_(wr0_data|wr1_data|rd0_rdata|rd1_rdata)\[([0-9]+)\]$} $name -> bus bit]} {
    set rank [lsearch {wr0_data wr1_data rd0_rdata rd1_rdata} $bus]
    lappend data [list [expr {4 * $bit + $rank}] $name]
  } else {
    lappend control $name
  }
}
set data [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]
set half [expr {[llength $data] / 2}]
set order [concat [lrange $data 0 [expr {$half - 1}]] [lsort -dictionary $control] [lrange $data $half end]]
set first [expr {$pin_margin + 0.5}]
set pitch [expr {($die_width - 2 * $first) / ([llength $order] - 1)}]
set slot 0
foreach name $order {
  set layer [expr {$slot % 2 ? "M5" : "M3"}]
  lassign [dict get {M3 {0.009 0.036} M5 {0.012 0.048}} $layer] offset track
  set x [expr {$first + $slot * $pitch}]
  set x [expr {$offset + $track * round(($x - $offset) / $track)}]
  set depth [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [expr {$stash_height - 0.250}]] -pin_size [list $depth 0.500] -placed_status
  incr slot
}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "stash port [$term getName] has no place on an edge"
  }
}

write_db $::env(FLOW_DIR)/1_floorplan.odb
