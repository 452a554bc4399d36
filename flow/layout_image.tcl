# Layout picture of a placed level, units in colour
#
# Run through ORFS (make run) with MLSE_STAGE and MLSE_IMAGE set, and
# QT_QPA_PLATFORM=offscreen on a machine without a display.

read_db $::env(RESULTS_DIR)/$::env(MLSE_STAGE).odb

set script [file join [file dirname [info script]] layout_view.tcl]
gui::show "source $script" false
