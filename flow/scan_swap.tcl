# Plain flops to scan flops
#
# Every DFFHQN/DFFLQN becomes the SDFH/SDFL of the same drive and Vt, with SE
# on scan_en. The chains are stitched later, so SI is tied low for now, one
# tie cell for every 16 flops in name order, so that a tie serves one unit.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en net"
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 16
set swapped 0

set named {}
foreach inst [$block getInsts] {
  lappend named [list [$inst getName] $inst]
}

foreach entry [lsort -index 0 $named] {
  set inst [lindex $entry 1]
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name]} {
    utl::error FLW 902 "scan_swap: [$inst getName] ($master_name) has an asynchronous set or reset"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master == "NULL"} {
    utl::error FLW 903 "scan_swap: no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  if {$swapped % $flops_per_tie == 0} {
    set tie_index [expr {$swapped / $flops_per_tie}]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
    set tie [odb::dbInst_create $block $tie_master scan_tie_cell_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

utl::info FLW 904 "scan_swap: $swapped flops replaced by scan flops"
