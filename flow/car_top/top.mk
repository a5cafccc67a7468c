# car_top from synthesis to GDS, flat timing and sign-off, included by the
# project Makefile after tools/tools.mk

TOP          := $(BUILD)/car_top
TOP_CONFIG   := $(PROJECT_DIR)/flow/car_top/config.mk
TOP_FLOW     := $(TOP)/flow
TOP_RESULTS  := $(TOP_FLOW)/results/asap7/car_top/base

# The released top, which the reports, flat timing and hand-off read: the ECO
# variant from release 1.1 on. TOP_RELEASE=base gives the base layout's.
TOP_RELEASE         ?= eco
TOP_RELEASE_RESULTS := $(TOP_FLOW)/results/asap7/car_top/$(TOP_RELEASE)
TOP_RELEASE_SIGNOFF := $(if $(filter eco,$(TOP_RELEASE)),car_top_eco,car_top)
TOP_SDC      ?= $(PROJECT_DIR)/constraints/car_top_func.sdc
TOP_FLOW_SDC := $(TOP)/car_top_flow.sdc
TILE_VIEWS   ?= $(BUILD)/car_tile/views
TILE_LEF     ?= $(TILE_VIEWS)/car_tile.lef
TILE_LIB     ?= $(TILE_VIEWS)/car_tile_ss.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/car_tile_ff.lib
TILE_INSERTION ?= $(TILE_VIEWS)/insertion.txt
TILE_GDS     ?= $(BUILD)/car_tile/flow/results/asap7/car_tile/base/6_final.gds

