# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, ECO, GDS, views and sign-off run
# ----------------------------------------------------------------------------

.PHONY: cts route eco finish gds views power-sources signoff signoff-record memory-check-fail

# Layout runs repeat exactly only at a fixed thread count
BACKEND_THREADS := 8

CTS_DB     := $(BUILD)/cts/$(DESIGN).odb
ROUTE_DB   := $(BUILD)/route/$(DESIGN).odb
ECO_DB     := $(BUILD)/eco/$(DESIGN).odb
FINAL_DIR  := $(BUILD)/final
FINAL_DB   := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF  := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS  := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_DIR  := $(BUILD)/views

SIGNOFF_CONFIG  := signoff/$(DESIGN).toml
SIGNOFF_OUT     ?= build/signoff/full
# Two checks at a time. The release 1.4 release run reached 84.0 GiB of
# memory and swap together, with the RTL comparison (37.8 GiB) and the
# mutant proofs (35.2 GiB) each beside the sign-off's own process; 96 GiB
# leave about 15% over that. -j 1 does not fit 47 GiB without swap either:
# the sign-off's own process and a mutant proof grew to 46.7 GiB together,
# until the memory ran out (run record 2026-12-24-memory). Where memory and
# swap fall short, the memory check adds a swap file of the missing size
# (SIGNOFF_SWAP_FILE; an empty value adds none).
SIGNOFF_FLAGS     ?= -j 2
SIGNOFF_MEMORY    := 96
SIGNOFF_SWAP_FILE ?= /var/swap/mcdi-signoff
require_memory     = python3 scripts/check_memory.py --need-gb $(SIGNOFF_MEMORY) --what "make $@" \
                         $(if $(SIGNOFF_SWAP_FILE),--swap-file $(SIGNOFF_SWAP_FILE))
POWER_SOURCES   := signoff/$(DESIGN).sources.toml
PYTHON_EXE      ?= python3

BACKEND_TCL  := $(FLOW_TCL) flow/backend.tcl
SDC_FILES    := $(SDC_FUNC) constraints/mcdi_common.sdc
CORNER_LIBS  := $(KIT_LIBS) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*)
VIEW_LIBS    := $(CORNER_LIBS) $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
CELL_GDS     := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RL]_220121a.gds) \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

backend_run = mkdir -p $(@D) $(REPORTS_DIR) $(LOGS) && \
    THREADS=$(BACKEND_THREADS) RESULTS_DIR=$(@D) $(2) $(PNR) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
    || { tail -20 $(LOGS)/$(1).log; exit 1; }

# ============================================================================
# Clock tree
# ============================================================================

cts: $(CTS_DB)

$(STAMPS)/cts.sha: $(PLACE) FORCE
	@$(STAMP) $@ $(PLACE) $(SCAN_CHAINS) $(SDC_FILES) flow/cts.tcl flow/scan_reorder.tcl $(BACKEND_TCL) \
	    $(CORNER_LIBS) --text "$(PNR) $(BACKEND_THREADS)"

# The tree stage orders the chains by clock leaf into its own chain file
CTS_CHAINS := $(BUILD)/cts/scan_chains.txt

$(CTS_DB): $(STAMPS)/cts.sha
	@mkdir -p $(@D)
	cp $(SCAN_CHAINS) $(CTS_CHAINS)
	@$(call backend_run,cts,PLACE_DB=$(PLACE) SCAN_CHAINS=$(CTS_CHAINS))
	@cat $(REPORTS_DIR)/cts_summary.rpt

# ============================================================================
# Global and detailed route
# ============================================================================

route: $(ROUTE_DB)

$(STAMPS)/route.sha: $(CTS_DB) FORCE
	@$(STAMP) $@ $(CTS_DB) $(SDC_FILES) flow/route.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

$(ROUTE_DB): $(STAMPS)/route.sha
	@$(call backend_run,route,CTS_DB=$(CTS_DB))
	@cat $(REPORTS_DIR)/route_global_summary.rpt $(REPORTS_DIR)/route_summary.rpt

# ============================================================================
# ECO round, a copy of the route when timing is met
# ============================================================================

eco: $(ECO_DB)

$(STAMPS)/eco.sha: $(ROUTE_DB) FORCE
	@$(STAMP) $@ $(ROUTE_DB) $(SDC_FILES) flow/eco.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

