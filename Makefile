# Anoa-CAR build. Every result goes under build/.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD       := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

include $(PROJECT_DIR)/tools/tools.mk

.PHONY: help ci synth-tile place-tile report-tile image-tile sdc-tile sdc-one-tile equiv-tile early-tile \
        check-tile check-bad ci-tile clean-tile

help:
	@echo "make ci           every CI step of every level"
	@echo "make ci-tile      tile flow through placement, with every CI check of the tile"
	@echo "make synth-tile   synthesis of car_tile"
	@echo "make place-tile   floorplan, scan and placement of car_tile"
	@echo "make image-tile   picture of the placed tile"
	@echo "make sdc-tile     each mode's SDC against the placed tile"
	@echo "make equiv-tile   placed netlist against the RTL"
	@echo "make early-tile   signoff --early on the placed DEF"
	@echo "make check-tile   floorplan, scan and SLVT checks on the placed tile"
	@echo "make check-bad    the same checks must fail on tests/bad"

# tile
TILE         := $(BUILD)/car_tile
TILE_CONFIG  := $(PROJECT_DIR)/flow/car_tile/config.mk
TILE_FLOW    := $(TILE)/flow
TILE_RESULTS := $(TILE_FLOW)/results/asap7/car_tile/base
TILE_SDC     := $(PROJECT_DIR)/constraints/car_tile_func.sdc
TILE_FILES   ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/car_tile.json'))['files']))")
config_value = $(shell sed -n 's/^export $(1) *= *//p' $(TILE_CONFIG))
TILE_INPUTS  := $(TILE_CONFIG) $(wildcard $(PROJECT_DIR)/flow/car_tile/*.tcl) \
                $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl) $(TILE_SDC)

TILE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_FLOW) TILE_OUTLINE=$(TILE)/outline.mk \
                 NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS)

$(TILE)/rtl.f: $(PROJECT_DIR)/designs/car_tile.json $(TILE_FILES)
	mkdir -p $(TILE)
	printf '%s\n' $(TILE_FILES) > $@

$(TILE)/synth/car_tile.v: $(TILE)/rtl.f $(TILE_SDC) $(PROJECT_DIR)/tools/synth.tcl
	rm -rf $(TILE)/synth
	cd $(PROJECT_DIR) && $(call synthesize,car_tile,$(TILE)/synth,$(TILE_SDC),$(TILE)/rtl.f) > $(TILE)/synth.log 2>&1 \
	  || { tail -20 $(TILE)/synth.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/cell_count.py $@ > $(TILE)/cell_count.txt
	cat $(TILE)/cell_count.txt

synth-tile: $(TILE)/synth/car_tile.v

$(TILE)/outline.mk: $(TILE)/synth/car_tile.v $(TILE_CONFIG)
	python3 $(PROJECT_DIR)/scripts/tile_outline.py $< \
	  --width $(call config_value,TILE_WIDTH) --utilization $(call config_value,TILE_UTILIZATION) \
	  --margin $(call config_value,TILE_MARGIN) > $@
	cat $@

$(TILE_RESULTS)/3_place.odb: $(TILE)/synth/car_tile.v $(TILE)/outline.mk $(TILE_INPUTS)
	rm -rf $(TILE_FLOW)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE)/synth/car_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW_MAKE) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc place

place-tile: $(TILE_RESULTS)/3_place.odb

$(TILE)/placed.def: $(TILE_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/scripts/report_place.tcl
	PLACE_OUT=$(TILE) $(TILE_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place
	cat $(TILE)/place_summary.txt

report-tile: $(TILE)/placed.def

$(TILE)/car_tile_placed.png: $(TILE)/placed.def $(PROJECT_DIR)/flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  LEF_FILES="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef" \
	  openroad -exit -no_splash $(PROJECT_DIR)/flow/scripts/save_image.tcl > $(TILE)/image.log 2>&1 \
	  || { tail -20 $(TILE)/image.log; exit 1; }

image-tile: $(TILE)/car_tile_placed.png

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

equiv-tile: $(TILE)/placed.def
	$(call equivalence,car_tile,$(TILE)/rtl.f,$(TILE)/placed.v,$(TILE)/equiv)

early-tile: $(TILE)/placed.def
	cd $(PROJECT_DIR) && signoff run signoff/car_tile.toml --early build/car_tile/placed.def

check-tile: $(TILE)/placed.def
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(TILE)/placed.def --config $(TILE_CONFIG) \
	  --summary $(TILE)/place_summary.txt --netlist $(TILE)/synth/car_tile.v
	python3 $(PROJECT_DIR)/scripts/slvt_share.py $(TILE)/placed.def

check-bad:
	python3 $(PROJECT_DIR)/scripts/expect_failure.py $(PROJECT_DIR)/tests/bad

ci-tile:
	rm -rf $(TILE)
	$(MAKE) --no-print-directory report-tile
	$(MAKE) --no-print-directory sdc-tile check-tile image-tile
	$(MAKE) --no-print-directory early-tile
	$(MAKE) --no-print-directory equiv-tile
	$(MAKE) --no-print-directory check-bad

clean-tile:
	rm -rf $(TILE)

# Each level adds its own CI target to ci. The tile comes first, because the
# top reads its views.
ci: ci-tile

include $(wildcard $(PROJECT_DIR)/flow/car_top/top.mk)
