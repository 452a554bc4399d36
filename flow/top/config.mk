# mlse_top on ASAP7, with the tile as a hard macro
export MLSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MLSE_LEVEL_DIR ?= $(MLSE_ROOT)/build/flow/top
export MLSE_TILE_VIEWS ?= $(MLSE_ROOT)/build/flow/tile/views

export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM = asap7

# Sources, as the level's design description lists them, and constraints
MLSE_DESIGN = $(MLSE_ROOT)/designs/mlse_top.json
export VERILOG_FILES = $(addprefix $(MLSE_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MLSE_DESIGN)))
# The flow reads the sign-off SDC through a file of its own, which adds
# what only the flow needs. Checks that judge a placed level read the
# sign-off SDC itself.
export SDC_FILE = $(MLSE_ROOT)/flow/top/flow.sdc
export MLSE_SIGNOFF_SDC = $(MLSE_ROOT)/constraints/mlse_top.func.sdc

# Macros: the tile's placed views and the SRAM, whose Liberty is typical
# only. OpenSTA reads a library name once, so the fast corner gets a
# run-time copy under another name (flow.mk writes it).
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SRAM_FAST_LIB = $(MLSE_LEVEL_DIR)/fakeram7_128x64_fast.lib
export ADDITIONAL_LEFS = $(MLSE_TILE_VIEWS)/mlse_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(MLSE_TILE_VIEWS)/mlse_tile_slow.lib $(SRAM_LIB)
# The tile's layout is merged into the top's GDS. The SRAM has an abstract
# only, with no layout.
export ADDITIONAL_GDS = $(MLSE_ROOT)/build/flow/tile/results/asap7/mlse_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_128x64

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MLSE_TILE_VIEWS)/mlse_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MLSE_TILE_VIEWS)/mlse_tile_fast.lib $(SRAM_FAST_LIB)
# Only the typical timing view of the top reads this one
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MLSE_TILE_VIEWS)/mlse_tile_typical.lib $(SRAM_LIB)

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
export POST_FLOORPLAN_TCL = $(MLSE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MLSE_ROOT)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_IO_PLACEMENT_TCL = $(MLSE_ROOT)/flow/top/pins.tcl
export PDN_TCL = $(MLSE_ROOT)/flow/top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M4 and up, whose resistance (20 ohm/um on M4, 19 on M5) is
# what the tree is sized for. On M2 and M3 (46 and 36) global routing read
# the SRAMs' clock branches 60 to 100 ps slower than placement had.
export MIN_CLK_ROUTING_LAYER = M4

# Placement, with four scan chains on clk and one on axi_clk stitched after
# global placement (chains 0 to 63 run through the tiles)
export PLACE_DENSITY = 0.55
export MLSE_SCAN_CHAINS = clk 64 4 axi_clk 68 1
export POST_GLOBAL_PLACE_TCL = $(MLSE_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MLSE_ROOT)/flow/post_place.tcl

# Clock tree: SRAM clocks on the register tree, timing repaired in our own
# hook once the SDC is read again
export MLSE_SDC = $(SDC_FILE)
# Small leaf clusters: the registers lie in long thin strips beside the
# tiles, and the stock 20 sinks within 50 um gave leaf buffers of 100 ps and
# three times the hold repair. Each tile gets a leaf buffer of its own,
# because clusters of four tiles drove their clk pins with 250 ps of slew
# (top runs 1 and 2 in the run record).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 1 -macro_clustering_max_diameter 10 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export PRE_CTS_TCL = $(MLSE_ROOT)/flow/top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MLSE_ROOT)/flow/top/post_cts.tcl
# The top's own chains are stitched again in clock branch order after the
# tree, and clock branches that launch short paths into later ones get
# delay buffers, as in the tile
export MLSE_SCAN_ORDER = 1
export MLSE_BALANCE_MARGIN = 3
# Clock pins are repaired to 34 ps at SS after the tree, against the SDC's
# 40 ps, where timing repair follows in full
export MLSE_CLOCK_SLEW_TARGET = 34
# No clock edits at the top's global route, which runs the stock step:
# every form tried there (the axi_clk chain, the SRAM delay buffers, the
# slew repair) stopped the run on EST-0104 in top run 2. The clock is
# corrected in the ECO instead, on extracted wires.
# SRAM clocks lead their launching registers by this much at SS (ps), from
# the SRAM's hold time (specification, section "Clock trees")
export MLSE_SRAM_CLOCK_LEAD = 80
# Repair may add buffers up to this share of the cells
export MLSE_REPAIR_ARGS = -max_buffer_percent 60

# ECO on the routed top (flow/eco.tcl). M8 and M9 get their resistance.
# Clock pins are repaired to 38 ps at SS against the SDC's 40 ps, which is
# margin enough because the ECO extracts as sign-off does and read the same
# slews. The top's own clock work moves port registers that lie over 50 ps
# from their clock's mean arrival (sign-off allows 58.8 ps) and sets the
# axi_clk chain.
export MLSE_ECO_PRE_TCL = $(MLSE_ROOT)/flow/top/upper_layers.tcl
export MLSE_ECO_CLOCK_TCL = $(MLSE_ROOT)/flow/top/eco_clocks.tcl
export MLSE_ECO_SLEW_TARGET = 38
export MLSE_ECO_PORT_WINDOW = 50
export MLSE_ECO_ROUNDS = 4
# Each round routes only the nets it changed, with the other wires held
# (flow/eco_route.tcl), so the arrivals that it measured stay put and hold
# is repaired to 3 ps over sign-off's, as in the tile. Release 1.0 routed
# every wire anew and repaired hold to 25 ps (specification, section
# "Clock trees"). Up to three timing passes.
export MLSE_ECO_REROUTE = changed
export MLSE_ECO_HOLD_MARGIN = 3
# The checker reads each rerouted wire again with every other wire in
# place: in top run 7 the router's own count was 0, and sign-off found 31
# corner-spacing violations on M2 and M3, each between a rerouted net and
# a held one
export MLSE_ECO_CHECK = 1
export MLSE_ECO_TIMING_PASSES = 3

# Final report: M8 and M9 carry only the mesh, and the platform gives them
# no resistance, which stops the grid analysis
export PRE_FINAL_REPORT_TCL = $(MLSE_ROOT)/flow/top/upper_layers.tcl

# Repair margins. Sign-off's extraction read up to 44 ps over the 320 ps
# slew limit on nets that the flow had repaired with no margin, and still
# 34 ps over on two long nets of the top with 20%. Hold is repaired to 3 ps
# over sign-off's, as in the tile (specification, section "Clock trees").
export HOLD_SLACK_MARGIN = 3
# Delay cells for hold repair after the tree and in the ECO
export MLSE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
