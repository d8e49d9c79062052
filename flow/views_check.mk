# ----------------------------------------------------------------------------
# views_check.mk : hand-off views read back as a top-level block
# ----------------------------------------------------------------------------

.PHONY: views-check views-check-fail

VIEWS_CHECK_DIR ?= $(BUILD)/views_check
CHECK_THREADS   := 4
CHECK_CORNERS   := slow typical fast
CHECK_SDC       := $(VIEWS_CHECK_DIR)/sdc/mcdi_func.sdc
CHECK_TOP       := $(VIEWS_CHECK_DIR)/$(DESIGN)_top.v
CHECK_PY        := python3 scripts/check_views.py

# Largest model-to-flat difference of a port arc, in ps. Interpolating the
# model's load tables at the 10 fF port load leaves up to 1 ps.
VIEW_TOLERANCE  := 2.0

# The resets' set_max_delay -ignore_clock_latency has no equivalent in a
# Liberty model, whose setup arcs count the clock tree's latency, so the two
# reset ports are listed, not compared. The integration notes give their
# budget.
RESET_PORTS     := core_rst_n axil_rst_n

# Final layout of another build, for the model that must not match
OTHER_BUILD     ?= build/mcdi
OTHER_VIEWS     := $(VIEWS_CHECK_DIR)/other

check_session = mkdir -p $(VIEWS_CHECK_DIR) && \
    THREADS=$(CHECK_THREADS) VIEWS_DIR=$(VIEWS_DIR) FINAL_DIR=$(FINAL_DIR) TOP_VERILOG=$(CHECK_TOP) \
    CHECK_SDC=$(CHECK_SDC) $(1) flow/views_check.tcl > $(basename $@).log 2>&1 \
    || { tail -20 $(basename $@).log; exit 1; }

# ============================================================================
# Sessions
# ============================================================================
# The sessions run on every call and name no view as a prerequisite, so
# that no rule of the layout rebuilds the views or their layout here.

# Functional constraints without the driving cell, as the views were written
$(VIEWS_CHECK_DIR)/sdc/mcdi_common.sdc: constraints/mcdi_common.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "no set_driving_cell in $<" >&2; exit 1; }
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_CHECK_DIR)/sdc/mcdi_func.sdc: constraints/mcdi_func.sdc $(VIEWS_CHECK_DIR)/sdc/mcdi_common.sdc
	cp $< $@

$(CHECK_TOP): FORCE
	@mkdir -p $(@D)
	$(CHECK_PY) top --netlist $(VIEWS_DIR)/$(DESIGN).v --design $(DESIGN) --out $@

$(VIEWS_CHECK_DIR)/abstract_session.txt: $(CHECK_TOP) FORCE
	@$(call check_session,CHECK_STEP=abstract CHECK_OUT=$@ $(OPENROAD))

$(VIEWS_CHECK_DIR)/flat_%.txt: $(CHECK_SDC) FORCE
	@$(call check_session,CHECK_STEP=flat CHECK_CORNER=$* CHECK_OUT=$@ $(PNR))

$(VIEWS_CHECK_DIR)/model_%.txt: $(CHECK_TOP) $(CHECK_SDC) FORCE
	@$(call check_session,CHECK_STEP=model CHECK_CORNER=$* CHECK_MODEL=$(VIEWS_DIR)/$(DESIGN)_$*.lib \
	    CHECK_OUT=$@ $(PNR))

# ============================================================================
# Checks
# ============================================================================