# Scripts of the later stages stay out of the placement's inputs.
TOP_STAGE_SCRIPTS := clock_root.tcl clock_macros.tcl clock_trim.tcl clock_util.tcl side_input_hold.tcl route_report.tcl picture.tcl grt_report.tcl congestion_picture.tcl
TOP_PLACE_SCRIPTS := $(filter-out $(addprefix %/,$(TOP_STAGE_SCRIPTS)),$(wildcard $(PROJECT_DIR)/flow/car_top/*.tcl))
TOP_INPUTS   := $(TOP_CONFIG) $(TOP_PLACE_SCRIPTS) $(TOP_FLOW_SDC) $(TILE_LEF) $(TILE_LIB) \
                $(PROJECT_DIR)/flow/scripts/scan_swap.tcl $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl \
                $(PROJECT_DIR)/flow/scripts/spare_cells.tcl
TOP_ROUTE_INPUTS := $(TILE_FAST_LIB) $(TILE_INSERTION) \
                $(addprefix $(PROJECT_DIR)/flow/car_top/,clock_root.tcl clock_macros.tcl clock_trim.tcl clock_util.tcl side_input_hold.tcl layer_rc.tcl) \
                $(PROJECT_DIR)/flow/scripts/macro_clock_gates.tcl

# The tile's own sources stay out: each tile is an instance of its abstract.
TOP_FILES    ?= $(filter-out rtl/car_tile%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))

# Synthesis reads the tile's slow view, so the tiles stay instances and their
# ports are timed.
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_FLOW) NUM_CORES=$(THREADS) \
                TOP_NETLIST=$(TOP)/synth/car_top.v TOP_SDC=$(TOP_FLOW_SDC) \
                TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
                TILE_INSERTION=$(TILE_INSERTION) TILE_GDS=$(TILE_GDS) $(FLOW_TOOL_ARGS)

TOP_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_LEF)

.PHONY: synth-top place-top report-top check-top check-slvt image-top early-top ci-top clean-top \
        route-top grt-top gds-top report-route-top image-routed-top clock-report-top power-sources-top \
        flat-timing map-latency-timing sram-sensitivity signoff-top

# The flow's SDC is the functional one with scan_en and test_mode left free,
# so that repair also sees the shift paths. Sign-off holds them per mode.
$(TOP_FLOW_SDC): $(TOP_SDC) $(PROJECT_DIR)/constraints/car_top_flow_margins.sdc
	mkdir -p $(TOP)
	sed '/set_case_analysis/d' $< > $@
	cat $(PROJECT_DIR)/constraints/car_top_flow_margins.sdc >> $@

# The list is rewritten only when it changes, because design.json also holds
# the bench's settings.
$(TOP)/rtl.f: $(PROJECT_DIR)/design.json $(TOP_FILES)
	mkdir -p $(TOP)
	printf '%s\n' $(TOP_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP)/synth/car_top.v: $(TOP)/rtl.f $(TOP_SDC) $(TILE_LIB) $(PROJECT_DIR)/tools/synth.tcl
	rm -rf $(TOP)/synth
	cd $(PROJECT_DIR) && SYNTH_BLOCK_LIBS=$(TILE_LIB) $(call synthesize,car_top,$(TOP)/synth,$(TOP_SDC),$(TOP)/rtl.f) \
	  > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/cell_count.py --block car_tile $@ > $(TOP)/cell_count.txt
	cat $(TOP)/cell_count.txt

synth-top: $(TOP)/synth/car_top.v

$(TOP_RESULTS)/3_place.odb: $(TOP)/synth/car_top.v $(TOP_INPUTS)
	rm -rf $(TOP_FLOW)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/car_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place > $(TOP)/flow.log 2>&1 \
	  || { tail -20 $(TOP)/flow.log; exit 1; }
	grep -h "car_top floorplan" $(TOP)/flow.log

place-top: $(TOP_RESULTS)/3_place.odb

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/scripts/report_place.tcl
	PLACE_OUT=$(TOP) $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place
	cat $(TOP)/place_summary.txt

report-top: $(TOP)/placed.def

check-top: $(TOP_RESULTS)/3_place.odb $(PROJECT_DIR)/scripts/top_floorplan_check.tcl
	PROJECT_DIR=$(PROJECT_DIR) CHECK_OUT=$(TOP)/floorplan_check.txt $(TOP_FLOW_MAKE) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/top_floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check > $(TOP)/floorplan_check.log 2>&1 \
	  || { grep -h "FAIL\|Error" $(TOP)/floorplan_check.log; exit 1; }
	cat $(TOP)/floorplan_check.txt

# SLVT share of both routed levels, as they stand
check-slvt:
	for file in $(TILE_RESULTS_DIR)/6_final.def $(TOP_RELEASE_RESULTS)/6_final.def; do \
	  test -f $$file || { echo "SLVT check: no $$file"; exit 1; }; done
	python3 $(PROJECT_DIR)/scripts/slvt_share.py $(TILE_RESULTS_DIR)/6_final.def
	python3 $(PROJECT_DIR)/scripts/slvt_share.py $(TOP_RELEASE_RESULTS)/6_final.def

$(TOP)/car_top_placed.png: $(TOP_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/car_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_3_place_gp.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash -no_init $(PROJECT_DIR)/flow/car_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }

image-top: $(TOP)/car_top_placed.png

# clock tree, repair, routing and the final database
$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_INPUTS)
	$(TOP_FLOW_MAKE) do-cts do-route do-finish > $(TOP)/route.log 2>&1 || { tail -20 $(TOP)/route.log; exit 1; }
	grep -h "clock_root:\|clock_macros: [0-9sf]\|side_input_hold:" $(TOP)/route.log

route-top: $(TOP_RESULTS)/6_final.def

# Clock tree and global route alone, for judging a floorplan before detailed
# routing: worst paths, map read stages, overflow and the column's density
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_INPUTS)
	$(TOP_FLOW_MAKE) do-cts do-grt > $(TOP)/grt.log 2>&1 || { tail -20 $(TOP)/grt.log; exit 1; }

$(TOP)/grt/grt_summary.txt: $(TOP_RESULTS)/5_1_grt.odb $(PROJECT_DIR)/flow/car_top/grt_report.tcl $(PROJECT_DIR)/scripts/column_budget.py
	GRT_OUT=$(TOP)/grt GRT_SDC=$(PROJECT_DIR)/constraints/car_top_func.sdc $(TOP_FLOW_MAKE) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/car_top/grt_report.tcl RUN_LOG_NAME_STEM=grt_report \
	  > $(TOP)/grt_report.log 2>&1 || { tail -20 $(TOP)/grt_report.log; exit 1; }
	sed -n '/GRT-0096/,/GRT-0018/p' $(TOP_FLOW)/logs/asap7/car_top/base/5_1_grt.log >> $@
	python3 $(PROJECT_DIR)/scripts/column_budget.py $(TOP)/grt/5_1_grt.def > $(TOP)/grt/column_budget.txt
	cat $@ $(TOP)/grt/column_budget.txt

$(TOP)/grt/congestion.png: $(TOP)/grt/grt_summary.txt $(PROJECT_DIR)/flow/car_top/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/grt/5_1_grt.def PICTURE_PNG=$@ \
	  PICTURE_REPORT=$(TOP)/grt/congestion_picture.rpt PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash -no_init $(PROJECT_DIR)/flow/car_top/congestion_picture.tcl > $(TOP)/grt/picture.log 2>&1 \
	  || { tail -20 $(TOP)/grt/picture.log; exit 1; }

grt-top: $(TOP)/grt/grt_summary.txt $(TOP)/grt/congestion.png

# The tile's GDS is checked here, not made a prerequisite, so that building
# the top never starts the tile's own flow.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def
	test -f $(TILE_GDS) || { echo "no tile GDS at $(TILE_GDS)"; exit 1; }
	$(TOP_FLOW_MAKE) do-gds > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

gds-top: $(TOP_RESULTS)/6_final.gds

$(TOP)/route_summary.txt: $(TOP_RESULTS)/6_final.def $(PROJECT_DIR)/flow/car_top/route_report.tcl
	ROUTE_OUT=$(TOP) MODE_SDCS="func=$(PROJECT_DIR)/constraints/car_top_func.sdc shift=$(PROJECT_DIR)/constraints/car_top_shift.sdc" \
	  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/car_top/route_report.tcl RUN_LOG_NAME_STEM=route_report \
	  > $(TOP)/route_report.log 2>&1 || { tail -20 $(TOP)/route_report.log; exit 1; }
	cat $@

report-route-top: $(TOP)/route_summary.txt

$(TOP)/car_top_routed.png: $(TOP_RELEASE_RESULTS)/6_final.def $(PROJECT_DIR)/flow/car_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RELEASE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	  PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash -no_init $(PROJECT_DIR)/flow/car_top/picture.tcl > $(TOP)/picture_routed.log 2>&1 \
	  || { tail -20 $(TOP)/picture_routed.log; exit 1; }

image-routed-top: $(TOP)/car_top_routed.png

# clock arrival at every tile port register, both corners
clock-report-top: $(TOP_RELEASE_RESULTS)/6_final.def $(PROJECT_DIR)/scripts/top_clock_report.tcl $(PROJECT_DIR)/flow/car_top/clock_util.tcl
	CLOCK_REPORT=$(TOP)/clock_report.txt PROJECT_DIR=$(PROJECT_DIR) $(TOP_FLOW_MAKE) FLOW_VARIANT=$(TOP_RELEASE) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/top_clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report > $(TOP)/clock_report.log 2>&1 || { tail -20 $(TOP)/clock_report.log; exit 1; }
	sed -n '1,/^$$/p' $(TOP)/clock_report.txt

# bump feed points of the sign-off configuration, from the routed die
power-sources-top: $(TOP_RESULTS)/6_final.def $(PROJECT_DIR)/scripts/top_power_sources.py
	python3 $(PROJECT_DIR)/scripts/top_power_sources.py $(TOP_RESULTS)/6_final.def $(PROJECT_DIR)/signoff/car_top_common.toml

# Flat timing reads both levels' final netlists and parasitics. Sign-off's own
# extraction is taken where a whole run has left it, else the flows' SPEF.
TILE_RESULTS_DIR ?= $(BUILD)/car_tile/flow/results/asap7/car_tile/base
FLAT_OUT     := $(BUILD)/flat
FLAT_ENV      = FLAT_OUT=$(FLAT_OUT) PROJECT_DIR=$(PROJECT_DIR) \
                TOP_NETLIST_FINAL=$(TOP_RELEASE_RESULTS)/6_final.v TILE_NETLIST_FINAL=$(TILE_RESULTS_DIR)/6_final.v \
                TOP_PARASITICS=$(BUILD)/signoff/$(TOP_RELEASE_SIGNOFF)/parasitics TOP_SPEF=$(TOP_RELEASE_RESULTS)/6_final.spef \
                TILE_PARASITICS=$(BUILD)/signoff/car_tile/parasitics TILE_SPEF=$(TILE_RESULTS_DIR)/6_final.spef

# Both targets time the databases as they stand and rebuild neither level.
FLAT_INPUTS  := $(TOP_RELEASE_RESULTS)/6_final.v $(TOP_RELEASE_RESULTS)/6_final.spef $(TILE_RESULTS_DIR)/6_final.v $(TILE_RESULTS_DIR)/6_final.spef

# One session a mode, and both modes run before a failure stops the target.
flat-timing: $(PROJECT_DIR)/scripts/flat_timing.tcl $(PROJECT_DIR)/scripts/flat_timing_load.tcl
	for file in $(FLAT_INPUTS); do test -f $$file || { echo "flat timing: no $$file"; exit 1; }; done
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/summary*.txt $(FLAT_OUT)/clocks_*.txt $(FLAT_OUT)/macro_hold_*.txt $(FLAT_OUT)/crossing_*.txt $(FLAT_OUT)/func_*.rpt $(FLAT_OUT)/shift_*.rpt
	status=0; \
	for mode in func shift; do \
	  $(call pnr_script,$(PROJECT_DIR)/scripts/flat_timing.tcl,$(FLAT_ENV) FLAT_MODE=$$mode) \
	    > $(FLAT_OUT)/flat_timing_$$mode.log 2>&1 || { tail -20 $(FLAT_OUT)/flat_timing_$$mode.log; status=1; }; \
	done; \
	{ printf '%-6s %-5s %12s %12s %12s %12s %12s\n' mode corner setup_wns_ps setup_tns_ps hold_wns_ps port_setup_ps port_hold_ps; \
	  cat $(FLAT_OUT)/summary_func.txt $(FLAT_OUT)/summary_shift.txt; \
	  echo "setup TNS covers both corners"; echo; \
	  echo "paths between clk and axi_clk, worst slack in ps"; \
	  cat $(FLAT_OUT)/crossing_func.txt $(FLAT_OUT)/crossing_shift.txt; echo; \
	  echo "SRAM input pins, worst hold slack in ps"; \
	  cat $(FLAT_OUT)/macro_hold_func.txt $(FLAT_OUT)/macro_hold_shift.txt; } > $(FLAT_OUT)/summary.txt || status=1; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

map-latency-timing: $(PROJECT_DIR)/scripts/flat_timing_load.tcl $(PROJECT_DIR)/scripts/map_latency_timing.tcl
	for file in $(FLAT_INPUTS); do test -f $$file || { echo "map latency timing: no $$file"; exit 1; }; done
	mkdir -p $(FLAT_OUT)
	$(call pnr_script,$(PROJECT_DIR)/scripts/map_latency_timing.tcl,$(FLAT_ENV)) \
	  > $(FLAT_OUT)/map_latency.log 2>&1 || { tail -20 $(FLAT_OUT)/map_latency.log; exit 1; }
	cat $(FLAT_OUT)/map_latency_summary.txt

# SRAM paths with the macros' view scaled by the logic's corner ratio, an
# estimate that never fails on its slack
sram-sensitivity: $(PROJECT_DIR)/scripts/flat_timing_load.tcl $(PROJECT_DIR)/scripts/sram_sensitivity.tcl
	for file in $(FLAT_INPUTS) $(BUILD)/car_tile/views/insertion.txt; do test -f $$file || { echo "SRAM sensitivity: no $$file"; exit 1; }; done
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/sram_sensitivity.txt
	$(call pnr_script,$(PROJECT_DIR)/scripts/sram_sensitivity.tcl,$(FLAT_ENV) SRAM_RATIO_SOURCE=$(BUILD)/car_tile/views/insertion.txt) \
	  > $(FLAT_OUT)/sram_sensitivity.log 2>&1 || { tail -20 $(FLAT_OUT)/sram_sensitivity.log; exit 1; }
	cat $(FLAT_OUT)/sram_sensitivity.txt

signoff-top: $(TOP_RESULTS)/6_final.gds
	cd $(PROJECT_DIR) && signoff run signoff/car_top.toml -j $(THREADS) --out build/signoff/car_top

early-top: $(TOP)/placed.def
	cd $(PROJECT_DIR) && signoff run signoff/car_top.toml --early build/car_top/placed.def

ci-top:
	rm -rf $(TOP)/synth $(TOP_FLOW)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-top image-top early-top

clean-top:
	rm -rf $(TOP)

# Hand-off views of the top: the abstract, and one timing view a corner, each
# corner in a session of its own with the tile's view of that corner.
TOP_VIEWS    := $(TOP)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/car_top_views.sdc
top_view_corner = $(TOP_FLOW_MAKE) FLOW_VARIANT=$(TOP_RELEASE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
                  RUN_LOG_NAME_STEM=views_$(1) CORNER=$(2) CORNERS= VIEW_SOURCE=6_final \
                  TILE_LIB=$(TILE_VIEWS)/car_tile_$(1).lib \
                  LAYER_PARASITICS_FILE=$(PROJECT_DIR)/flow/car_tile/layer_rc.tcl \
                  VIEW_SDC=$(TOP_VIEW_SDC) VIEW_LIBRARY=car_top_$(1) VIEW_LIB=$(TOP_VIEWS)/car_top_$(1).lib \
                  VIEW_LEF=$(3) VIEW_CORNER=$(1) VIEW_INSERTION= > $(TOP)/views_$(1).log 2>&1 \
                  || { tail -20 $(TOP)/views_$(1).log; exit 1; }

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	sed '/set_driving_cell/d' $< > $@

views-top: $(TOP_VIEW_SDC) $(PROJECT_DIR)/flow/scripts/write_views.tcl
	test -f $(TOP_RELEASE_RESULTS)/6_final.odb || { echo "no routed top at $(TOP_RELEASE_RESULTS)/6_final.odb"; exit 1; }
	! grep -n set_driving_cell $(TOP_VIEW_SDC)
	rm -f $(TOP_VIEWS)/car_top.lef $(TOP_VIEWS)/car_top_*.lib
	$(call top_view_corner,ss,WC,$(TOP_VIEWS)/car_top.lef)
	$(call top_view_corner,tt,TC,)
	$(call top_view_corner,ff,BC,)
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TOP)/views_*.log
	ls -l $(TOP_VIEWS)

# Release 1.1 ECO
# The REVISION register is wired from the register group's spare cells on the
# routed base, as a flow variant of its own. The final report takes the
# supply layers' RC alone, because the tile clock branch's flavour trim would
# swap base cells.
TOP_ECO         := $(BUILD)/car_top_eco
TOP_ECO_RESULTS := $(TOP_FLOW)/results/asap7/car_top/eco
TOP_ECO_FILES    = $(patsubst rtl/%,build/eco/src/rtl/%,$(TOP_FILES))

.PHONY: synth-eco eco-top report-route-eco

$(TOP_ECO)/rtl.f: $(ECO)/design.json
	mkdir -p $(TOP_ECO)
	printf '%s\n' $(TOP_ECO_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_ECO)/synth/car_top.v: $(TOP_ECO)/rtl.f $(TOP_SDC) $(TILE_LIB) $(PROJECT_DIR)/tools/synth.tcl
	rm -rf $(TOP_ECO)/synth
	cd $(PROJECT_DIR) && SYNTH_BLOCK_LIBS=$(TILE_LIB) $(call synthesize,car_top,$(TOP_ECO)/synth,$(TOP_SDC),$(TOP_ECO)/rtl.f) \
	  > $(TOP_ECO)/synth.log 2>&1 || { tail -20 $(TOP_ECO)/synth.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/cell_count.py --block car_tile $@ > $(TOP_ECO)/cell_count.txt
	cat $(TOP_ECO)/cell_count.txt

synth-eco: $(TOP_ECO)/synth/car_top.v

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.def $(PROJECT_DIR)/flow/car_top/eco_revision.tcl
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_base.sdc
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/car_top/eco_revision.tcl \
	  RUN_LOG_NAME_STEM=eco_revision > $(TOP_ECO)/eco.log 2>&1 || { tail -20 $(TOP_ECO)/eco.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/eco_base.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	grep -h "^eco_revision:" $(TOP_ECO)/eco.log

$(TOP_ECO_RESULTS)/6_final.def: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/car_top/layer_rc.tcl do-6_report \
	  > $(TOP_ECO)/final.log 2>&1 || { tail -20 $(TOP_ECO)/final.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.def
	test -f $(TILE_GDS) || { echo "no tile GDS at $(TILE_GDS)"; exit 1; }
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco do-gds > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; exit 1; }

eco-top: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/synth/car_top.v

$(TOP_ECO)/route_summary.txt: $(TOP_ECO_RESULTS)/6_final.def $(PROJECT_DIR)/flow/car_top/route_report.tcl
	ROUTE_OUT=$(TOP_ECO) MODE_SDCS="func=$(PROJECT_DIR)/constraints/car_top_func.sdc shift=$(PROJECT_DIR)/constraints/car_top_shift.sdc" \
	  $(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/flow/car_top/route_report.tcl RUN_LOG_NAME_STEM=route_report \
	  > $(TOP_ECO)/route_report.log 2>&1 || { tail -20 $(TOP_ECO)/route_report.log; exit 1; }
	cat $@

report-route-eco: $(TOP_ECO)/route_summary.txt

# Equivalence of the routed top and of the ECO with their RTL
# The tiles are compared at their pins, as cells of their slow view. Both
# netlists are taken as they stand, so that a proof rebuilds no layout.
.PHONY: equiv-route-top equiv-eco

equiv-route-top: $(TOP)/rtl.f
	$(call equivalence_top,car_top,$(TOP)/rtl.f,$(TOP_RESULTS)/6_final.v,$(TOP)/equiv_route,$(TOP)/synth,$(TILE_LIB))

equiv-eco: $(TOP_ECO)/rtl.f
	$(call equivalence_top,car_top,$(TOP_ECO)/rtl.f,$(TOP_ECO_RESULTS)/6_final.v,$(TOP)/equiv_eco,$(TOP_ECO)/synth,$(TILE_LIB))
