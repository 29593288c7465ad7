source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/mpt_top/partitions.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/8_eco.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
set dir $::env(FLOW_DIR)

# fill
# As in the partitions: every gap in every row, no decap, each gap in the threshold voltage
# of its neighbours.
filler_placement [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supplies

# final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $dir/final.odb
write_def $dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/final.v

# parasitics and timing
# M8 and M9 carry only the supply mesh. The platform gives them no resistance, which stops
# the power grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
read_spef -corner ss $dir/final.spef
read_spef -corner ff $dir/final.spef
# constraints after the parasitics, as sign-off reads them
read_constraints $::env(FLOW_ROOT)/constraints/mpt_top.func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/final.txt
report_clocks_apart $dir/final.odb $dir/final.spef $dir/reports/final_clocks

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written
# there. The partitions' own GDS is copied into the cells that the DEF places, and only the
# SRAM inside the slices, which has no layout, may stay an empty cell.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef {*}$::env(FLOW_BLOCK_LEFS)
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $dir/klayout.lyt --lef-files {*}$lefs --reference-dir $dir
set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/flow/mpt_top/merge_gds.py $dir/klayout.lyt $dir/final.def mpt_top $dir/final.gds \
  [join $layouts ,] [join $::env(FLOW_BLOCK_GDS) ,] fakeram_256x128 >@ stdout 2>@ stderr
