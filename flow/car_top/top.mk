# car_top up to placement, included by the project Makefile after tools/tools.mk

TOP          := $(BUILD)/car_top
TOP_CONFIG   := $(PROJECT_DIR)/flow/car_top/config.mk
TOP_FLOW     := $(TOP)/flow
TOP_RESULTS  := $(TOP_FLOW)/results/asap7/car_top/base
TOP_SDC      ?= $(PROJECT_DIR)/constraints/car_top_func.sdc
TILE_LEF     ?= $(BUILD)/car_tile/views/car_tile.lef
TILE_LIB     ?= $(BUILD)/car_tile/views/car_tile_ss.lib
TOP_INPUTS   := $(TOP_CONFIG) $(wildcard $(PROJECT_DIR)/flow/car_top/*.tcl) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB)

# The tile's own sources stay out: each tile is an instance of its abstract.
TOP_FILES    ?= $(filter-out rtl/car_tile%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))

# Synthesis reads the tile's slow view, so the tiles stay instances and their
# ports are timed.
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_FLOW) NUM_CORES=$(THREADS) \
                TOP_NETLIST=$(TOP)/synth/car_top.v TOP_SDC=$(TOP_SDC) \
                TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) $(FLOW_TOOL_ARGS)

TOP_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_LEF)

.PHONY: synth-top place-top report-top check-top image-top early-top ci-top clean-top

$(TOP)/rtl.f: $(PROJECT_DIR)/design.json $(TOP_FILES)
	mkdir -p $(TOP)
	printf '%s\n' $(TOP_FILES) > $@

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
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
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

$(TOP)/car_top_placed.png: $(TOP_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/car_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_3_place_gp.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash -no_init $(PROJECT_DIR)/flow/car_top/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || { tail -20 $(TOP)/picture.log; exit 1; }

image-top: $(TOP)/car_top_placed.png

early-top: $(TOP)/placed.def
	cd $(PROJECT_DIR) && signoff run signoff/car_top.toml --early build/car_top/placed.def

ci-top:
	rm -rf $(TOP)/synth $(TOP_FLOW)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-top image-top early-top

clean-top:
	rm -rf $(TOP)
