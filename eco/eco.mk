# ==============================================================================
# eco.mk  Release 1.1: cadence clear as an ECO on the release 1.0 layout
# ==============================================================================

ECO_BUILD     := build/eco
ECO_COPY      := $(ECO_BUILD)/copy
ECO_PATCHES   := eco/cad_clear_rtl.patch eco/cad_clear_tests.patch
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_PATCH_NET := $(ECO_BUILD)/patch/cad_clear_logic.v
ECO_CELLS     := $(ECO_BUILD)/patch/cad_clear_cells.tcl
ECO_EDIT_DB   := $(ECO_BUILD)/edit/$(DESIGN).odb
ECO_ROUND_DB  := $(ECO_BUILD)/eco/$(DESIGN).odb
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DB  := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_CHAINS    := $(ECO_BUILD)/edit/scan_chains.txt
ECO_VIEWS     := $(ECO_BUILD)/views/.built
ECO_SIGNOFF   := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT   ?= build/signoff/eco
ECO_SIGNOFF_FLAGS ?= -j 2

# Files that the patches change, copied from the checkout
ECO_COPIED = $(shell git ls-files rtl tb tests/cases design.json)

.PHONY: eco-copy eco-synth eco-layout eco-views eco-signoff eco-signoff-record eco-checks eco-picture eco-mutants

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

eco-copy: $(ECO_DESIGN)

$(ECO_STAMPS)/copy.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_PATCHES) eco/design_json.py $(ECO_COPIED)

$(ECO_DESIGN): $(ECO_STAMPS)/copy.sha
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	git ls-files -z rtl tb tests/cases design.json | xargs -0 cp --parents -t $(ECO_COPY)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	python3 eco/design_json.py --copy $(ECO_COPY) --out $@

# The copy is synthesized by the release's own rule as the reference netlist
ECO_SYNTH_VARS := DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_STAMP=$(ECO_STAMPS)/synth.sha

eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth $(ECO_SYNTH_VARS)

# ============================================================================
# Gates, new flip-flops and their route on the released layout
# ============================================================================

$(ECO_STAMPS)/patch.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ eco/cad_clear_logic.sv eco/cad_clear_logic.sdc eco/patch_cells.py tools/synth_patch.tcl --text "$(PATCH_SYNTH)"

$(ECO_CELLS): $(ECO_STAMPS)/patch.sha
	@mkdir -p $(@D)
	$(PATCH_SYNTH) $(ECO_PATCH_NET) cad_clear_logic eco/cad_clear_logic.sdc eco/cad_clear_logic.sv > $(ECO_BUILD)/patch/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/patch/synth.log; exit 1; }
	python3 eco/patch_cells.py --netlist $(ECO_PATCH_NET) --top cad_clear_logic --out $@

eco_run = mkdir -p $(@D) $(ECO_REPORTS) $(ECO_LOGS) && \
    THREADS=$(BACKEND_THREADS) RESULTS_DIR=$(@D) REPORTS_DIR=$(ECO_REPORTS) $(2) $(PNR) $(1) \
    > $(ECO_LOGS)/$(notdir $(basename $(1))).log 2>&1 \
    || { tail -20 $(ECO_LOGS)/$(notdir $(basename $(1))).log; exit 1; }

$(ECO_STAMPS)/edit.sha: $(FINAL_DB) $(ECO_CELLS) FORCE
	@$(STAMP) $@ $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).spef $(CTS_CHAINS) $(ECO_CELLS) eco/cad_clear.tcl \
	    $(SDC_FILES) $(BACKEND_TCL) $(CORNER_LIBS) --text "$(PNR) $(BACKEND_THREADS)"

$(ECO_EDIT_DB): $(ECO_STAMPS)/edit.sha
	@$(call eco_run,eco/cad_clear.tcl,START_DB=$(FINAL_DB) START_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	    START_CHAINS=$(CTS_CHAINS) PATCH_CELLS=$(ECO_CELLS))
	@cat $(ECO_REPORTS)/eco_edit_summary.rpt

# The release's own repair round and finish, on the changed layout
$(ECO_STAMPS)/round.sha: $(ECO_EDIT_DB) FORCE
	@$(STAMP) $@ $(ECO_EDIT_DB) $(SDC_FILES) flow/eco.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

# A round that repairs may leave a path just short on the new extraction, so
# up to three rounds run, each on the last one's layout, until one is clean.
ECO_ROUNDS := 1 2 3

$(ECO_ROUND_DB): $(ECO_STAMPS)/round.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@routed=$(ECO_EDIT_DB); \
	for round in $(ECO_ROUNDS); do \
	    out=$(ECO_BUILD)/round$$round; rm -rf $$out; mkdir -p $$out; \
	    THREADS=$(BACKEND_THREADS) RESULTS_DIR=$$out REPORTS_DIR=$(ECO_REPORTS) ROUTED_DB=$$routed \
	        $(PNR) flow/eco.tcl > $(ECO_LOGS)/eco_round$$round.log 2>&1; status=$$?; \
	    cp $(ECO_REPORTS)/eco_summary.rpt $(ECO_REPORTS)/eco_round$$round.rpt 2>/dev/null; \
	    echo "== repair round $$round on $$routed"; cat $(ECO_REPORTS)/eco_round$$round.rpt; \
	    if [ $$status -eq 0 ]; then \
	        rm -rf $(@D); cp -r $$out $(@D); exit 0; \
	    fi; \
	    grep -q "ECO round left timing, limit or router faults" $(ECO_LOGS)/eco_round$$round.log \
	        || { tail -20 $(ECO_LOGS)/eco_round$$round.log; exit 1; }; \
	    routed=$$out/$(DESIGN).odb; \
	done; \
	echo "repair rounds left faults, see $(ECO_REPORTS)/eco_round*.rpt"; exit 1

