# ==============================================================================
# tools.mk -- tool commands, synthesis and equivalence rules
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout and pictures
# ------------------------------------------------------------------------------
PNR      := laypnr -no_init -no_splash -exit
# Router commands of the ECO's incremental route, sourced by eco/
export ROUTE_HOOKS := tools/route_hooks.tcl
OPENROAD := openroad -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Design sources
# ------------------------------------------------------------------------------
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; \
                   print(" ".join(value) if isinstance(value, list) else value)')

RTL_TOP   := $(call design_field,top)
RTL_FILES := $(call design_field,files)

ifeq ($(strip $(RTL_TOP)),)
$(error $(DESIGN_JSON) gives no top module)
endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR     ?= build/mcdi/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/mcdi.v
SYNTH_SDC     := constraints/mcdi_func.sdc
SYNTH_INPUTS  := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) constraints/mcdi_common.sdc tools/synth.tcl
SYNTH         := gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_STAMP   ?= build/mcdi/stamps/synth.sha

FORCE:

$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@python3 flow/stamp.py $@ $(SYNTH_INPUTS) --text "$(SYNTH) $(shell gatesyn --version)"

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(@D)
	rm -rf $(SYNTH_DIR)/run.json $(SYNTH_DIR)/stages
	$(SYNTH) $(SYNTH_DIR) $(RTL_TOP) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------
# make equiv [EQUIV_NETLIST=file]: the last placed netlist by default. The
# checker refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs in in/.
EQUIV_NETLIST ?= build/mcdi/place/mcdi.v
EQUIV_DIR     ?= build/mcdi/equiv
EQUIV_BUDGET  ?= 3600
EQUIV_THREADS ?= 6
# Unused spare cells, inputs tied and outputs open, are left out of the netlist
EQUIV_SPARES  ?= spare_
# Names of the RTL's registers for flip-flops that keep other names (the used
# spares of a metal-only change): without them the search for their partners
# took over 30 minutes, with them the proof took about one
EQUIV_NAMES   ?=
EQUIV_LIBS     = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(RTL_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/strip_outputs.py --top $(RTL_TOP) --port scan_out --drop-prefix $(EQUIV_SPARES) \
	    $(if $(EQUIV_NAMES),--rename $(EQUIV_NAMES)) \
	    $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(RTL_TOP)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence not proved (eqcheck exit $$status): $(EQUIV_NETLIST)"; exit 1; fi
	@echo "equivalence proved: $(EQUIV_NETLIST) against the RTL"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Four-state simulator for the scan shift and reset checks (flow/checks.mk)
SIM ?= poppy sim --threads 4 --build-threads 4

# Gate-level workload run with SAIF output, for the power estimate
ACTIVITY_SIM := python3 tools/activity_sim.py