$(ECO_DB): $(STAMPS)/eco.sha
	@$(call backend_run,eco,ROUTED_DB=$(ROUTE_DB) SIGNOFF_PARASITICS=$(SIGNOFF_OUT)/parasitics)
	@cat $(REPORTS_DIR)/eco_summary.rpt

# ============================================================================
# Fill and final views
# ============================================================================

finish: $(FINAL_DB)

$(STAMPS)/finish.sha: $(ECO_DB) FORCE
	@$(STAMP) $@ $(ECO_DB) $(SDC_FILES) flow/finish.tcl $(BACKEND_TCL) $(CORNER_LIBS) \
	    --text "$(PNR) $(BACKEND_THREADS)"

$(FINAL_DB): $(STAMPS)/finish.sha
	@$(call backend_run,finish,ROUTED_DB=$(ECO_DB))
	@cat $(REPORTS_DIR)/finish_summary.rpt

$(FINAL_DEF): $(FINAL_DB)

# ============================================================================
# GDS
# ============================================================================

gds: $(FINAL_GDS)

$(STAMPS)/gds.sha: $(FINAL_DB) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/gds.py $(TECH_DIR)/mcdi.lyt $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) $(CELL_GDS)

$(FINAL_GDS): $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --lyt $(TECH_DIR)/mcdi.lyt \
	    --lefs $(TECH_DIR)/mcdi_tech.lef $(KIT_LEFS) --cell-gds $(CELL_GDS) \
	    --black-box 'fakeram*' --top $(DESIGN) --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -2 $(LOGS)/gds.log
	python3 scripts/check_gds.py --gds $@ --settings flow/settings.tcl

# ============================================================================
# Hand-off views, one session a corner
# ============================================================================

VIEW_CORNERS := slow typical fast
VIEW_OUT     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN)_spares.txt

views: $(VIEW_OUT)

# Spare cells with their locations, for metal-only changes after tape-out
$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(FINAL_DB) scripts/check_spares.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $(FINAL_DEF) --settings flow/settings.tcl --lefs $(KIT_LEFS) --list $@

# Constraints without the driving cell, which the model would count into
# every arc
$(VIEWS_DIR)/sdc/mcdi_common.sdc: constraints/mcdi_common.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "no set_driving_cell in $<" >&2; exit 1; }
	sed '/^set_driving_cell/d' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEW_SDCS := $(VIEWS_DIR)/sdc/mcdi_common.sdc $(VIEWS_DIR)/sdc/mcdi_func.sdc $(VIEWS_DIR)/sdc/mcdi_shift.sdc

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEW_SDCS) flow/views.tcl $(FLOW_TCL)
	@mkdir -p $(@D) $(LOGS)
	THREADS=$(BACKEND_THREADS) VIEW_CORNER=$* VIEW_MODE=func VIEWS_DIR=$(@D) FINAL_DIR=$(FINAL_DIR) \
	    VIEW_SDC=$(VIEWS_DIR)/sdc/mcdi_func.sdc $(PNR) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(FINAL_DB) $(VIEW_SDCS) flow/views.tcl $(FLOW_TCL)
	@mkdir -p $(@D) $(LOGS)
	THREADS=$(BACKEND_THREADS) VIEW_CORNER=slow VIEW_MODE=shift VIEWS_DIR=$(@D) FINAL_DIR=$(FINAL_DIR) \
	    VIEW_SDC=$(VIEWS_DIR)/sdc/mcdi_shift.sdc $(PNR) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 \
	    || { tail -20 $(LOGS)/views_shift.log; exit 1; }

# One set of extraction rules serves every corner
$(VIEWS_DIR)/$(DESIGN).spef: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).spef $@

# ============================================================================
# Supply feed points and the sign-off run
# ============================================================================

power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(FINAL_DEF) scripts/power_sources.py flow/settings.tcl
	python3 scripts/power_sources.py --def $(FINAL_DEF) --settings flow/settings.tcl --out $@

# Outside CI: the whole sign-off run takes about four hours and most of the
# memory, and the own checks and the equivalence proof of the final netlist
# follow it. The release run holds the release bars (--release: nothing may
# be open) and compares its figures with runs/signoff.csv; the record run
# is the same run with --record in place of the comparison, so that it
# rehearses the release run and renews runs/signoff.csv. The sign-off
# refuses --record beside --release, so the record run has no release bars.
SIGNOFF_MODE_signoff        := --release
SIGNOFF_MODE_signoff-record := --record

