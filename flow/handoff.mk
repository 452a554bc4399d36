# Hand-off views of both levels, the top's from its ECO variant
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

# Run records that built the layouts, where not the last of each level in runs/runs.csv
HANDOFF_TILE_RUN ?=
HANDOFF_TOP_RUN ?=

$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco

# Two parts: the views and the checks that read only them and the layouts
# (handoff-views, which a release run starts beside the top's sign-off),
# then the read-back against sign-off and the manifest. The first part
# leaves views.done, so that 'make handoff' after it only adds the second.
.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_DIR)/views.done

handoff: $(HANDOFF_DIR)/views.done
	flow/handoff/read_back.sh --views $(HANDOFF_DIR)
	$(FLOW_PYTHON) flow/handoff/manifest.py --views $(HANDOFF_DIR) \
	  --tile-run '$(HANDOFF_TILE_RUN)' --top-run '$(HANDOFF_TOP_RUN)'

$(HANDOFF_DIR)/views.done: $(TOP_ECO_RESULTS)/6_final.odb $(TILE_VIEWS)/mlse_tile_fast.lib
	$(if $(HANDOFF_DIR),,$(error HANDOFF names no folder))
	rm -rf $(HANDOFF_DIR)/mlse_tile $(HANDOFF_DIR)/mlse_top $(HANDOFF_DIR)/manifest.csv $@
	mkdir -p $(HANDOFF_DIR)/mlse_tile $(HANDOFF_DIR)/mlse_top

# Top views from its layout, one corner a session. write_timing_model
# leaves the tiles' own trees out of the top's clock tree figures, so the
# abstract writes them again over the top's port registers.
# The three sessions run side by side, 4 threads each.
	mkdir -p $(HANDOFF_DIR)/logs
	pids=; for corner in slow fast typical; do \
	  $(TOP_ECO_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    LOG_DIR=$(HANDOFF_DIR)/logs MLSE_STAGE=6_final MLSE_VIEWS=$(HANDOFF_DIR)/mlse_top CORNERS=$$corner \
	    MLSE_PORT_CLOCK_TREE=1 > $(HANDOFF_DIR)/logs/abstract_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typical; do tail -n 4 $(HANDOFF_DIR)/logs/abstract_$$corner.out; done; \
	[ $$status -eq 0 ] || { echo "top views failed, see $(HANDOFF_DIR)/logs/abstract_*.out"; exit 1; }

# Tile views, layouts, netlists and parasitics
	cp $(TILE_VIEWS)/mlse_tile.lef $(TILE_VIEWS)/mlse_tile_*.lib $(HANDOFF_DIR)/mlse_tile/
	for file in gds v spef; do \
	  cp $(TILE_RESULTS)/6_final.$$file $(HANDOFF_DIR)/mlse_tile/mlse_tile.$$file || exit 1; \
	  cp $(TOP_ECO_RESULTS)/6_final.$$file $(HANDOFF_DIR)/mlse_top/mlse_top.$$file || exit 1; \
	done

# Plain SDC (read back against the committed SDC and sign-off by 'make
# handoff'), Liberty and LEF against the layout and the documents, and the
# tiles' views against flat timing at the tiles' inputs and outputs
	flow/handoff/plain_sdc.sh --views $(HANDOFF_DIR) --tile $(TILE_RESULTS)/6_final.odb \
	  --top $(TOP_ECO_RESULTS)/6_final.odb
	flow/handoff/check_views.sh --views $(HANDOFF_DIR)
	flow/handoff/view_timing.sh --views $(HANDOFF_DIR)
	touch $@
