# Top clock tree, first part
#
# The tree builder would put the SRAMs on the tiles' macro tree, balanced
# against the tiles' insertion delay, and so clock them long before the
# flops that write and read them. Their clock pins are taken off here and
# joined to the register tree's leaves after it is built.
source $::env(MLSE_ROOT)/flow/pre_cts.tcl

set block [ord::get_db_block]
set ::mlse_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::mlse_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 940 "[llength $::mlse_sram_clocks] SRAM clock pins taken off the tree"
