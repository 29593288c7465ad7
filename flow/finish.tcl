source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
read_db $::env(FLOW_DIR)/8_eco.odb
source $::env(FLOW_ROOT)/flow/session.tcl
set ::clock_tree_built 1
set level $::env(FLOW_LEVEL)
set dir $::env(FLOW_DIR)

# fill
# Every gap in every row is filled and the taps stay. Decap cells are left out, because
# cells added after routing may break the spacing to the wires, and fill cells carry only
# the rails. Each gap takes the fill of its neighbours' threshold voltage.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $dir/final.spef
read_spef -corner ss $dir/final.spef
read_spef -corner ff $dir/final.spef
# The constraints come after the parasitics, in sign-off's order. Read before them, they gave
# the stash's setup as -4.9 ps where sign-off reads +10.8 ps.
read_constraints $::env(FLOW_ROOT)/constraints/$::env(FLOW_LEVEL).func.sdc
set_propagated_clock [all_clocks]
report_stage $dir/reports/final.txt

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written
# there. Cells stay instances of the kit's cell layouts, and the SRAM, which has no layout,
# stays an empty cell.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $dir/klayout.lyt --lef-files {*}$lefs --reference-dir $dir
set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$level -rd in_def=$dir/final.def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd out_file=$dir/final.gds -rd tech_file=$dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
