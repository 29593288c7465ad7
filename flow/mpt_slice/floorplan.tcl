source $::env(FLOW_ROOT)/flow/geometry.tcl

# design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_verilog $::env(FLOW_SYNTH)
link_design mpt_slice
source $::env(FLOW_ROOT)/flow/session.tcl

# outline
# Every flop becomes a scan flop before placement, and the cell area grows by about a fifth
# from the scan netlist to the routed database, which must come out at 54% of the core.
set block [ord::get_db_block]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    if {[regexp {^DFFHQNx[123]_} [$master getName]]} {
      set area [expr {$area * 1.35 / 1.08}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set growth 1.20
set target 0.54
set core_height [expr {floor(($slice_height - 0.36) / 0.27) * 0.27}]
set core_bottom [expr {round(($slice_height - $core_height) / 2 * 1000) / 1000.0}]
set core_width [expr {($macro_area + $cell_area * $growth) / $target / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_left 0.540
set die_width [expr {$core_left + $core_width + $pin_margin}]
puts "slice: macros [format %.0f $macro_area] um2, cells [format %.0f $cell_area] um2 with scan flops, core [format %.3f $core_width] x [format %.3f $core_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $slice_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(FLOW_ROOT)/flow/tracks.tcl

# banks
# Two mirrored pairs of SRAMs, each pair facing one logic channel, from the west edge. The
# east part of the core holds the request, encode, capture, check and return logic.
if {[llength $macros] != 4} {
  utl::error FLW 10 "expected four SRAMs in the slice, found [llength $macros]"
}
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $macros]
set sram_width 16.720
set sram_y [expr {round(($slice_height - 84.0) / 2 / 0.048) * 0.048}]
set logic_width [expr {$core_width - 4 * $sram_width}]
set channel [expr {round(0.20 * $logic_width / 0.216) * 0.216}]
while {![clear_of_straps [expr {$channel + $sram_width}]] || ![clear_of_straps [expr {$channel + 2 * $sram_width}]] || ![clear_of_straps [expr {2 * $channel + 3 * $sram_width}]]} {
  set channel [expr {$channel + 0.216}]
}
set x [expr {$core_left}]
foreach inst $macros orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  set x [expr {$x + $sram_width + $gap}]
}
puts "slice: channels [format %.3f $channel] um, east logic [format %.3f [expr {$core_left + $core_width - $x}]] um"

# rows and taps
# A 2 um halo keeps cells off the SRAM edges, and the pin edge gets one more row of space
# so that the 128 data pins of each SRAM can be reached on M4.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# pins on the east edge, in the order that the stash repeats on its facing edge
set pin_x $die_width
foreach pin [slice_edge_pins] {
  lassign $pin name layer y
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 11 "slice port $name is missing from the netlist"
  }
  set depth [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$pin_x - 0.250}] $y] -pin_size [list 0.500 $depth] -placed_status
}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "slice port [$term getName] has no place on the edge"
  }
}

write_db $::env(FLOW_DIR)/1_floorplan.odb
