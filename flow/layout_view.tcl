# View settings for layout_image.tcl, run inside the GUI
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true

# One highlight colour per unit
set units {u_bmu/* u_acs/* u_srf/* u_traceback/*}
if {[ord::get_db_block] != "NULL" && [[ord::get_db_block] getName] eq "mlse_top"} {
  set units {u_feeder_* u_reorder_* u_tile_* u_axil_slave/*}
  if {[info exists ::env(MLSE_IMAGE_CLOCKS)]} {
    set units {u_feeder_*/u_reader* u_collector_* u_output_stage/* u_config_bus/* u_axil_slave/*
      u_feeder_writer/* u_input_stage/* u_scheduler/*}
  }
}
set colour 0
foreach pattern $units {
  select -type Inst -name $pattern -highlight $colour
  incr colour
}

# Clock tree, buffers and wires, over the units
if {[info exists ::env(MLSE_IMAGE_CLOCKS)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 640.0}] $::env(MLSE_IMAGE)