$(ECO_STAMPS)/finish.sha: $(ECO_ROUND_DB) FORCE
	@$(STAMP) $@ $(ECO_ROUND_DB) $(SDC_FILES) flow/finish.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

$(ECO_FINAL_DB): $(ECO_STAMPS)/finish.sha
	@$(call eco_run,flow/finish.tcl,ROUTED_DB=$(ECO_ROUND_DB))
	@cat $(ECO_REPORTS)/finish_summary.rpt

$(ECO_FINAL_DEF): $(ECO_FINAL_DB)

$(ECO_STAMPS)/gds.sha: $(ECO_FINAL_DB) FORCE
	@$(STAMP) $@ $(ECO_FINAL_DEF) flow/gds.py $(TECH_DIR)/mcdi.lyt $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) $(CELL_GDS)

$(ECO_FINAL_GDS): $(ECO_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL_DEF) --lyt $(TECH_DIR)/mcdi.lyt \
	    --lefs $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) --cell-gds $(CELL_GDS) \
	    --black-box 'fakeram*' --top $(DESIGN) --out $@ > $(ECO_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -2 $(ECO_LOGS)/gds.log

eco-layout: $(ECO_FINAL_GDS)

# Views of release 1.1 by the release's own rules, which must not rebuild the
# layout of the ECO build folder
eco-views: $(ECO_VIEWS)

$(ECO_VIEWS): $(ECO_FINAL_DB)
	rm -rf $(@D)
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) -o $(ECO_FINAL_DB)
	touch $@

# ============================================================================
# Sign-off of release 1.1 and the own checks on its layout
# ============================================================================

ECO_SIGNOFF_INPUTS := eco-synth $(ECO_FINAL_GDS) $(ECO_VIEWS)

eco-signoff: $(ECO_SIGNOFF_INPUTS)
	@$(require_memory)
	@status=0; \
	signoff run $(ECO_SIGNOFF) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The same run, which writes its figures to runs/signoff.csv instead of
# comparing them, for a change that moves them on purpose
eco-signoff-record:
	@$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="--record $(ECO_SIGNOFF_FLAGS)"

eco-checks:
	@status=0; \
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) \
	    --floorplan-def $(FLOORPLAN:.odb=.def) --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) || status=1; \
	python3 scripts/check_straps.py --def $(ECO_FINAL_DEF) \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --settings flow/settings.tcl || status=1; \
	python3 scripts/check_gds.py --gds $(ECO_FINAL_GDS) --settings flow/settings.tcl || status=1; \
	python3 scripts/power_sources.py --def $(ECO_FINAL_DEF) --settings flow/settings.tcl \
	    --out $(ECO_BUILD)/$(notdir $(POWER_SOURCES)) && cmp $(ECO_BUILD)/$(notdir $(POWER_SOURCES)) $(POWER_SOURCES) \
	    && echo "feed points of release 1.1 equal $(POWER_SOURCES)" || status=1; \
	$(MAKE) --no-print-directory equiv $(ECO_SYNTH_VARS) EQUIV_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	    EQUIV_DIR=$(ECO_BUILD)/equiv_final || status=1; \
	$(MAKE) --no-print-directory final-checks FINAL_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	    FINAL_CHAINS=$(ECO_CHAINS) CHECKS_DIR=$(ECO_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory views-check BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR) VIEWS_DIR=$(ECO_BUILD)/views \
	    FINAL_DIR=$(ECO_FINAL_DIR) || status=1; \
	$(MAKE) --no-print-directory final-checks-fail FINAL_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
	    FINAL_CHAINS=$(ECO_CHAINS) CHECKS_DIR=$(ECO_BUILD)/checks || status=1; \
	exit $$status

# Picture of the added cells on the released layout, for runs/layout-eco.png
eco-picture: $(ECO_FINAL_DEF)
	$(PYTHON_EXE) scripts/eco_picture.py --start-def $(FINAL_DEF) --def $(ECO_FINAL_DEF) \
	    --lefs $(filter %fakeram7_128x64.lef %fakeram_256x64.lef,$(KIT_LEFS)) --out $(ECO_REPORTS)/eco_cells.png

# Hand-made mutants of the change, each caught by the bench runs that cover
# it, and the same list unchanged, which no run may catch
eco-mutants: $(ECO_DESIGN)
	python3 eco/mutants.py --copy $(ECO_COPY) --out $(ECO_BUILD)/mutants
	@! python3 eco/mutants.py --copy $(ECO_COPY) --out $(ECO_BUILD)/mutants_null --null \
	    --only set_wins_over_take > $(ECO_BUILD)/mutants_null.txt 2>&1
	@grep "SURVIVED" $(ECO_BUILD)/mutants_null.txt && echo "the mutant check fails a change that no run catches"
