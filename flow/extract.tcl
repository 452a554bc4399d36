# Parasitics of a routed database, for the ECO rounds (flow/eco_lib.tcl)
#
# Runs in a session of its own, started by the ECO: detailed routing in a
# session where extract_parasitics had run met the routed wires of the tile
# and of the top as hundreds of thousands of violations, and stopped the
# top with a segmentation fault.
read_db $::env(MLSE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MLSE_EXTRACT_SPEF)
