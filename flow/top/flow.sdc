# mlse_top in the flow: the sign-off constraints, then the flow's own
source $::env(MLSE_ROOT)/constraints/mlse_top.func.sdc

# scan_en is left free here, so that hold is repaired on the shift paths
# too. Sign-off holds it low in func and high in shift.
unset_case_analysis [get_ports scan_en]

# Free, scan_en would get a setup check at 850 MHz into the axi_clk domain,
# and the flow would buffer it for that. It never switches within a
# functional cycle, and its own timing belongs to shift mode at 100 MHz.
set_false_path -setup -from [get_ports scan_en]
