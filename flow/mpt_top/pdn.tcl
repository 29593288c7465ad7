source $::env(FLOW_ROOT)/flow/geometry.tcl
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_scan.odb
source $::env(FLOW_ROOT)/flow/session.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the supply pins and carry the bumps. M8 and M9 form the mesh, M7 feeds
# it down to the M5 and M6 straps of the top's own rows, and partitions are joined on their
# M6 pins by M7 straps of their own. M8 and M9 take the widest strap that the deck allows
# (2 um) at the spacing it asks between wide straps (1 um), so each rail has a strap every
# 6 um. Vias between M6 and M7 are spaced out by -cut_pitch, because the default arrays break
# the deck's 45 nm between V6 cuts, and so are those between M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Each partition gets a grid of its own, with M7 straps every 1.6 um over its M6 supply pins.
# The IR analysis draws the current of each pin at the pin's centre, so the straps are set
# off from the partition's own pin centre, which lies midway between a VSS and a VDD strap.
# The halo keeps the top's M5 and M6 straps out of the channels between partitions. Towards
# the top's own rows it is 1 um narrower than the rows' halo, so that the first row still
# finds an M5 strap above its rails.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set width 0.544
set spacing 0.160
set pitch 1.600
foreach inst $partitions {
  set box [$inst getBBox]
  set halo {}
  foreach side {left bottom right top} {
    set facing 0
    foreach other $partitions {
      set far [$other getBBox]
      switch $side {
        left {
          set gap [expr {[$box xMin] - [$far xMax]}]
          set beside [expr {[$far yMax] > [$box yMin] && [$far yMin] < [$box yMax]}]
        }
        right {
          set gap [expr {[$far xMin] - [$box xMax]}]
          set beside [expr {[$far yMax] > [$box yMin] && [$far yMin] < [$box yMax]}]
        }
        bottom {
          set gap [expr {[$box yMin] - [$far yMax]}]
          set beside [expr {[$far xMax] > [$box xMin] && [$far xMin] < [$box xMax]}]
        }
        top {
          set gap [expr {[$far yMin] - [$box yMax]}]
          set beside [expr {[$far xMax] > [$box xMin] && [$far xMin] < [$box xMax]}]
        }
      }
      if {$other ne $inst && $beside && $gap >= 0 && $gap < 13000} {
        set facing 1
      }
    }
    lappend halo [expr {$facing ? 6.0 : 5.0}]
  }

  set pins [[$inst findITerm VDD] getBBox]
  set centre [expr {([$pins xMin] + [$pins xMax]) / 2000.0 - [$box xMin] / 1000.0}]
  set first [expr {$centre - $spacing / 2 - $width}]
  set offset [expr {$first - floor($first / $pitch) * $pitch}]
  puts [format "pdn: %s pins centred %.3f um from its west edge, M7 offset %.3f um, halo %s" \
    [$inst getName] $centre $offset $halo]

  define_pdn_grid -name [$inst getName] -voltage_domains CORE -macro -instances [$inst getName] -halo $halo
  add_pdn_stripe -grid [$inst getName] -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [format %.3f $offset]
  add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid [$inst getName] -layers {M7 M8}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/3_pdn.odb
