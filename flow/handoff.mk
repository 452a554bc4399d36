# Hand-off: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDC of
# both levels, the top's from its ECO variant
HANDOFF := $(FLOW_BUILD)/handoff
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco

$(TOP_ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-eco

handoff: $(TOP_ECO_RESULTS)/6_final.odb $(TILE_VIEWS)/mlse_tile_fast.lib
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  MLSE_STAGE=6_final MLSE_VIEWS=$(HANDOFF)/mlse_top CORNERS=slow
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  MLSE_STAGE=6_final MLSE_VIEWS=$(HANDOFF)/mlse_top CORNERS=fast
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  MLSE_STAGE=6_final MLSE_VIEWS=$(HANDOFF)/mlse_top CORNERS=typical
	mkdir -p $(HANDOFF)/mlse_tile
	cp $(TILE_VIEWS)/* $(HANDOFF)/mlse_tile/
	for file in gds v spef; do \
	  cp $(TILE_RESULTS)/6_final.$$file $(HANDOFF)/mlse_tile/mlse_tile.$$file; \
	  cp $(TOP_ECO_RESULTS)/6_final.$$file $(HANDOFF)/mlse_top/mlse_top.$$file; \
	done
	cp constraints/mlse_tile.*.sdc $(HANDOFF)/mlse_tile/
	cp constraints/mlse_top.*.sdc $(HANDOFF)/mlse_top/
