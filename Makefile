# ----------------------------------------------------------------------------
# Makefile : synthesis and layout stages of mcdi
# ----------------------------------------------------------------------------

DESIGN       := mcdi
BUILD        ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 6

.DEFAULT_GOAL := all
TOOLS_MK     ?= tools/tools.mk
include $(TOOLS_MK)
include flow/checks.mk

SDC_FUNC     ?= constraints/mcdi_func.sdc
SDC_SHIFT    ?= constraints/mcdi_shift.sdc
SCAN_SWAP    ?= flow/scan_swap.tcl
SCAN_STITCH  ?= flow/scan_stitch.tcl
# Outline, pins and macros of the released base
RELEASED_FLOORPLAN := flow/floorplan_release_1.1.txt

TECH_DIR     := $(BUILD)/tech
STAMPS       := $(BUILD)/stamps
REPORTS_DIR  := $(BUILD)/reports
LOGS         := $(BUILD)/logs
STAMP        := python3 flow/stamp.py

export SCAN_CHAINS := $(BUILD)/scan_chains.txt
export PLATFORM_DIR THREADS TECH_DIR REPORTS_DIR SDC_FUNC SDC_SHIFT SCAN_SWAP SCAN_STITCH
export FLOW_DIR := flow
export NETLIST  := $(SYNTH_NETLIST)

.PHONY: all tech synth floorplan place cts route gds check check-fail model-test bench ci clean FORCE
.DELETE_ON_ERROR:

all: place check

FORCE:

# ============================================================================
# Kit views read by the layout
# ============================================================================

KIT_TECH   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RC     := $(PLATFORM_DIR)/setRC.tcl
KIT_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KIT_LYT    := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LYP    := $(PLATFORM_DIR)/KLayout/asap7.lyp
KIT_LEFS   := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[RL]_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_LIBS   := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

FLOW_TCL   := flow/settings.tcl flow/common.tcl

# ============================================================================
# Reduced technology
# ============================================================================

TECH_OUT := $(TECH_DIR)/mcdi_tech.lef $(TECH_DIR)/mcdi_rc.tcl $(TECH_DIR)/mcdi_tracks.tcl \
            $(TECH_DIR)/mcdi.lyt $(TECH_DIR)/mcdi.lyp $(TECH_DIR)/mcdi.map

tech: $(TECH_DIR)/mcdi_tech.lef

$(STAMPS)/tech.sha: FORCE
	@$(STAMP) $@ flow/reduce_stack.py $(KIT_TECH) $(KIT_RC) $(KIT_TRACKS) $(KIT_LYT) $(KIT_LYP)

$(TECH_DIR)/mcdi_tech.lef: $(STAMPS)/tech.sha
	python3 flow/reduce_stack.py --tech-lef $(KIT_TECH) --rc $(KIT_RC) --tracks $(KIT_TRACKS) \
	    --lyt $(KIT_LYT) --lyp $(KIT_LYP) --out $(TECH_DIR)

$(filter-out $(TECH_DIR)/mcdi_tech.lef,$(TECH_OUT)): $(TECH_DIR)/mcdi_tech.lef

# ============================================================================
# Synthesis (rule in the tools include)
# ============================================================================

synth: $(SYNTH_NETLIST)

# ============================================================================
# Floorplan, grid and scan flip-flops
# ============================================================================

FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb

floorplan: $(FLOORPLAN)

$(STAMPS)/floorplan.sha: $(TECH_OUT) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(TECH_OUT) $(SYNTH_NETLIST) $(SDC_FUNC) $(SCAN_SWAP) \
	    flow/floorplan.tcl flow/pdn.tcl flow/floorplan_release_1.1.txt $(FLOW_TCL) $(KIT_LEFS) $(KIT_LIBS) \
	    --text "$(PNR)"

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS)
	RESULTS_DIR=$(@D) $(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
	    || { tail -20 $(LOGS)/floorplan.log; exit 1; }
	@grep -A9 "^Outline derivation" $(LOGS)/floorplan.log

# ============================================================================
# Placement and scan stitching
# ============================================================================

PLACE := $(BUILD)/place/$(DESIGN).odb

place: $(PLACE) $(REPORTS_DIR)/place.png

$(STAMPS)/place.sha: $(FLOORPLAN) FORCE
	@$(STAMP) $@ $(FLOORPLAN) $(SDC_FUNC) $(SCAN_STITCH) flow/spares.tcl flow/place.tcl $(FLOW_TCL) \
	    $(KIT_LIBS) --text "$(PNR)"

$(PLACE): $(STAMPS)/place.sha
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOGS)
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN) $(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 \
	    || { tail -20 $(LOGS)/place.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/place.log > $(REPORTS_DIR)/place_congestion_table.rpt
	@cat $(REPORTS_DIR)/place_summary.rpt $(REPORTS_DIR)/place_congestion_table.rpt

$(STAMPS)/place_picture.sha: $(PLACE) FORCE
	@$(STAMP) $@ $(PLACE:.odb=.def) flow/picture.tcl $(FLOW_TCL) $(TECH_OUT) --text "$(OPENROAD)"

$(REPORTS_DIR)/place.png: $(STAMPS)/place_picture.sha
	LAYOUT_DEF=$(PLACE:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(LOGS)/place_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/place_picture.log; exit 1; }

# make final-picture: the final layout, and a 720-pixel copy for runs/
# (runs/layout-1.2.png is that copy of the release 1.2 record run's build)
.PHONY: final-picture
final-picture:
	@test -f $(FINAL_DIR)/$(DESIGN).def || { echo "no final layout in $(FINAL_DIR)"; exit 1; }
	LAYOUT_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE=$(REPORTS_DIR)/final.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/final_picture.log; exit 1; }
	convert $(REPORTS_DIR)/final.png -resize 720x720 -colors 64 $(REPORTS_DIR)/final_720.png

# ============================================================================
# Clock tree, routing, GDS and views
# ============================================================================

include flow/backend.mk
include flow/final_checks.mk
include flow/views_check.mk


# ============================================================================
# Project checks
# ============================================================================

check: $(PLACE)
	@status=0; \
	python3 scripts/check_floorplan.py --def $(PLACE:.odb=.def) \
	    --floorplan-def $(FLOORPLAN:.odb=.def) --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) || status=1; \
	python3 scripts/check_straps.py --def $(PLACE:.odb=.def) \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --settings flow/settings.tcl || status=1; \
	python3 scripts/check_spares.py --def $(PLACE:.odb=.def) --settings flow/settings.tcl \
	    --lefs $(KIT_LEFS) || status=1; \
	python3 scripts/check_frozen.py --def $(PLACE:.odb=.def) --sources signoff/$(DESIGN).sources.toml \
	    --compare $(RELEASED_FLOORPLAN) || status=1; \
	exit $$status

