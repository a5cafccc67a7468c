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
# folder, job file, synthesis folder of the same RTL, block libraries.
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real folder with its inputs in in/. Scan outputs leave both sides and the
# job holds scan_en low, so the proof covers functional mode. Block libraries
# are read on both sides, so each block is a cell compared at its pins.
# The synthesis stages and the register names only guide the search, because
# the job pairs registers by behaviour. A stale hint can stop a proof but never
# pass a wrong netlist. A spare flop that an ECO wired takes its register's
# name in the copy of the netlist, since the search did not pair it alone.
define equivalence_job
test -f $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
test -d $(6)/stages || { echo "equivalence: no synthesis stages in $(6)"; exit 1; }
rm -rf $(4) && mkdir -p $(4)/in
cd $(PROJECT_DIR) && $(SYNTH) ref --top $(1) $(EQ_LIBS) $(foreach lib,$(7),--lib $(lib)) --remove-port scan_out \
  -f $(2) -o $(4)/in/ref.v > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
python3 $(PROJECT_DIR)/scripts/strip_port.py scan_out $(3) $(4)/in/net.v
python3 $(PROJECT_DIR)/scripts/name_spare_registers.py $(4)/in/net.v $(6)/$(1).registers.tsv
cp -r $(6)/stages $(4)/in/stages
sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQ_THREADS)|g' $(5) > $(4)/in/job.yaml
for lib in $(EQ_LIB_FILES) $(7); do echo "  - '$$lib'" >> $(4)/in/job.yaml; done
cd $$(realpath $(4)) && $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
  echo "eqcheck exit $$status"; exit $$status
endef

EQ_THREADS ?= $(THREADS)

# a tile, flat but for its SRAMs: top, RTL file list, netlist, work folder,
# synthesis folder
equivalence_tile = $(call equivalence_job,$(1),$(2),$(3),$(4),$(PROJECT_DIR)/tools/eqcheck_job.yaml,$(5),)

# The top with its hardened blocks: the same, then the blocks' libraries.
# Without the synthesis stages the routed top ended with no answer.
equivalence_top = $(call equivalence_job,$(1),$(2),$(3),$(4),$(PROJECT_DIR)/tools/eqcheck_top.yaml,$(5),$(6))

# one Tcl script in the router: script, then environment settings
define pnr_script
env $(2) $(PNR) -threads $(THREADS) -exit $(1)
endef

# Sequential equivalence of the tile's RTL with a changed copy of it, from a
# reset on: RTL file list, folder of the copy, work folder.
# The checker reads only gates on the candidate side and no x, so the copy's
# reference is lowered to Yosys's gate cells and its x's are tied to 0. They
# stand only in the default arms of register multiplexers, and golden_x: free
# makes the proof hold for any value of the RTL's x's anyway.
define equivalence_mutant
rm -rf $(3) && mkdir -p $(3)/in
cd $(PROJECT_DIR) && $(SYNTH) ref --top car_tile $(EQ_LIBS) --remove-port scan_out --threads $(EQ_THREADS) \
  -f $(1) -o $(3)/in/rtl.v > $(3)/ref_rtl.log 2>&1 || { tail -20 $(3)/ref_rtl.log; exit 1; }
cd $(2) && $(SYNTH) ref --top car_tile $(EQ_LIBS) --remove-port scan_out --threads $(EQ_THREADS) \
  -f $(1) -o $(3)/mutant_ref.v > $(3)/ref_mutant.log 2>&1 || { tail -20 $(3)/ref_mutant.log; exit 1; }
yosys -q -p "$(foreach lib,$(EQ_LIB_FILES),read_liberty -lib $(lib);) read_verilog -icells $(3)/mutant_ref.v; \
  hierarchy -top car_tile; techmap; setundef -zero; write_verilog -noattr -noexpr $(3)/in/mutant.v" \
  > $(3)/lower.log 2>&1 || { tail -20 $(3)/lower.log; exit 1; }
sed 's|@THREADS@|$(EQ_THREADS)|' $(PROJECT_DIR)/tools/eqcheck_mutant.yaml > $(3)/in/job.yaml
for lib in $(EQ_LIB_FILES); do echo "  - '$$lib'" >> $(3)/in/job.yaml; done
cd $$(realpath $(3)) && $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; \
  echo "eqcheck exit $$status"; exit $$status
endef
