# mlse_tile on ASAP7
export MLSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MLSE_LEVEL_DIR ?= $(MLSE_ROOT)/build/flow/tile

export DESIGN_NAME = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export PLATFORM = asap7

# Sources, as the level's design description lists them, and constraints
MLSE_DESIGN = $(MLSE_ROOT)/designs/mlse_tile.json
export VERILOG_FILES = $(addprefix $(MLSE_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MLSE_DESIGN)))
# The flow reads the sign-off SDC through a file of its own, which adds
# what only the flow needs. Checks that judge a placed level read the
# sign-off SDC itself.
export SDC_FILE = $(MLSE_ROOT)/flow/tile/flow.sdc
export MLSE_SIGNOFF_SDC = $(MLSE_ROOT)/constraints/mlse_tile.func.sdc

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Only the typical timing view reads this one
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Floorplan
-include $(MLSE_LEVEL_DIR)/floorplan.mk
export MLSE_FLOORPLAN = $(MLSE_LEVEL_DIR)/floorplan.tcl
# The generated floorplan stands in as IO_CONSTRAINTS, which ORFS takes as a
# dependency of the floorplan stage, so that a new floorplan redoes it. The
# file only sets variables, and the PRE_IO_PLACEMENT hook places the pins.
export IO_CONSTRAINTS = $(MLSE_FLOORPLAN)
export POST_FLOORPLAN_TCL = $(MLSE_ROOT)/flow/tile/post_floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(MLSE_ROOT)/flow/tile/pins.tcl
export PDN_TCL = $(MLSE_ROOT)/flow/tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Clocks from M3: with the SRF's row clock buffers inside its fence and only
# M5 vertical from M4 up, global routing stopped on GRT-0229 at the fence
export MIN_CLK_ROUTING_LAYER = M3

# Placement, with eight scan chains on clk stitched after global placement
export PLACE_DENSITY = 0.62
export MLSE_SCAN_CHAINS = clk 0 8
export POST_GLOBAL_PLACE_TCL = $(MLSE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MLSE_ROOT)/flow/fence_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(MLSE_ROOT)/flow/post_place.tcl

# Clock tree, with timing repaired in our own hook once the SDC is read again
export MLSE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(MLSE_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MLSE_ROOT)/flow/post_cts.tcl
# After the tree: delay buffers ahead of clock gates that launch short
# paths into later branches, aiming at this hold slack at FF (ps), and the
# scan chains stitched again in clock branch order
export MLSE_BALANCE_MARGIN = 3
export MLSE_SCAN_ORDER = 1
# Clock pins are repaired to 34 ps at SS after the tree, against the SDC's
# 40 ps, where timing repair follows in full. At global route only pins
# over 38 ps are mended, once a driver, because each change there moves
# the tree under a finished repair.
export MLSE_CLOCK_SLEW_TARGET = 34
export MLSE_CLOCK_SLEW_TARGET_GRT = 38
# Global routing takes fewer tracks on M2 and M3 (flow/pre_grt.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(MLSE_ROOT)/flow/pre_grt.tcl
export MLSE_GRT_LAYER_ADJUSTMENT = M2 0.55 M3 0.5 M4 0.2 M5 0.2 M6 0.2
export POST_GLOBAL_ROUTE_TCL = $(MLSE_ROOT)/flow/post_grt.tcl
# Once routed, clock pins are repaired again on extracted wires, to 38 ps
# at SS against the SDC's 40 ps, and timing after them
export POST_DETAIL_ROUTE_TCL = $(MLSE_ROOT)/flow/post_route.tcl
export MLSE_ECO_SLEW_TARGET = 38
export MLSE_ECO_ROUNDS = 2
export MLSE_REPAIR_ARGS =

# Repair margins. Sign-off's extraction read up to 44 ps over the 320 ps
# slew limit on nets that the flow had repaired with no margin. Hold is
# repaired to 3 ps over sign-off's at every stage: the ECO rounds measure
# it again on extracted wires (specification, section "Clock trees").
export HOLD_SLACK_MARGIN = 3
# Delay cells for hold repair after the tree and in the ECO
export MLSE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export MLSE_ECO_HOLD_MARGIN = 3
# The checker reads each rerouted wire again with every other wire in
# place: in top run 7 the router's own count was 0, and sign-off found 31
# corner-spacing violations on M2 and M3, each between a rerouted net and
# a held one
export MLSE_ECO_CHECK = 1
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