# Every check runs, and any failure fails the target at the end
views-check: $(VIEWS_CHECK_DIR)/abstract_session.txt $(foreach corner,$(CHECK_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).txt \
        $(VIEWS_CHECK_DIR)/model_$(corner).txt)
	@status=0; \
	echo "== abstract"; \
	$(CHECK_PY) abstract --lef $(VIEWS_DIR)/$(DESIGN).lef --tech-lef $(TECH_DIR)/mcdi_tech.lef \
	    --netlist $(VIEWS_DIR)/$(DESIGN).v --settings flow/settings.tcl --design $(DESIGN) \
	    $(foreach corner,$(CHECK_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	    --session-dump $(VIEWS_CHECK_DIR)/abstract_session.txt --session-log $(VIEWS_CHECK_DIR)/abstract_session.log \
	    || status=1; \
	echo "== netlist and parasitics"; \
	$(CHECK_PY) copies --netlist $(VIEWS_DIR)/$(DESIGN).v --final-netlist $(FINAL_DIR)/$(DESIGN).v \
	    --spef $(VIEWS_DIR)/$(DESIGN).spef --final-spef $(FINAL_DIR)/$(DESIGN).spef || status=1; \
	echo "== constraints"; \
	$(CHECK_PY) sdc $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc || status=1; \
	for mode in func shift; do \
	    THREADS=$(CHECK_THREADS) VIEWS_DIR=$(VIEWS_DIR) CHECK_STEP=sdc CHECK_OUT=- \
	        CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc $(OPENROAD) flow/views_check.tcl \
	        > $(VIEWS_CHECK_DIR)/sdc_$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|outside file)' $(VIEWS_CHECK_DIR)/sdc_$$mode.log \
	        || { echo "FAIL $(DESIGN)_$$mode.sdc: the session gave no verdict"; tail -5 $(VIEWS_CHECK_DIR)/sdc_$$mode.log; status=1; }; \
	done; \
	for corner in $(CHECK_CORNERS); do \
	    echo "== timing model, $$corner"; \
	    $(CHECK_PY) compare --corner $$corner --model $(VIEWS_CHECK_DIR)/model_$$corner.txt \
	        --flat $(VIEWS_CHECK_DIR)/flat_$$corner.txt --table $(VIEWS_CHECK_DIR)/table_$$corner.txt \
	        --tolerance $(VIEW_TOLERANCE) --not-compared $(RESET_PORTS) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; else echo "views-check: PASS"; fi; \
	exit $$status

# ============================================================================
# Bad inputs that each check must reject
# ============================================================================

$(OTHER_VIEWS)/$(DESIGN)_slow.lib: $(CHECK_SDC) flow/views.tcl $(FLOW_TCL)
	@test "$(abspath $(OTHER_BUILD))" != "$(abspath $(BUILD))" || { echo "OTHER_BUILD is BUILD" >&2; exit 1; }
	@mkdir -p $(@D)
	THREADS=$(CHECK_THREADS) TECH_DIR=$(OTHER_BUILD)/tech VIEW_CORNER=slow VIEW_MODE=func VIEWS_DIR=$(@D) \
	    FINAL_DIR=$(OTHER_BUILD)/final VIEW_SDC=$(CHECK_SDC) $(PNR) flow/views.tcl > $(@D)/views_slow.log 2>&1 \
	    || { tail -20 $(@D)/views_slow.log; exit 1; }

$(VIEWS_CHECK_DIR)/other_model_slow.txt: $(OTHER_VIEWS)/$(DESIGN)_slow.lib $(CHECK_TOP) $(CHECK_SDC) FORCE
	@$(call check_session,CHECK_STEP=model CHECK_CORNER=slow CHECK_MODEL=$< VIEWS_DIR=$(OTHER_VIEWS) \
	    CHECK_OUT=$@ $(PNR))

$(VIEWS_CHECK_DIR)/bad_pin.lef: FORCE
	@mkdir -p $(@D)
	sed '/^  PIN core_clk$$/,/^  END core_clk$$/ s/RECT .*/RECT  0 100.0 0.084 100.024 ;/' \
	    $(VIEWS_DIR)/$(DESIGN).lef > $@
	! cmp -s $(VIEWS_DIR)/$(DESIGN).lef $@

views-check-fail: $(VIEWS_CHECK_DIR)/other_model_slow.txt $(VIEWS_CHECK_DIR)/flat_slow.txt $(VIEWS_CHECK_DIR)/bad_pin.lef
	@echo "== model of $(OTHER_BUILD) against the flat timing of $(BUILD), must fail"
	! $(CHECK_PY) compare --corner slow --model $(VIEWS_CHECK_DIR)/other_model_slow.txt \
	    --flat $(VIEWS_CHECK_DIR)/flat_slow.txt --table $(VIEWS_CHECK_DIR)/table_other_slow.txt \
	    --tolerance $(VIEW_TOLERANCE) > $(VIEWS_CHECK_DIR)/other_compare.log
	@cat $(VIEWS_CHECK_DIR)/other_compare.log
	grep -q '^FAIL slow hold:' $(VIEWS_CHECK_DIR)/other_compare.log
	@echo "== core_clk moved to the west edge, must fail"
	! $(CHECK_PY) abstract --lef $(VIEWS_CHECK_DIR)/bad_pin.lef --tech-lef $(TECH_DIR)/mcdi_tech.lef \
	    --netlist $(VIEWS_DIR)/$(DESIGN).v --settings flow/settings.tcl --design $(DESIGN) \
	    --liberty slow=$(VIEWS_DIR)/$(DESIGN)_slow.lib > $(VIEWS_CHECK_DIR)/bad_pin.log
	@grep -E 'core_clk|edges' $(VIEWS_CHECK_DIR)/bad_pin.log
	grep -q '^FAIL LEF: pins on their edges' $(VIEWS_CHECK_DIR)/bad_pin.log
	grep -q 'core_clk not on the north edge' $(VIEWS_CHECK_DIR)/bad_pin.log
	@echo "== constraints that source the sign-off helper, must fail"
	! $(CHECK_PY) sdc $(CHECK_SDC) > $(VIEWS_CHECK_DIR)/bad_sdc_text.log
	@cat $(VIEWS_CHECK_DIR)/bad_sdc_text.log
	rm -rf $(VIEWS_CHECK_DIR)/bad_views
	mkdir -p $(VIEWS_CHECK_DIR)/bad_views
	cp $(CHECK_SDC) $(VIEWS_CHECK_DIR)/sdc/mcdi_common.sdc $(VIEWS_CHECK_DIR)/bad_views/
	ln -s $(abspath $(VIEWS_DIR)/$(DESIGN).v) $(VIEWS_CHECK_DIR)/bad_views/$(DESIGN).v
	! THREADS=$(CHECK_THREADS) VIEWS_DIR=$(VIEWS_CHECK_DIR)/bad_views CHECK_STEP=sdc CHECK_OUT=- \
	    CHECK_SDC=$(VIEWS_CHECK_DIR)/bad_views/$(notdir $(CHECK_SDC)) $(OPENROAD) flow/views_check.tcl \
	    > $(VIEWS_CHECK_DIR)/bad_sdc.log 2>&1
	@grep -E '^(PASS|FAIL|outside file)' $(VIEWS_CHECK_DIR)/bad_sdc.log
	grep -q '^outside file: source /opt/signoff/sdc.tcl' $(VIEWS_CHECK_DIR)/bad_sdc.log
	@echo "views-check-fail: every bad input rejected"
