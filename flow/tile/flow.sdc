# mlse_tile in the flow: the sign-off constraints, then the flow's own
source $::env(MLSE_ROOT)/constraints/mlse_tile.func.sdc

# scan_en is left free here, so that hold is repaired on the shift paths
# too. Sign-off holds it low in func and high in shift.
unset_case_analysis [get_ports scan_en]
