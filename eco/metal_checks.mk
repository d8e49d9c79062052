# ==============================================================================
# metal_checks.mk  Spare, scan and mask checks of a metal-only change
# ==============================================================================

METAL_FINAL_DIR    ?= build/metal/final
METAL_FINAL_DEF    ?= $(METAL_FINAL_DIR)/$(DESIGN).def
METAL_FINAL_GDS    ?= $(METAL_FINAL_DIR)/$(DESIGN).gds
METAL_NETLIST      ?= $(METAL_FINAL_DIR)/$(DESIGN).v
METAL_CHAINS       ?= $(METAL_FINAL_DIR)/scan_chains.txt
METAL_DONT_TOUCH   ?= $(METAL_FINAL_DIR)/dont_touch.txt
METAL_CHECKS       ?= build/metal/checks

# Release 1.2, the base of the change
METAL_BASE_DIR     ?= $(BUILD)/final
METAL_BASE_DB      ?= $(METAL_BASE_DIR)/$(DESIGN).odb
METAL_BASE_DEF     ?= $(METAL_BASE_DIR)/$(DESIGN).def
METAL_BASE_GDS     ?= $(METAL_BASE_DIR)/$(DESIGN).gds
METAL_BASE_NETLIST ?= $(METAL_BASE_DIR)/$(DESIGN).v
METAL_BASE_CHAINS  ?= $(BUILD)/cts/scan_chains.txt

METAL_LAYER_MAP    ?= $(TECH_DIR)/mcdi.map
METAL_SPARES        = python3 scripts/check_spares.py --settings flow/settings.tcl --lefs $(KIT_LEFS)
METAL_SCAN          = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
                      --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) --only scan
METAL_MASKS         = $(PYTHON_EXE) scripts/mask_layers.py --map $(METAL_LAYER_MAP) --top $(DESIGN) --threads 4

.PHONY: metal-checks metal-checks-fail

# ------------------------------------------------------------------------------
# Checks of the change's layout
# ------------------------------------------------------------------------------
# Spare cells used and left with the database's dont_touch marks, the chains
# and their balance in the DEF, the scan shift of the netlist with the
# change's chain file, and the mask order against release 1.2
metal-checks:
	$(require_sim)
	rm -rf $(METAL_CHECKS)/scan
	mkdir -p $(METAL_CHECKS)
	@failed=""; \
	$(METAL_SPARES) --def $(METAL_FINAL_DEF) --dont-touch $(METAL_DONT_TOUCH) \
	    --list $(METAL_CHECKS)/spares.txt || failed="$$failed spares"; \
	$(METAL_SCAN) --def $(METAL_FINAL_DEF) --floorplan-def $(METAL_FINAL_DEF) || failed="$$failed scan"; \
	python3 scripts/scan_shift.py --netlist $(METAL_NETLIST) --chains $(METAL_CHAINS) \
	    --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(METAL_CHECKS)/scan || failed="$$failed scan_shift"; \
	$(METAL_MASKS) --base $(METAL_BASE_GDS) --changed $(METAL_FINAL_GDS) \
	    --out $(METAL_CHECKS)/mask_order.txt || failed="$$failed masks"; \
	if [ -n "$$failed" ]; then echo "metal-checks: FAIL,$$failed"; exit 1; fi; \
	echo "metal-checks: PASS, spares, chains, scan shift and mask order of $(METAL_FINAL_DEF), $(METAL_NETLIST) and $(METAL_FINAL_GDS)"

# ------------------------------------------------------------------------------
# Each check must reject its bad input
# ------------------------------------------------------------------------------
# The copies are text edits of release 1.2. The used copy puts three spare
# flip-flops on chains 9, 5 and 0 (core chains of 1,424 and 1,425, the
# register chain 177) and must pass. The other copies keep one of them
# clocked but off its chain, put two into chains 5 and 6 (1,425, 1,425 and
# 1,423), untie an unused inverter, or use an AO22 as an AND gate with its
# B inputs left on the tie net, which the equivalence input must refuse.
# The GDS copies add an M3 and a V2 box (allowed), an M5 box, and an M1 box
# inside the inverter cell with a V0 box in the top.
METAL_BAD           = $(METAL_CHECKS)/bad
USE_SPARE          := python3 tests/metal/use_spare.py
JOIN_CHAINS        := --join-chain spare_c00_SDFHx1_0 9 700 --join-chain spare_c02_SDFHx1_0 0 100
OFF_CHAIN          := spare_c01_SDFHx1_0
ADD_SHAPES          = $(PYTHON_EXE) tests/metal/add_shapes.py --gds $(METAL_BASE_GDS)
ALLOWED_BOXES      := --box - 30/0 100 100 101 100.072 --box - 25/0 120 120 120.036 120.036