signoff signoff-record: $(FINAL_GDS) views $(POWER_SOURCES)
	@$(require_memory)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_MODE_$@) $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) \
	    --floorplan-def $(FLOORPLAN:.odb=.def) --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) || status=1; \
	python3 scripts/check_straps.py --def $(FINAL_DEF) \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --settings flow/settings.tcl || status=1; \
	python3 scripts/check_gds.py --gds $(FINAL_GDS) --settings flow/settings.tcl || status=1; \
	python3 scripts/check_frozen.py --def $(FINAL_DEF) --sources $(POWER_SOURCES) \
	    --compare $(RELEASED_FLOORPLAN) || status=1; \
	python3 scripts/check_spares.py --def $(FINAL_DEF) --settings flow/settings.tcl --lefs $(KIT_LEFS) || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_DIR)/$(DESIGN).v EQUIV_DIR=$(BUILD)/equiv_final \
	    || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory final-checks-fail || status=1; \
	$(MAKE) --no-print-directory throughput throughput-fail || status=1; \
	echo "make $@: sign-off and own checks ended with status $$status"; \
	exit $$status

# The memory check must stop a run on 47 GiB without swap where it may add
# none, say that it would add 4 GiB of swap to 92 GiB of memory (a size that
# any build disk holds), pass 47 GiB with 64 GiB of swap, and stop where the
# disk has no room for the swap
memory-check-fail:
	@! python3 scripts/check_memory.py --need-gb $(SIGNOFF_MEMORY) --what "make signoff" \
	    --meminfo tests/memory/no_swap.meminfo
	@python3 scripts/check_memory.py --need-gb $(SIGNOFF_MEMORY) --what "make signoff" \
	    --meminfo tests/memory/near_swap.meminfo --swap-file $(BUILD)/no_swap/swap --dry-run 2>&1 \
	    | grep -q "would add 4 GiB of swap"
	@python3 scripts/check_memory.py --need-gb $(SIGNOFF_MEMORY) --what "make signoff" \
	    --meminfo tests/memory/swap.meminfo
	@! python3 scripts/check_memory.py --need-gb 100000 --what "make signoff" \
	    --meminfo tests/memory/no_swap.meminfo --swap-file $(BUILD)/no_swap/swap --dry-run
	@echo "memory check rejects 47 GiB without swap, would add 4 GiB of swap to 92 GiB, passes 47 GiB with 64 GiB of swap, rejects a swap file larger than the disk"

# ============================================================================
# Workload power estimate of a stage's database
# ============================================================================
# make power-estimate [POWER_STAGE=cts]: the stage's netlist runs the workload
# at gate level, and its activity gives the power at TT on the stage's
# database with estimated wires. The calibration is the release 1.1
# sign-off's figure over this estimate on the clock tree stage of the same
# layout (run record 2026-12-21-power-breakdown).

.PHONY: power-estimate
POWER_STAGE       ?= cts
POWER_DIR         := $(BUILD)/power/$(POWER_STAGE)
POWER_CALIBRATION := 0.9995

power-estimate:
	@test -f $(BUILD)/$(POWER_STAGE)/$(DESIGN).odb || { echo "no $(POWER_STAGE) database in $(BUILD)"; exit 1; }
	$(ACTIVITY_SIM) --netlist $(BUILD)/$(POWER_STAGE)/$(DESIGN).v --out $(POWER_DIR)/activity --jobs $(BACKEND_THREADS)
	STAGE_DB=$(BUILD)/$(POWER_STAGE)/$(DESIGN).odb ACTIVITY_SAIF=$(POWER_DIR)/activity/activity.saif \
	    POWER_TABLE=$(POWER_DIR)/instances.tsv THREADS=$(BACKEND_THREADS) \
	    $(PNR) flow/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/estimate.log; exit 1; }
	python3 scripts/power_split.py --table $(POWER_DIR)/instances.tsv --def $(BUILD)/$(POWER_STAGE)/$(DESIGN).def \
	    --calibration $(POWER_CALIBRATION) --label "$(POWER_STAGE) estimate" | tee $(POWER_DIR)/split.txt
