# Physical flow for mlse_tile and mlse_top, included by the top-level Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_PYTHON ?= python3

# Eight threads for every flow step, whatever the machine has
FLOW_CORES := 8

# The platform sets DONT_USE_CELLS itself, so ours must come from the
# command line. DFFHQx4 has no scan twin, and SDF* and ICG* are placed
# by our own scripts only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(ASAP7_DIR)/lef/fakeram7_128x64.lef
SRAM_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Placed stages that the checks and reports read
PLACED := 3_place
GLOBAL_PLACED := 3_3_place_gp

TILE_BUILD := $(FLOW_BUILD)/tile
TILE_RESULTS := $(TILE_BUILD)/results/asap7/mlse_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/mlse_tile/base
TILE_VIEWS := $(TILE_BUILD)/views
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(TILE_BUILD)

TOP_BUILD := $(FLOW_BUILD)/top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/mlse_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/mlse_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_BUILD)

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-image tile-check tile-abstract
.PHONY: tile-cts tile-route tile-final top-cts top-route top-final top-eco top-bumps handoff
.PHONY: top-synth top-floorplan top-place top-timing top-image top-check flow-check tile-final-image top-final-image

# Tile
tile-synth:
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(FLOW_PYTHON) flow/floorplan.py tile --netlist $(TILE_RESULTS)/1_2_yosys.v \
	  --lef $(FLOW_LEFS) --out $(TILE_BUILD)
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place

tile-timing: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_gp MLSE_STAGE=$(GLOBAL_PLACED)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing MLSE_STAGE=$(PLACED)

tile-image: tile-place
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image MLSE_STAGE=$(PLACED) MLSE_IMAGE=$(TILE_REPORTS)/placed.png

tile-check: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_func \
	  MLSE_STAGE=$(PLACED) MLSE_MODE=func
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift \
	  MLSE_STAGE=$(PLACED) MLSE_MODE=shift
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  MLSE_STAGE=$(PLACED)

tile-cts: tile-place
	$(TILE_ORFS) cts

tile-route: tile-cts
	$(TILE_ORFS) route

tile-final: tile-route
	$(TILE_ORFS) finish

# Timing views of the tile, one session per corner: from the finished tile,
# from its clock tree for an early start of the top, or from the placed tile
# where only placement is wanted (CI). They are
# rewritten only when that database changes, so that the top is not
# synthesized again for nothing.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_TARGET := $(if $(filter 6_final,$(TILE_VIEW_STAGE)),tile-final,$(if $(filter 4_cts,$(TILE_VIEW_STAGE)),tile-cts,tile-place))

tile-abstract: $(TILE_VIEW_TARGET)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE_VIEWS)/mlse_tile_fast.lib

# The top reaches the tile only through these files. Calling the tile's
# flow again from the top would merge the tile's GDS anew, and the top's
# sign-off then finds a GDS that no tile run has judged.
$(TILE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-final

$(TILE_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-cts

$(TILE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-place

# The three sessions run side by side, 4 threads each; the fast view is
# written last of the three files that the rule names, after all have ended.
$(TILE_VIEWS)/mlse_tile_fast.lib: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
	rm -f $(TILE_VIEWS)/mlse_tile_*.lib
	pids=; for corner in slow fast typical; do \
	  $(TILE_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    MLSE_STAGE=$(TILE_VIEW_STAGE) MLSE_VIEWS=$(TILE_VIEWS) CORNERS=$$corner \
	    > $(TILE_BUILD)/abstract_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typical; do tail -n 4 $(TILE_BUILD)/abstract_$$corner.out; done; \
	[ $$status -eq 0 ] || { echo "tile views failed, see $(TILE_BUILD)/abstract_*.out"; \
	  rm -f $(TILE_VIEWS)/mlse_tile_*.lib; exit 1; }
	touch $(TILE_VIEWS)/mlse_tile_fast.lib

# Top, from the tile's views
$(TOP_BUILD)/fakeram7_128x64_fast.lib: $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed 's/^library *( *fakeram7_128x64 *)/library (fakeram7_128x64_fast)/' $< > $@

top-synth: $(TILE_VIEWS)/mlse_tile_fast.lib $(TOP_BUILD)/fakeram7_128x64_fast.lib
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(FLOW_PYTHON) flow/floorplan.py top --netlist $(TOP_RESULTS)/1_2_yosys.v \
	  --lef $(FLOW_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/mlse_tile.lef --out $(TOP_BUILD)
	$(TOP_ORFS) floorplan

# Bump feed points for the top's sign-off configuration, from its grid
top-bumps: top-floorplan
	MLSE_DATABASE=$(TOP_RESULTS)/2_floorplan.odb MLSE_OUTPUT=$(CURDIR)/signoff/mlse_top.power.toml \
	  openroad -exit -no_init -threads 1 flow/top/bump_sources.tcl

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# The last violations of the routed top, fixed on its database as a variant
# of its own, from which the flow's final report and GDS steps take over
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/mlse_top/eco
TOP_ECO_OBJECTS := $(TOP_BUILD)/objects/asap7/mlse_top/eco

top-eco: top-final
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_OBJECTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp -r $(TOP_BUILD)/objects/asap7/mlse_top/base $(TOP_ECO_OBJECTS)
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  MLSE_ECO_SOURCE=$(TOP_RESULTS)
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

top-timing: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_gp MLSE_STAGE=$(GLOBAL_PLACED)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing MLSE_STAGE=$(PLACED)

top-image: top-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image MLSE_STAGE=$(PLACED) MLSE_IMAGE=$(TOP_REPORTS)/placed.png

# Pictures of the routed levels: the tile by unit, the top's own cells by
# unit with its clock tree
tile-final-image:
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image_final MLSE_STAGE=6_final MLSE_IMAGE=$(TILE_REPORTS)/final.png

top-final-image:
	QT_QPA_PLATFORM=offscreen MLSE_IMAGE_CLOCKS=1 $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl \
	  RUN_LOG_NAME_STEM=image_final MLSE_STAGE=6_final MLSE_IMAGE=$(TOP_BUILD)/reports/asap7/mlse_top/eco/final.png

top-check: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_func \
	  MLSE_STAGE=$(PLACED) MLSE_MODE=func
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_shift \
	  MLSE_STAGE=$(PLACED) MLSE_MODE=shift
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  MLSE_STAGE=$(PLACED)

# What CI runs: the tile through placement, held to its checks
flow-check: tile-check

include $(dir $(lastword $(MAKEFILE_LIST)))handoff.mk
