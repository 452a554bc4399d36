# Top clock tree, first part
#
# The tree builder stops with a segmentation fault in writeClockNetsToDb
# when the SRAMs are on its macro tree with the tiles, so their clock pins
# are taken off here and joined again after the tree is built.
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
