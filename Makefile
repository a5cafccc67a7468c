# Anoa-CAR build. Every result goes under build/.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR
BUILD       := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

include $(PROJECT_DIR)/tools/tools.mk

.PHONY: help ci synth-tile place-tile report-tile image-tile sdc-tile sdc-one-tile equiv-tile early-tile \
        equiv-route-tile check-tile check-bad ci-tile clean-tile views-tile cts-tile route-tile final-tile image-route-tile report-route-tile

help:
	@echo "make ci           every CI step of every level"
	@echo "make ci-tile      tile flow to GDS and views, with every CI check of the tile"
	@echo "make synth-tile   synthesis of car_tile"
	@echo "make place-tile   floorplan, scan and placement of car_tile"
	@echo "make image-tile   picture of the placed tile"
	@echo "make sdc-tile     each mode's SDC against the placed tile"
	@echo "make equiv-tile   placed netlist against the RTL"
	@echo "make equiv-route-tile  routed netlist against the RTL"
	@echo "make early-tile   signoff --early on the placed DEF"
	@echo "make check-tile   floorplan, scan and SLVT checks on the placed tile"
	@echo "make check-bad    the same checks must fail on tests/bad"
	@echo "make cts-tile     clock tree and repair at both corners"
	@echo "make route-tile   global and detailed routing, antennas and fill"
	@echo "make final-tile   final database, DEF and merged GDS"
	@echo "make report-route-tile  extracted timing, antennas and area of the routed tile"
	@echo "make image-route-tile   picture of the routed tile"
	@echo "make views-tile   abstract, timing views and insertion delay (TILE_VIEW_STAGE=3_place for early ones)"
	@echo "make mutant-proof  RTL against the copy that MUTANT_PATCH changes, from a reset on (outside CI)"

# tile
TILE         := $(BUILD)/car_tile
TILE_CONFIG  := $(PROJECT_DIR)/flow/car_tile/config.mk
TILE_FLOW    := $(TILE)/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/car_tile/base
TILE_SDC     := $(PROJECT_DIR)/constraints/car_tile_func.sdc
TILE_FLOW_SDC := $(PROJECT_DIR)/constraints/car_tile_flow.sdc
TILE_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/car_tile.json'))['files']))")
config_value = $(shell sed -n 's/^export $(1) *= *//p' $(TILE_CONFIG))
TILE_PLACE_FILES := $(foreach name,macros pins tapcell pdn layer_rc post_global_place,$(PROJECT_DIR)/flow/car_tile/$(name).tcl) \
                    $(foreach name,scan_swap scan_stitch buffer_static_ports spare_cells repair_placed, \
                      $(PROJECT_DIR)/flow/scripts/$(name).tcl) $(TILE_SDC) $(TILE_FLOW_SDC)

TILE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) TILE_OUTLINE=$(TILE)/outline.mk \
                 NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)

# Each stage reruns when the content of its settings or files changes, not
# their dates. A stamp holds their digest and is rewritten only on a change.
TILE_STAMPS := $(TILE)/stamps
stage_stamp  = python3 $(PROJECT_DIR)/scripts/stage_stamp.py $@ --config $(TILE_CONFIG)

# Settings of the clock tree stage. Every other setting counts for placement,
# and the stages after the tree take the platform's defaults.
TILE_CTS_VARS := CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN

.PHONY: FORCE
FORCE:

$(TILE_STAMPS)/synth.sha: FORCE
	@$(stage_stamp) --files $(TILE_FILES) $(TILE_SDC) $(PROJECT_DIR)/tools/synth.tcl

$(TILE_STAMPS)/outline.sha: FORCE
	@$(stage_stamp) --vars "TILE_WIDTH TILE_HEIGHT TILE_MARGIN IO_PLACER_H" \
	  --files $(PROJECT_DIR)/scripts/tile_outline.py $(PROJECT_DIR)/scripts/tracks.py

$(TILE_STAMPS)/place.sha: FORCE
	@$(stage_stamp) --all-but "$(TILE_CTS_VARS)" \
	  --files $(TILE_PLACE_FILES)

