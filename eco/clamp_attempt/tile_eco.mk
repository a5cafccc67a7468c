# Release 1.5 ECO of the tile
# SHIFT.CLAMP is wired from spare cells on the routed base tile, as a flow
# variant of its own, and the released top reads this tile's views and GDS.
TILE_ECO         := $(BUILD)/car_tile_eco
TILE_ECO_RESULTS := $(TILE_FLOW)/results/asap7/car_tile/eco
TILE_ECO_VIEWS   := $(TILE_ECO)/views
TILE_ECO_FILES    = $(patsubst rtl/%,build/eco/src/rtl/%,$(TILE_FILES))
eco_view_corner   = $(TILE_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
                    RUN_LOG_NAME_STEM=views_$(1) CORNER=$(2) CORNERS= VIEW_SOURCE=6_final \
                    VIEW_SDC=$(TILE_VIEW_SDC) VIEW_LIBRARY=car_tile_$(1) VIEW_LIB=$(4)/car_tile_$(1).lib \
                    VIEW_LEF=$(3) VIEW_CORNER=$(1) VIEW_INSERTION=$(4)/insertion_$(1).txt > $(4)/views_$(1).log 2>&1 \
                    || { tail -20 $(4)/views_$(1).log; exit 1; }

.PHONY: synth-eco-tile eco-tile views-eco-tile equiv-eco-tile report-route-eco-tile

$(TILE_ECO)/rtl.f: $(ECO)/design.json
	mkdir -p $(TILE_ECO)
	printf '%s\n' $(TILE_ECO_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TILE_ECO)/synth/car_tile.v: $(TILE_ECO)/rtl.f $(TILE_SDC) $(PROJECT_DIR)/tools/synth.tcl
	rm -rf $(TILE_ECO)/synth
	cd $(PROJECT_DIR) && $(call synthesize,car_tile,$(TILE_ECO)/synth,$(TILE_SDC),$(TILE_ECO)/rtl.f) > $(TILE_ECO)/synth.log 2>&1 \
	  || { tail -20 $(TILE_ECO)/synth.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/cell_count.py $@ > $(TILE_ECO)/cell_count.txt
	cat $(TILE_ECO)/cell_count.txt

synth-eco-tile: $(TILE_ECO)/synth/car_tile.v

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/car_tile/eco_clamp.tcl
	rm -rf $(TILE_ECO_RESULTS)
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/eco_base.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/eco_base.sdc
	cp $(TILE_RESULTS)/scan_chains.txt $(TILE_ECO_RESULTS)/eco_base_chains.txt
	$(TILE_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/car_tile/eco_clamp.tcl \
	  RUN_LOG_NAME_STEM=eco_clamp > $(TILE_ECO)/eco.log 2>&1 || { tail -20 $(TILE_ECO)/eco.log; exit 1; }
	grep -h "^eco_clamp:" $(TILE_ECO)/eco.log
	test -f $@
	cp $(TILE_ECO_RESULTS)/eco_base.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_FLOW_MAKE) FLOW_VARIANT=eco do-6_report > $(TILE_ECO)/final.log 2>&1 || { tail -20 $(TILE_ECO)/final.log; exit 1; }
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_final.odb
	$(TILE_FLOW_MAKE) FLOW_VARIANT=eco do-gds > $(TILE_ECO)/gds.log 2>&1 || { tail -20 $(TILE_ECO)/gds.log; exit 1; }

eco-tile: $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO)/synth/car_tile.v

# views of the ECO tile, one corner a session, as for the base
views-eco-tile: $(TILE_ECO_RESULTS)/6_final.gds $(TILE_VIEW_SDC) $(PROJECT_DIR)/flow/scripts/write_views.tcl
	rm -rf $(TILE_ECO_VIEWS)
	mkdir -p $(TILE_ECO_VIEWS)
	$(call eco_view_corner,ss,WC,$(TILE_ECO_VIEWS)/car_tile.lef,$(TILE_ECO_VIEWS))
	$(call eco_view_corner,tt,TC,,$(TILE_ECO_VIEWS))
	$(call eco_view_corner,ff,BC,,$(TILE_ECO_VIEWS))
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TILE_ECO_VIEWS)/views_*.log
	{ echo "# corner, mean clock arrival at the registers in ps, from the ECO's 6_final"; \
	  cat $(foreach corner,ss tt ff,$(TILE_ECO_VIEWS)/insertion_$(corner).txt); } > $(TILE_ECO_VIEWS)/insertion.txt
	rm -f $(TILE_ECO_VIEWS)/insertion_*.txt
	cat $(TILE_ECO_VIEWS)/insertion.txt

equiv-eco-tile: $(TILE_ECO)/synth/car_tile.v
	$(call equivalence_tile,car_tile,$(TILE_ECO)/rtl.f,$(TILE_ECO_RESULTS)/6_final.v,$(TILE_ECO)/equiv,$(TILE_ECO)/synth)

# The ECO keeps the base's supply wiring: both DEFs must hold the same
# special nets, since the frozen check cannot hold the shared layers.
check-eco-tile: $(TILE_ECO_RESULTS)/6_final.odb
	python3 $(PROJECT_DIR)/scripts/same_special_nets.py $(TILE_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.def
