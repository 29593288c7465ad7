# Outlines and pin positions that the slice, the stash and the top must share. Heights and
# offsets are multiples of 0.192 um (four M4 and three M6 tracks), so that edge pins of every
# copy land on the top's tracks. A copy turned upside down (MX, R180) lands on track because
# the M6 track offset is moved to 0.020 um at every level (flow/tracks.tcl).

# partition row, bottom to top: slice 0 (R0), channel, slice 1 (MX), with slices 2 and 3 (MY,
# R180) mirrored east of the stash
set slice_height 92.160
set row_channel 11.688
# At 24 entries the stash is about 1:2.5 only when it spans nearly the whole row.
set stash_height 191.784
set stash_offset 2.112

# Clear strip inside the die on each pin edge, with neither rows nor supply straps.
set pin_margin 2.160

# M5 supply straps of a partition, as pairs (VSS, then VDD 0.192 um east) from the core's west
# edge. The SRAMs are placed so that no strap half covers the end of one of their M4 rails.
set strap_offset 1.000
set strap_pitch 5.400

proc clear_of_straps {x} {
  set phase [expr {$x - $::strap_offset + 0.572}]
  set phase [expr {$phase - floor($phase / $::strap_pitch) * $::strap_pitch}]
  return [expr {$phase > 0.814}]
}

# slice edge pins, bottom to top in the slice's own frame, alternating M4 and M6
set edge_first 31.0
set edge_pitch 0.100

proc bus {name msb lsb} {
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Data bits are interleaved so that each bit of both lanes and both returns meets the same
# column of logic. Control pins sit in the middle of the window.
proc slice_edge_order {} {
  set order {}
  for {set i 0} {$i < 60} {incr i} {
    lappend order "lane_data0\[$i\]" "lane_data1\[$i\]" "ret_rd0_data\[$i\]" "ret_rd1_data\[$i\]"
  }
  lappend order acc_rd0_en {*}[bus acc_rd0_bank 1 0] {*}[bus acc_rd0_row 7 0]
  foreach port {acc_rd1 acc_wr0 acc_wr1} {
    lappend order ${port}_en {*}[bus ${port}_bank 1 0] {*}[bus ${port}_row 7 0] ${port}_b
  }
  lappend order {*}[bus lane_inject0 15 0] lane_zero0 clk_slot scan_en scan_in\[0\] scan_out\[0\]
  lappend order ret_rd0_valid ret_rd0_corr ret_rd0_uerr ret_rd1_valid ret_rd1_corr ret_rd1_uerr
  lappend order slot_phase rst_bank_n test_mode scan_in\[1\] scan_out\[1\] clk_bank lane_zero1 {*}[bus lane_inject1 15 0]
  for {set i 60} {$i < 120} {incr i} {
    lappend order "lane_data0\[$i\]" "lane_data1\[$i\]" "ret_rd0_data\[$i\]" "ret_rd1_data\[$i\]"
  }
  return $order
}

# Snaps y to the nearest track of a horizontal layer, with the offsets of flow/tracks.tcl.
proc on_track {layer y} {
  set grid [dict get {M4 {0.012 0.048} M6 {0.020 0.064}} $layer]
  lassign $grid offset pitch
  return [format %.3f [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]]
}

# {name layer y} for every slice edge pin
proc slice_edge_pins {} {
  set pins {}
  set slot 0
  foreach name [slice_edge_order] {
    set layer [expr {$slot % 2 ? "M6" : "M4"}]
    set y [expr {$::edge_first + $slot * $::edge_pitch}]
    lappend pins [list $name $layer [on_track $layer $y]]
    incr slot
  }
  return $pins
}