$(TILE_STAMPS)/cts.sha: FORCE
	@$(stage_stamp) --vars "$(TILE_CTS_VARS)" --files $(PROJECT_DIR)/flow/car_tile/post_cts.tcl \
	  $(PROJECT_DIR)/flow/scripts/macro_clock_gates.tcl

$(TILE)/rtl.f: $(TILE_STAMPS)/synth.sha
	mkdir -p $(TILE)
	printf '%s\n' $(TILE_FILES) > $@

$(TILE)/synth/car_tile.v: $(TILE)/rtl.f
	rm -rf $(TILE)/synth
	cd $(PROJECT_DIR) && $(call synthesize,car_tile,$(TILE)/synth,$(TILE_SDC),$(TILE)/rtl.f) > $(TILE)/synth.log 2>&1 \
	  || { tail -20 $(TILE)/synth.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/cell_count.py $@ > $(TILE)/cell_count.txt
	cat $(TILE)/cell_count.txt

synth-tile: $(TILE)/synth/car_tile.v

$(TILE)/outline.mk: $(TILE)/synth/car_tile.v $(TILE_STAMPS)/outline.sha
	python3 $(PROJECT_DIR)/scripts/tile_outline.py $< \
	  --width $(call config_value,TILE_WIDTH) --height $(call config_value,TILE_HEIGHT) \
	  --margin $(call config_value,TILE_MARGIN) --pin-layers "$(call config_value,IO_PLACER_H)" > $@
	cat $@

$(TILE_RESULTS)/3_place.odb: $(TILE)/synth/car_tile.v $(TILE)/outline.mk $(TILE_STAMPS)/place.sha
	rm -rf $(TILE_FLOW)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/car_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_FLOW_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW_MAKE) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc place

place-tile: $(TILE_RESULTS)/3_place.odb

