source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb
source $::env(FLOW_ROOT)/flow/session.tcl

# scan flops
# Every flop becomes its scan twin before the first placement, keeping its name and nets.
# The scan enable is joined now, and scan inputs are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q_|^DFFASR|^DFF[HL]Qx} $name]} {
    utl::error FLW 20 "[$inst getName] is a $name, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

write_db $::env(FLOW_DIR)/2_scan.odb