# Each check must reject its bad case; the placed layout with a pin and a
# macro moved must fail the released floorplan
FROZEN_BAD := $(BUILD)/frozen_bad.def

check-fail: $(TECH_DIR)/mcdi_tech.lef $(PLACE)
	python3 scripts/expect_failure.py tests/cases/layout --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS)
	python3 scripts/expect_failure.py tests/layout --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS)
	python3 tests/frozen/move_pin_macro.py --def $(PLACE:.odb=.def) --pin 's_axis_tdata[5]' \
	    --macro u_lp0.u_macro --out $(FROZEN_BAD)
	@python3 scripts/check_frozen.py --def $(FROZEN_BAD) --sources signoff/$(DESIGN).sources.toml \
	    --compare $(RELEASED_FLOORPLAN) > $(FROZEN_BAD).txt 2>&1; status=$$?; cat $(FROZEN_BAD).txt; \
	if [ $$status -ne 1 ] || ! grep -q "pin s_axis_tdata\[5\] changed" $(FROZEN_BAD).txt \
	        || ! grep -q "macro u_lp0.u_macro changed" $(FROZEN_BAD).txt; then \
	    echo "check_frozen did not reject the moved pin and macro"; exit 1; fi; \
	echo "check_frozen rejects the moved pin and macro"
	@echo "reducing the reduced LEF again must fail:"
	@! python3 flow/reduce_stack.py --tech-lef $(TECH_DIR)/mcdi_tech.lef --rc $(KIT_RC) \
	    --tracks $(KIT_TRACKS) --lyt $(KIT_LYT) --lyp $(KIT_LYP) --out $(BUILD)/tech_twice

# ============================================================================
# Continuous integration
# ============================================================================

model-test:
	python3 model/test_model.py --cases tests/cases

# Feed points of pads across the die edge, and a pad that lands on nothing
power-sources-test:
	python3 tests/power_sources/test_power_sources.py

bench:
	tb/run_bench.sh

# ============================================================================
# Continuous integration
# ============================================================================
# Function on the RTL, then the flow through placement with its own checks,
# equivalence of the placed netlist and the early sign-off of the placed DEF

SIGNOFF_CI    := build/signoff/ci
SIGNOFF_EARLY := build/signoff/early

.PHONY: signoff-ci early power-sources-test clear-mutants

signoff-ci:
	signoff run signoff/mcdi.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)

# Hand-made mutants of the cadence clear (specification, section 9.4), each
# caught by the bench runs that cover it, and the same list unchanged, which
# no run may catch
CLEAR_MUTANTS := $(BUILD)/clear_mutants

clear-mutants:
	python3 scripts/clear_mutants.py --copy . --out $(CLEAR_MUTANTS)/run
	@! python3 scripts/clear_mutants.py --copy . --out $(CLEAR_MUTANTS)/null --null \
	    --only set_wins_over_take > $(CLEAR_MUTANTS)/null.txt 2>&1
	@grep "SURVIVED" $(CLEAR_MUTANTS)/null.txt && echo "the mutant check fails a change that no run catches"

early: $(PLACE)
	signoff run signoff/mcdi.toml --early $(PLACE:.odb=.def) --out $(SIGNOFF_EARLY)

ci: docs-check docs-check-fail memory-check-fail model-test power-sources-test signoff-ci place check check-fail scan-sim xcheck checks-fail equiv early

clean:
	rm -rf $(BUILD)/tech $(BUILD)/floorplan $(BUILD)/place $(BUILD)/reports $(BUILD)/logs $(STAMPS)
