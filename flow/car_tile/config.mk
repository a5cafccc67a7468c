# car_tile physical flow settings, read by the OpenROAD flow scripts

export DESIGN_NAME      = car_tile
export DESIGN_NICKNAME  = car_tile
export PLATFORM         = asap7
export PROJECT_DIR     ?= $(abspath $(DESIGN_DIR)/../..)
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# libraries
export CORNER         = WC
export ASAP7_USE_VT   = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets DONT_USE_CELLS after this file, so the list is forced here.
# Flops stay RVT, and every flop has a scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* \
                                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# corners
# Repair sees the slow and the fast corner at once.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# wire estimates
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# constraints
export SDC_FILE      = $(PROJECT_DIR)/constraints/car_tile_flow.sdc
export TILE_FLOW_SDC = $(SDC_FILE)

# floorplan
# The outline is release 1.2's and stays fixed, because the top's die, column
# and channels are built around it. The height keeps the east-edge pins on the
# top's tracks in mirrored copies. TILE_OUTLINE holds the DIE_AREA and
# CORE_AREA that scripts/tile_outline.py writes from these figures. The core
# stands 1.08 um inside the outline, because rails that reach the edge become
# M1 and M2 pins. The utilization target is the floorplan check's: the
# synthesized cells and SRAMs must fill more than 55% and at most 56% of the
# core.
export TILE_WIDTH        = 106.056
export TILE_HEIGHT       = 147.96
export TILE_MARGIN       = 1.08
export TILE_UTILIZATION  = 56
include $(TILE_OUTLINE)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SRAM_CHANNEL      = 6
export SRAM_HALO_Y       = 2
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl

# pins
export PIN_SPAN        = 25
# M4 alone, because M4 and M6 tracks have offsets that no mirrored copy can
# meet on both layers at once.
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export IO_CONSTRAINTS  = $(DESIGN_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks -corner_avoidance 0.5

# scan
export SCAN_CHAINS         = 0:clk 1:clk 2:clk 3:clk
export SCAN_SKIP_INSTANCES =
export POST_FLOORPLAN_TCL            = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS_DIR)/scan_stitch.tcl

# placement
export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/post_global_place.tcl

# spare cells
# About 1% of the cells, in groups of 35 over the MAC array, the feature and
# luma line-buffer read paths, the map port and the output requantizer
export SPARE_GROUPS = mac u_mac* 3 feature u_feature* 2 luma u_luma* 1 map u_map* 1 requant u_requant* 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS_DIR)/repair_placed.tcl

# clock tree
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R \
                  -max_skew 25 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS_DIR)/macro_clock_gates.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
