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

.PHONY: metal-copy metal-synth metal-bench metal-signoff-ci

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

# The sign-off's function checks of the patched copy, in CI
metal-signoff-ci: $(METAL_DESIGN)
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench,coverage --out build/signoff/metal-ci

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

.PHONY: metal-base metal-base-digest metal-edit metal-layout metal-views metal-signoff metal-signoff-record metal-own-checks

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

# ============================================================================
# Sign-off of release 1.3 and the own checks on its layout
# ============================================================================
# make metal-signoff-record rebuilds release 1.2, applies the change and runs
# the sign-off with --record, which renews the mcdi-metal rows of
# runs/signoff.csv; make metal-signoff is the same run with the release
# bars, compared with those rows.

METAL_DONT_TOUCH := $(METAL_BUILD)/edit/dont_touch.txt
METAL_NETLIST    := $(METAL_FINAL_DIR)/$(DESIGN).v
METAL_SIGNOFF_MODE_metal-signoff        := --release
METAL_SIGNOFF_MODE_metal-signoff-record := --record
METAL_SIGNOFF_INPUTS := metal-synth $(METAL_FINAL_GDS) $(METAL_VIEWS) $(POWER_SOURCES)

metal-signoff metal-signoff-record: $(METAL_SIGNOFF_INPUTS)
	@$(require_memory)
	@status=0; \
	signoff run $(METAL_SIGNOFF) --out $(METAL_SIGNOFF_OUT) $(METAL_SIGNOFF_MODE_$@) $(METAL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	echo "make $@: sign-off and own checks ended with status $$status"; \
	exit $$status

# Floorplan, straps and GDS, the released floorplan, the feed points, the
# equivalence of the ECO netlist with the patched copy, scan shift, reset X
# and SLVT share, spares, chains and mask order, the views, and each
# check's bad input
metal-own-checks:
	@status=0; \
	python3 scripts/check_floorplan.py --def $(METAL_FINAL_DEF) \
	    --floorplan-def $(FLOORPLAN:.odb=.def) --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) || status=1; \
	python3 scripts/check_straps.py --def $(METAL_FINAL_DEF) \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --settings flow/settings.tcl || status=1; \
	python3 scripts/check_gds.py --gds $(METAL_FINAL_GDS) --settings flow/settings.tcl || status=1; \
	python3 scripts/check_frozen.py --def $(METAL_FINAL_DEF) --sources $(POWER_SOURCES) \
	    --compare $(RELEASED_FLOORPLAN) || status=1; \
	python3 scripts/power_sources.py --def $(METAL_FINAL_DEF) --settings flow/settings.tcl \
	    --out $(METAL_BUILD)/$(notdir $(POWER_SOURCES)) && cmp $(METAL_BUILD)/$(notdir $(POWER_SOURCES)) $(POWER_SOURCES) \
	    && echo "feed points of release 1.3 equal $(POWER_SOURCES)" || status=1; \
	$(MAKE) --no-print-directory equiv $(METAL_SYNTH_VARS) EQUIV_NETLIST=$(METAL_NETLIST) \
	    EQUIV_NAMES=$(METAL_BUILD)/edit/register_names.txt EQUIV_DIR=$(METAL_BUILD)/equiv_final || status=1; \
	$(MAKE) --no-print-directory final-checks FINAL_NETLIST=$(METAL_NETLIST) \
	    FINAL_CHAINS=$(METAL_CHAINS) CHECKS_DIR=$(METAL_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory views-check BUILD=$(METAL_BUILD) TECH_DIR=$(TECH_DIR) VIEWS_DIR=$(METAL_BUILD)/views \
	    FINAL_DIR=$(METAL_FINAL_DIR) || status=1; \
	$(MAKE) --no-print-directory final-checks-fail FINAL_NETLIST=$(METAL_NETLIST) \
	    FINAL_CHAINS=$(METAL_CHAINS) CHECKS_DIR=$(METAL_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory metal-checks-fail || status=1; \
	exit $$status

# Picture of the spares that the change uses on the ECO layout, for
# runs/layout-1.3-spares.png
.PHONY: metal-picture
metal-picture: $(METAL_FINAL_DEF)
	$(PYTHON_EXE) scripts/spare_picture.py --def $(METAL_FINAL_DEF) --used $(METAL_BUILD)/edit/used_spares.txt \
	    --lefs $(filter %fakeram7_128x64.lef %fakeram_256x64.lef,$(KIT_LEFS)) --out $(METAL_REPORTS)/spares.png

# Which of the sign-off DRC check's windows hold the change, after a sign-off
# run of the ECO layout
.PHONY: metal-drc-windows
metal-drc-windows:
	$(PYTHON_EXE) scripts/change_windows.py --base $(FINAL_DEF) --changed $(METAL_FINAL_DEF) \
	    --drc $(METAL_SIGNOFF_OUT)/drc --cells $(METAL_BUILD)/edit/used_spares.txt