$(TILE)/placed.def: $(TILE_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/scripts/report_place.tcl
	PLACE_OUT=$(TILE) $(TILE_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place
	cat $(TILE)/place_summary.txt

report-tile: $(TILE)/placed.def

TILE_IMAGE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(TILE)/car_tile_placed.png: $(TILE)/placed.def $(PROJECT_DIR)/flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(TILE_IMAGE_LEFS)" \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/scripts/save_image.tcl > $(TILE)/image.log 2>&1 \
	  || { tail -20 $(TILE)/image.log; exit 1; }

image-tile: $(TILE)/car_tile_placed.png

$(TILE)/car_tile_routed.png: $(TILE_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_RESULTS)/6_final.def IMAGE_FILE=$@ LEF_FILES="$(TILE_IMAGE_LEFS)" \
	  IMAGE_WIRES=1 IMAGE_RESOLUTION=0.25 \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/scripts/save_image.tcl > $(TILE)/image_routed.log 2>&1 \
	  || { tail -20 $(TILE)/image_routed.log; exit 1; }

image-route-tile: $(TILE)/car_tile_routed.png

# Each mode's SDC is read alone against the placed design.
CHECK_SDC ?= $(TILE_SDC)

sdc-one-tile: $(TILE_RESULTS)/3_place.odb
	CHECK_SDC=$(abspath $(CHECK_SDC)) $(TILE_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_sdc.tcl \
	  RUN_LOG_NAME_STEM=sdc_$(basename $(notdir $(CHECK_SDC))) > /dev/null
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TILE_FLOW)/logs/asap7/car_tile/base/sdc_$(basename $(notdir $(CHECK_SDC))).log

sdc-tile: $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory sdc-one-tile CHECK_SDC=$(PROJECT_DIR)/constraints/car_tile_func.sdc
	$(MAKE) --no-print-directory sdc-one-tile CHECK_SDC=$(PROJECT_DIR)/constraints/car_tile_shift.sdc
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TILE_FLOW)/logs/asap7/car_tile/base/*.log

# clock tree, routing and finishing, each from the stage before it
TILE_KEEP_SYNTH = -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_FLOW_MAKE) $(TILE_KEEP_SYNTH) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW_MAKE) $(TILE_KEEP_SYNTH) do-route

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW_MAKE) $(TILE_KEEP_SYNTH) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_FLOW_MAKE) $(TILE_KEEP_SYNTH) do-gds

$(TILE)/route_summary.txt: $(TILE_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/scripts/report_route.tcl
	ROUTE_OUT=$(TILE) ROUTE_SDC=$(TILE_FLOW_SDC) $(TILE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_route.tcl RUN_LOG_NAME_STEM=report_route > /dev/null
	grep -h "^Total  *[0-9]" $(TILE_FLOW)/logs/asap7/car_tile/base/5_1_grt.log | tail -1
	grep -h "Number of violations" $(TILE_FLOW)/logs/asap7/car_tile/base/5_2_route.log | tail -1
	cat $@

report-route-tile: $(TILE)/route_summary.txt
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(TILE_RESULTS)/6_final.def --config $(TILE_CONFIG) --scan-only
	python3 $(PROJECT_DIR)/scripts/pin_tracks.py $(TILE_RESULTS)/6_final.def

cts-tile: $(TILE_RESULTS)/4_cts.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_RESULTS)/6_final.gds

# Views for the top: an abstract and one timing model a corner, each corner in
# a session of its own. The driving cell stays out of the SDC, because the
# model would count it into every arc.
TILE_VIEWS      := $(TILE)/views
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_SDC   := $(TILE_VIEWS)/car_tile_views.sdc
view_corner     = $(TILE_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
                  RUN_LOG_NAME_STEM=views_$(1) CORNER=$(2) CORNERS= VIEW_SOURCE=$(TILE_VIEW_STAGE) \
                  VIEW_SDC=$(TILE_VIEW_SDC) VIEW_LIBRARY=car_tile_$(1) VIEW_LIB=$(TILE_VIEWS)/car_tile_$(1).lib \
                  VIEW_LEF=$(3) VIEW_CORNER=$(1) VIEW_INSERTION=$(TILE_VIEWS)/insertion_$(1).txt > /dev/null

$(TILE_VIEW_SDC): $(TILE_SDC)
	mkdir -p $(TILE_VIEWS)
	sed '/set_driving_cell/d' $< > $@

views-tile: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SDC) $(PROJECT_DIR)/flow/scripts/write_views.tcl
	rm -f $(TILE_VIEWS)/READY
	$(call view_corner,ss,WC,$(TILE_VIEWS)/car_tile.lef)
	$(call view_corner,tt,TC,)
	$(call view_corner,ff,BC,)
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TILE_FLOW)/logs/asap7/car_tile/base/views_*.log
	{ echo "# corner, mean clock arrival at the registers in ps, from $(TILE_VIEW_STAGE)"; \
	  cat $(foreach corner,ss tt ff,$(TILE_VIEWS)/insertion_$(corner).txt); } > $(TILE_VIEWS)/insertion.txt
	rm -f $(TILE_VIEWS)/insertion_*.txt
	cat $(TILE_VIEWS)/insertion.txt
	printf 'written %s from %s\n' "$$(date -u '+%Y-%m-%d %H:%M UTC')" $(TILE_VIEW_STAGE) > $(TILE_VIEWS)/READY
	cat $(TILE_VIEWS)/READY

equiv-tile: $(TILE)/placed.def
	$(call equivalence_tile,car_tile,$(TILE)/rtl.f,$(TILE)/placed.v,$(TILE)/equiv,$(TILE)/synth)

# The routed netlist is taken as it stands, so that the proof rebuilds nothing.
equiv-route-tile: $(TILE)/rtl.f
	$(call equivalence_tile,car_tile,$(TILE)/rtl.f,$(TILE_RESULTS)/6_final.v,$(TILE)/equiv_route,$(TILE)/synth)

early-tile: $(TILE)/placed.def
	cd $(PROJECT_DIR) && signoff run signoff/car_tile.toml --early $(TILE)/placed.def

check-tile: $(TILE)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(TILE)/placed.def --config $(TILE_CONFIG) \
	  --summary $(TILE)/place_summary.txt --netlist $(TILE)/synth/car_tile.v
	python3 $(PROJECT_DIR)/scripts/slvt_share.py $(TILE)/placed.def
	python3 $(PROJECT_DIR)/scripts/pin_tracks.py $(TILE)/placed.def

check-bad:
	python3 $(PROJECT_DIR)/scripts/expect_failure.py $(PROJECT_DIR)/tests/bad

ci-tile:
	rm -rf $(TILE)
	$(MAKE) --no-print-directory report-tile
	$(MAKE) --no-print-directory sdc-tile check-tile image-tile
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory equiv-tile
	$(MAKE) --no-print-directory final-tile views-tile
	$(MAKE) --no-print-directory report-route-tile image-route-tile
	$(MAKE) --no-print-directory check-bad

clean-tile:
	rm -rf $(TILE)

# ECO sources: the RTL and bench of the frozen design with eco/*.patch applied,
# in a copy under build/eco/src, and a design description that names them
ECO         := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_INPUTS  := $(ECO_PATCHES) $(PROJECT_DIR)/design.json $(PROJECT_DIR)/scripts/eco_design.py \
               $(wildcard $(PROJECT_DIR)/rtl/*.sv) $(wildcard $(PROJECT_DIR)/tb/*.sv) $(wildcard $(PROJECT_DIR)/tb/models/*.sv)

.PHONY: eco-sources

$(ECO)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(PROJECT_DIR) && python3 scripts/eco_design.py design.json build/eco/src > $@

eco-sources: $(ECO)/design.json

include $(wildcard $(PROJECT_DIR)/flow/car_top/top.mk)

# Proof that a tile mutant is equivalent to the RTL at the tile's ports, from
# a reset on. The default is the survivor of run R16 in the requantizer. The
# patch applies to a copy of rtl/ under build/, never to rtl/ itself.
.PHONY: mutant-proof

MUTANT       := $(BUILD)/mutant
MUTANT_PATCH ?= $(PROJECT_DIR)/tests/mutants/scale_load_stuck.patch

mutant-proof:
	rm -rf $(MUTANT)
	mkdir -p $(MUTANT)/src
	cp -r $(PROJECT_DIR)/rtl $(MUTANT)/src/
	patch -d $(MUTANT)/src -p1 --no-backup-if-mismatch < $(abspath $(MUTANT_PATCH))
	printf '%s\n' $(TILE_FILES) > $(MUTANT)/rtl.f
	$(call equivalence_mutant,$(MUTANT)/rtl.f,$(MUTANT)/src,$(MUTANT)/equiv)

# test cases and the project's own simulation checks
.PHONY: cases sim-xcheck sim-full-picture sim-map-latency sim-scan-tile sim-scan-top sim-clamp sim-clamp-gates \
        sim-clamp-off sim-axi-reset ci signoff handoff

cases:
	python3 $(PROJECT_DIR)/model/car_model.py cases --out $(BUILD)/cases

# SIM_RTL names files that stand in for the design files of their names, such
# as the ECO's patched copies (SIM_RTL="$(wildcard build/eco/src/rtl/*.sv)").
SIM_RTL ?=

sim-xcheck:
	$(PROJECT_DIR)/scripts/sim_xcheck.sh $(SIM_RTL)

# one 3840 x 2160 picture against the model, outside CI
sim-full-picture:
	$(PROJECT_DIR)/scripts/sim_full_picture.sh $(SIM_RTL)

sim-map-latency:
	$(PROJECT_DIR)/scripts/sim_map_latency.sh $(SIM_RTL)

# SHIFT.CLAMP of release 1.5 on the released RTL, the frozen RTL with the
# REVISION patch. SIM_RTL stands in for files of that design description.
sim-clamp: $(ECO)/design.json
	$(PROJECT_DIR)/scripts/sim_clamp.sh --design $(ECO)/design.json $(SIM_RTL)

# The same test with every tile as the routed tile's netlist
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v

sim-clamp-gates: $(ECO)/design.json
	$(PROJECT_DIR)/scripts/sim_clamp.sh --design $(ECO)/design.json --gates $(abspath $(TILE_NETLIST)) $(SIM_RTL)

# every run of the locked testbench with no output beat made with the clamp on
sim-clamp-off:
	$(PROJECT_DIR)/scripts/sim_clamp_off.sh $(SIM_RTL)

# AXI accesses held across a core reset, on the released RTL
sim-axi-reset: $(ECO)/design.json
	$(PROJECT_DIR)/scripts/sim_axi_reset.sh --design $(ECO)/design.json $(SIM_RTL)

sim-scan-tile: $(TILE_RESULTS)/6_final.gds
	$(PROJECT_DIR)/scripts/sim_scan_shift.sh car_tile $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/scan_chains.txt

# The ECO keeps the chains, so the base's chain list holds for the released top.
sim-scan-top: $(TOP_RELEASE_RESULTS)/6_final.gds
	$(PROJECT_DIR)/scripts/sim_scan_shift.sh car_top $(TOP_RELEASE_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt \
	  $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/scan_chains.txt

# CI, and the full rebuild with sign-off (outside CI)
ci:
	bash $(PROJECT_DIR)/scripts/ci.sh

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the
# release bars.
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash $(PROJECT_DIR)/scripts/signoff_all.sh

# Speed grade that the built results are held to. The periods themselves
# come from constraints/clocks.tcl.
GRADE_CLK_NS   := 0.909
GRADE_AXI_NS   := 1.818
GRADE_SHIFT_NS := 10

.PHONY: check-periods periods

# clock entries of design.json and designs/car_tile.json from constraints/clocks.tcl
periods:
	python3 $(PROJECT_DIR)/scripts/clock_periods.py

check-periods:
	python3 $(PROJECT_DIR)/scripts/clock_periods.py --check
	python3 $(PROJECT_DIR)/scripts/check_periods.py --clk-ns $(GRADE_CLK_NS) --axi-ns $(GRADE_AXI_NS) \
	  --shift-ns $(GRADE_SHIFT_NS) --build $(BUILD)

# hand-off views of both levels
# The tile's views are written again from its final database, and the
# hand-off fails if they differ from the ones that the top was built with.
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
RUN          ?= $(shell date -u +%Y%m%d)-$(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)
handoff_tile_view = $(TILE_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
                    RUN_LOG_NAME_STEM=handoff_views_$(1) CORNER=$(2) CORNERS= VIEW_SOURCE=6_final \
                    VIEW_SDC=$(TILE_VIEW_SDC) VIEW_LIBRARY=car_tile_$(1) VIEW_LIB=$(HANDOFF_WORK)/car_tile_views/car_tile_$(1).lib \
                    VIEW_LEF=$(3) VIEW_CORNER=$(1) VIEW_INSERTION=$(HANDOFF_WORK)/car_tile_views/insertion_$(1).txt \
                    > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }

handoff: views-top flat-timing map-latency-timing
	test -f $(TILE_RESULTS)/6_final.odb || { echo "no routed tile at $(TILE_RESULTS)/6_final.odb"; exit 1; }
	test -f $(TILE_VIEW_SDC) || { echo "no tile view SDC at $(TILE_VIEW_SDC)"; exit 1; }
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/car_tile_views
	$(call handoff_tile_view,ss,WC,$(HANDOFF_WORK)/car_tile_views/car_tile.lef)
	$(call handoff_tile_view,tt,TC,)
	$(call handoff_tile_view,ff,BC,)
	python3 $(PROJECT_DIR)/scripts/check_flow_log.py $(TILE_FLOW)/logs/asap7/car_tile/base/handoff_views_*.log
	PROJECT_DIR=$(PROJECT_DIR) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) RUN=$(RUN) \
	  TILE=$(TILE) TILE_RESULTS=$(TILE_RESULTS) TOP=$(TOP) TOP_RESULTS=$(TOP_RELEASE_RESULTS) TOP_SIGNOFF=$(TOP_RELEASE_SIGNOFF) \
	  SIGNOFF=$(BUILD)/signoff FLAT_OUT=$(FLAT_OUT) ROUTER="$(strip $(call pnr_script,,))" \
	  TIMER="sta -no_init -no_splash -exit" bash $(PROJECT_DIR)/scripts/handoff.sh

