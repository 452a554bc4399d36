# Tiles and SRAMs where the floorplan generator put them, fixed, so that
# the macro placer finds nothing left to place
source $::env(MLSE_FLOORPLAN)

set block [ord::get_db_block]
foreach macro $floorplan(macros) {
  lassign $macro name orient x y
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 930 "no macro $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
utl::info FLW 931 "[llength $floorplan(macros)] macros placed"
