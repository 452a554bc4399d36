# mlse_top in the flow: the sign-off constraints, then the flow's own
source $::env(MLSE_ROOT)/constraints/mlse_top.func.sdc

# scan_en is left free here, so that hold is repaired on the shift paths
# too. Sign-off holds it low in func and high in shift.
unset_case_analysis [get_ports scan_en]

# Free, scan_en would get a setup check at 850 MHz into the axi_clk domain,
# and the flow would buffer it for that. It never switches within a
# functional cycle, and its own timing belongs to shift mode at 100 MHz.
set_false_path -setup -from [get_ports scan_en]

# Hold into the tiles with 12 ps over sign-off's 8 ps. The tile's Liberty
# view puts the hold requirement at its inputs about 10 ps under what the
# flat netlist of both levels gives: in closure run 1, scan_in[11] into
# u_tile_1 held by +7.6 ps at the top and by -2.2 ps in flat timing at FF.
# The uncertainty on the tiles' clk pins applies to the checks of the
# tiles' own arcs only, so the top's other paths keep sign-off's margin.
set_clock_uncertainty -hold 20 [get_pins u_tile_*/clk]
