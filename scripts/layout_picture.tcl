# openroad -no_splash -exit scripts/layout_picture.tcl, with PICTURE_DB and PICTURE_FILE set
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set ::picture_width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set ::picture_width $::env(PICTURE_WIDTH)
}

# layers or gui display controls to hide, from PICTURE_HIDE
set ::picture_hide {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) {
    if {[string first / $control] < 0} {
      if {[[ord::get_db_tech] findLayer $control] eq "NULL"} {
        error "PICTURE_HIDE names $control, which is no layer of the technology"
      }
      set control Layers/$control
    }
    lappend ::picture_hide $control
  }
}

# instances to highlight and label, from PICTURE_MARK (pairs of master name and highlight group)
set ::picture_marks {}
if {[info exists ::env(PICTURE_MARK)]} {
  set die [$block getDieArea]
  set microns [$block getDefUnits]
  set line_offset [expr {10.0 * ([$die xMax] - [$die xMin]) / $microns / $::picture_width}]
  set masters $::env(PICTURE_MARK)
  dict for {master_name group} $masters {
    if {![string is integer -strict $group] || $group < 0 || $group > 7} {
      error "PICTURE_MARK gives $master_name the highlight group $group, not one of 0 to 7"
    }
  }

  set found [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $masters $master_name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    lappend ::picture_marks [list [$inst getName] $master_name [dict get $masters $master_name] \
      $x [expr {$y + $line_offset}] [expr {$y - $line_offset}]]
    dict incr found $master_name
  }
  foreach master_name [dict keys $masters] {
    if {![dict exists $found $master_name]} {
      error "PICTURE_MARK names $master_name, which has no instance in [$block getName]"
    }
  }
}

# drawing, by the gui offscreen
gui::show {
  foreach control $::picture_hide {
    if {![gui::check_display_controls $control visible]} {
      error "no visible display control $control"
    }
    gui::set_display_controls $control visible false
  }

  if {[llength $::picture_marks] > 0} {
    gui::set_display_controls "Misc/Instances/Names" visible false
  }
  foreach mark $::picture_marks {
    lassign $mark inst_name master_name group x name_y master_y
    gui::highlight_inst $inst_name $group
    add_label -position [list $x $name_y] -anchor center -color black $inst_name
    add_label -position [list $x $master_y] -anchor center -color black "($master_name)"
  }

  save_image -width $::picture_width $::env(PICTURE_FILE)
  exit
} false
