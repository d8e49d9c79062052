# ==============================================================================
# metal.mk  Release 1.3: taken-clear interrupt on release 1.2's spare cells
# ==============================================================================

METAL_BUILD     := build/metal
METAL_COPY      := $(METAL_BUILD)/copy
METAL_PATCHES   := eco/clear_taken_rtl.patch $(wildcard eco/clear_taken_tests.patch)
METAL_DESIGN    := $(METAL_BUILD)/design.json
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_STAMPS    := $(METAL_BUILD)/eco_stamps

# Files that the patches change, copied from the checkout
METAL_TREES  := rtl tb tests/cases model design.json
METAL_COPIED  = $(shell git ls-files $(METAL_TREES))

.PHONY: metal-copy metal-synth metal-bench

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

metal-copy: $(METAL_DESIGN)

$(METAL_STAMPS)/copy.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(METAL_PATCHES) eco/design_json.py $(METAL_COPIED)

$(METAL_DESIGN): $(METAL_STAMPS)/copy.sha
	rm -rf $(METAL_COPY)
	mkdir -p $(METAL_COPY)
	git ls-files -z $(METAL_TREES) | xargs -0 cp --parents -t $(METAL_COPY)
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_COPY) < $$patch || exit 1; done
	python3 eco/design_json.py --copy $(METAL_COPY) --out $@

# The copy is synthesized by the release's own rule as the reference netlist
METAL_SYNTH_VARS := DESIGN_JSON=$(METAL_DESIGN) SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_STAMP=$(METAL_STAMPS)/synth.sha

metal-synth: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory synth $(METAL_SYNTH_VARS)

# The patched bench on the patched RTL, each run as the sign-off gives it
metal-bench: $(METAL_DESIGN)
	OUT=$(abspath $(METAL_BUILD)/tb) $(METAL_COPY)/tb/run_bench.sh

# ============================================================================
# The change on release 1.2's final layout
# ============================================================================

METAL_REPORTS   := $(METAL_BUILD)/reports
METAL_LOGS      := $(METAL_BUILD)/logs
METAL_EDIT_DB   := $(METAL_BUILD)/edit/$(DESIGN).odb
METAL_CHAINS    := $(METAL_BUILD)/edit/scan_chains.txt
METAL_FINAL_DIR := $(METAL_BUILD)/final
METAL_FINAL_DB  := $(METAL_FINAL_DIR)/$(DESIGN).odb
METAL_FINAL_DEF := $(METAL_FINAL_DIR)/$(DESIGN).def
METAL_FINAL_GDS := $(METAL_FINAL_DIR)/$(DESIGN).gds
METAL_VIEWS     := $(METAL_BUILD)/views/.built
METAL_SIGNOFF   := signoff/$(DESIGN)_metal.toml
METAL_SIGNOFF_OUT   ?= build/signoff/metal
METAL_SIGNOFF_FLAGS ?= -j 2

.PHONY: metal-base metal-base-digest metal-edit metal-layout metal-views metal-signoff metal-signoff-record metal-checks

metal_run = mkdir -p $(@D) $(METAL_REPORTS) $(METAL_LOGS) && \
    THREADS=$(BACKEND_THREADS) RESULTS_DIR=$(@D) REPORTS_DIR=$(METAL_REPORTS) ECO_DIR=eco $(2) $(PNR) $(1) \
    > $(METAL_LOGS)/$(notdir $(basename $(1))).log 2>&1 \
    || { tail -20 $(METAL_LOGS)/$(notdir $(basename $(1))).log; exit 1; }

# Release 1.2's final layout, rebuilt by the release's own rules, must equal
# the one the change was made on
metal-base: $(FINAL_GDS)
	cd $(FINAL_DIR) && sha256sum -c $(CURDIR)/eco/release_1.2.sha256

# Writes the digest anew; only for a rebuild that is to be the new base
metal-base-digest: $(FINAL_GDS)
	{ echo "# Release 1.2's final layout, written by make metal-base-digest from its rebuild"; \
	  cd $(FINAL_DIR) && sha256sum $(DESIGN).def $(DESIGN).v; } > eco/release_1.2.sha256

$(METAL_STAMPS)/edit.sha: $(FINAL_DB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef $(CTS_CHAINS) eco/clear_taken.tcl eco/clear_taken_change.tcl \
	    $(SDC_FILES) $(BACKEND_TCL) $(CORNER_LIBS) --text "$(PNR) $(BACKEND_THREADS)"

$(METAL_EDIT_DB): $(METAL_STAMPS)/edit.sha
	@$(MAKE) --no-print-directory metal-base
	@$(call metal_run,eco/clear_taken.tcl,START_DB=$(FINAL_DB) START_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    START_CHAINS=$(CTS_CHAINS))
	@cat $(METAL_REPORTS)/eco_edit_summary.rpt $(METAL_REPORTS)/eco_leaves.rpt

metal-edit: $(METAL_EDIT_DB)

# The release's own final stage: its fill step finds every site taken
$(METAL_STAMPS)/finish.sha: $(METAL_EDIT_DB) FORCE
	@$(STAMP) $@ $(METAL_EDIT_DB) $(SDC_FILES) flow/finish.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

$(METAL_FINAL_DB): $(METAL_STAMPS)/finish.sha
	@$(call metal_run,flow/finish.tcl,ROUTED_DB=$(METAL_EDIT_DB))
	@cat $(METAL_REPORTS)/finish_summary.rpt

$(METAL_FINAL_DEF): $(METAL_FINAL_DB)

$(METAL_STAMPS)/gds.sha: $(METAL_FINAL_DB) FORCE
	@$(STAMP) $@ $(METAL_FINAL_DEF) flow/gds.py $(TECH_DIR)/mcdi.lyt $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) $(CELL_GDS)

$(METAL_FINAL_GDS): $(METAL_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(METAL_FINAL_DEF) --lyt $(TECH_DIR)/mcdi.lyt \
	    --lefs $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) --cell-gds $(CELL_GDS) \
	    --black-box 'fakeram*' --top $(DESIGN) --out $@ > $(METAL_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/gds.log; exit 1; }
	@tail -2 $(METAL_LOGS)/gds.log

metal-layout: $(METAL_FINAL_GDS)

# Views of release 1.3 by the release's own rules, which must not rebuild
# the layout of the ECO's build folder
metal-views: $(METAL_VIEWS)

$(METAL_VIEWS): $(METAL_FINAL_DB)
	rm -rf $(@D)
	$(MAKE) --no-print-directory views BUILD=$(METAL_BUILD) TECH_DIR=$(TECH_DIR) -o $(METAL_FINAL_DB)
	touch $@
