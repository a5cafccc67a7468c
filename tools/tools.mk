# The team's tools and their options. The project Makefile calls the recipes
# below and names none of these tools itself.

SYNTH   := gatesyn
PNR     := /usr/local/bin/laypnr
EQCHECK := eqcheck

# simulator hook of the project's own simulation checks
SIMULATE ?= $(PROJECT_DIR)/tools/simulate.sh
export SIMULATE

THREADS ?= 6

# synthesis: top, output folder, SDC, file list
define synthesize
$(SYNTH) $(PROJECT_DIR)/tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS)
endef

# The OpenROAD flow scripts run on the router in place of openroad, and never
# synthesize themselves.
FLOW_TOOL_ARGS := OPENROAD_EXE=$(PNR) YOSYS_EXE=/bin/false

# equivalence libraries, slow corner
EQ_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIB_FILES := $(foreach vt,R L SL,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
                $(EQ_LIB_DIR)/fakeram_256x128.lib $(EQ_LIB_DIR)/fakeram_256x64.lib
EQ_LIBS      := $(foreach lib,$(EQ_LIB_FILES),--lib $(lib))

# Equivalence of a netlist with the RTL: top, RTL file list, netlist, work
# folder. The checker refuses linked paths and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. Scan outputs leave both sides
# and scan_en is held low, so the proof covers functional mode.
define equivalence
rm -rf $(4) && mkdir -p $(4)/in
$(SYNTH) ref --top $(1) $(EQ_LIBS) --remove-port scan_out -f $(2) -o $(4)/in/ref.v > $(4)/ref.log 2>&1
python3 $(PROJECT_DIR)/scripts/strip_port.py scan_out $(3) $(4)/in/net.v
sed -e 's|@TOP@|$(1)|g' $(PROJECT_DIR)/tools/eqcheck_job.yaml > $(4)/in/job.yaml
for lib in $(EQ_LIB_FILES); do echo "  - '$$lib'" >> $(4)/in/job.yaml; done
cd $$(realpath $(4)) && $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# one Tcl script in the router: script, then environment settings
define pnr_script
env $(2) $(PNR) -threads $(THREADS) -exit $(1)
endef
