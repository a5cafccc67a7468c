TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = car_top
export DESIGN_NICKNAME = car_top
export PLATFORM = asap7

# Inputs
TOP_NETLIST ?= $(PROJECT_ROOT)/build/car_top/synth/car_top.v
TOP_SDC ?= $(PROJECT_ROOT)/constraints/car_top_func.sdc
TILE_LEF ?= $(PROJECT_ROOT)/build/car_tile/views/car_tile.lef
TILE_LIB ?= $(PROJECT_ROOT)/build/car_tile/views/car_tile_ss.lib
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_LIB)

# Libraries
# The platform sets DONT_USE_CELLS after this file, so the list is forced here.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* \
                                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# Floorplan
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TILE_LEF))
export CORE_AREA = $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# The platform's 10 um macro halo would fill the bank pin channels.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_report.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize_repair.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