metal-checks-fail:
	$(require_sim)
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)
	LAYOUT_DB=$(METAL_BASE_DB) DONT_TOUCH_LIST=$(METAL_BAD)/dont_touch_base.txt \
	    $(PNR) tests/metal/dont_touch_list.tcl > $(METAL_BAD)/dont_touch_base.log 2>&1 \
	    || { tail -5 $(METAL_BAD)/dont_touch_base.log; exit 1; }
	@tail -1 $(METAL_BAD)/dont_touch_base.log
	$(USE_SPARE) --netlist $(METAL_BASE_NETLIST) --def $(METAL_BASE_DEF) --chains $(METAL_BASE_CHAINS) \
	    $(JOIN_CHAINS) --join-chain $(OFF_CHAIN) 5 300 \
	    --out-netlist $(METAL_BAD)/used.v --out-def $(METAL_BAD)/used.def --out-chains $(METAL_BAD)/used_chains.txt
	$(USE_SPARE) --netlist $(METAL_BASE_NETLIST) --def $(METAL_BASE_DEF) --chains $(METAL_BASE_CHAINS) \
	    $(JOIN_CHAINS) --use-off-chain $(OFF_CHAIN) 'u_cadence.state_old[7]$$_DFFE_PP_' \
	    --out-netlist $(METAL_BAD)/off_chain.v --out-def $(METAL_BAD)/off_chain.def \
	    --out-chains $(METAL_BAD)/off_chain_chains.txt
	$(USE_SPARE) --def $(METAL_BASE_DEF) --chains $(METAL_BASE_CHAINS) \
	    --join-chain spare_c01_SDFHx1_0 5 300 --join-chain spare_c03_SDFHx1_0 6 300 \
	    --out-def $(METAL_BAD)/unbalanced.def --out-chains $(METAL_BAD)/unbalanced_chains.txt
	$(USE_SPARE) --def $(METAL_BASE_DEF) --open spare_c03_INVx2_12 A --out-def $(METAL_BAD)/untied.def
	$(USE_SPARE) --netlist $(METAL_BASE_NETLIST) \
	    --move spare_c04_AO22x1_4 A1 'u_cadence.state_old[7]$$_DFFE_PP_' D \
	    --move spare_c04_AO22x1_4 A2 'u_cadence.state_old[7]$$_DFFE_PP_' SE \
	    --drive spare_c04_AO22x1_4 Y eco_and_out --out-netlist $(METAL_BAD)/tie_read.v
	grep -v -x -e spare_c00_SDFHx1_0 -e spare_c01_SDFHx1_0 -e spare_c02_SDFHx1_0 \
	    $(METAL_BAD)/dont_touch_base.txt > $(METAL_BAD)/dont_touch_used.txt
	grep -v -x spare_c05_NAND2x1_21 $(METAL_BAD)/dont_touch_base.txt > $(METAL_BAD)/dont_touch_missing.txt
	$(ADD_SHAPES) $(ALLOWED_BOXES) --out $(METAL_BAD)/wiring.gds
	$(ADD_SHAPES) $(ALLOWED_BOXES) --box - 50/0 140 140 140.5 140.096 --out $(METAL_BAD)/upper.gds
	$(ADD_SHAPES) $(ALLOWED_BOXES) --box INVx2_ASAP7_75t_R 19/0 0.1 0.1 0.2 0.118 \
	    --box - 18/0 160 160 160.018 160.018 --out $(METAL_BAD)/base.gds
	@status=0; \
	expect() { \
	    verdict=$$1; file=$$2; shift 2; \
	    for pattern in "$$@"; do \
	        if ! grep -q -e "$$pattern" $(METAL_BAD)/$$file.txt; then \
	            echo "$$file: $$verdict expected, no line '$$pattern':"; tail -20 $(METAL_BAD)/$$file.txt; status=1; return; fi; \
	    done; \
	    echo "$$file: $$verdict as expected:"; grep -e "$$1" $(METAL_BAD)/$$file.txt | head -3; \
	}; \
	run() { \
	    want=$$1; file=$$2; shift 2; \
	    "$$@" > $(METAL_BAD)/$$file.txt 2>&1; got=$$?; \
	    if [ $$want = pass ] && [ $$got -ne 0 ]; then echo "$$file: failed, pass expected:"; tail -20 $(METAL_BAD)/$$file.txt; status=1; return 1; fi; \
	    if [ $$want = fail ] && [ $$got -eq 0 ]; then echo "$$file: passed, failure expected:"; tail -20 $(METAL_BAD)/$$file.txt; status=1; return 1; fi; \
	    return 0; \
	}; \
	python3 scripts/expect_failure.py tests/metal/layout --settings flow/settings.tcl \
	    --tech-lef $(TECH_DIR)/mcdi_tech.lef --lefs $(KIT_LEFS) || status=1; \
	run pass strip_used python3 tools/strip_outputs.py --top $(DESIGN) --port scan_out --drop-prefix spare_ \
	    $(METAL_BAD)/used.v $(METAL_BAD)/strip_used.v \
	    && expect pass strip_used "1330 unused instances named spare_\* left out, 3 in use kept"; \
	run fail strip_tie_read python3 tools/strip_outputs.py --top $(DESIGN) --port scan_out --drop-prefix spare_ \
	    $(METAL_BAD)/tie_read.v $(METAL_BAD)/strip_tie_read.v \
	    && expect fail strip_tie_read "ERROR: net spare_c04_tie is on [0-9]* unused spares, which are left out, and on spare_c04_AO22x1_4, which is kept"; \
	run pass spares_used $(METAL_SPARES) --def $(METAL_BAD)/used.def --dont-touch $(METAL_BAD)/dont_touch_used.txt \
	    && expect pass spares_used "3 used (3 flip-flops), 1330 unused"; \
	run fail spares_untied $(METAL_SPARES) --def $(METAL_BAD)/untied.def \
	    && expect fail spares_untied "spare_c03_INVx2_12 A is not tied"; \
	run fail spares_unmarked $(METAL_SPARES) --def $(METAL_BASE_DEF) --dont-touch $(METAL_BAD)/dont_touch_missing.txt \
	    && expect fail spares_unmarked "unused spare spare_c05_NAND2x1_21 is not marked dont_touch"; \
	run fail spares_marked $(METAL_SPARES) --def $(METAL_BAD)/used.def --dont-touch $(METAL_BAD)/dont_touch_base.txt \
	    && expect fail spares_marked "used spare spare_c00_SDFHx1_0 is still marked dont_touch"; \
	run pass scan_used $(METAL_SCAN) --def $(METAL_BAD)/used.def --floorplan-def $(METAL_BAD)/used.def \
	    && expect pass scan_used "core_clk: 15 chains of \[1424, 1425\]" "axil_clk: 1 chains of \[177\]" "3 used, 3 of them on chains; 83 unused, 0 of them"; \
	run fail scan_off_chain $(METAL_SCAN) --def $(METAL_BAD)/off_chain.def --floorplan-def $(METAL_BAD)/off_chain.def \
	    && expect fail scan_off_chain "used spare flip-flop $(OFF_CHAIN) is on no chain"; \
	run fail scan_unbalanced $(METAL_SCAN) --def $(METAL_BAD)/unbalanced.def --floorplan-def $(METAL_BAD)/unbalanced.def \
	    && expect fail scan_unbalanced "chains of core_clk range from 1423 to 1425 flip-flops"; \
	run pass shift_used python3 scripts/scan_shift.py --netlist $(METAL_BAD)/used.v \
	    --chains $(METAL_BAD)/used_chains.txt --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(METAL_BAD)/shift_used \
	    && expect pass shift_used "SCAN CHAIN 0 length 177 .* PASS" "SCAN CHAIN 5 length 1425 .* PASS" "3 used, 3 of them on chains"; \
	run fail shift_off_chain python3 scripts/scan_shift.py --netlist $(METAL_BAD)/off_chain.v \
	    --chains $(METAL_BAD)/off_chain_chains.txt --simulator "$(SIM)" --out $(METAL_BAD)/shift_off_chain \
	    && expect fail shift_off_chain "used spare flip-flop $(OFF_CHAIN) is on no chain"; \
	run pass masks_wiring $(METAL_MASKS) --base $(METAL_BASE_GDS) --changed $(METAL_BAD)/wiring.gds \
	    --out $(METAL_BAD)/masks_wiring.list \
	    && expect pass masks_wiring "PASS, changed layers: V2, M3 "; \
	run fail masks_upper $(METAL_MASKS) --base $(METAL_BASE_GDS) --changed $(METAL_BAD)/upper.gds \
	    --out $(METAL_BAD)/masks_upper.list \
	    && expect fail masks_upper "M5 .* wiring .*NOT ALLOWED (upper)"; \
	run fail masks_base $(METAL_MASKS) --base $(METAL_BASE_GDS) --changed $(METAL_BAD)/base.gds \
	    --out $(METAL_BAD)/masks_base.list \
	    && expect fail masks_base "M1 .* cells .*NOT ALLOWED (base)" "V0 .* wiring .*NOT ALLOWED (base)"; \
	exit $$status
