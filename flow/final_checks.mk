# ==============================================================================
# final_checks.mk  Project checks on the final layout's netlist
# ==============================================================================

FINAL_NETLIST  ?= $(FINAL_DIR)/$(DESIGN).v
FINAL_CHAINS   ?= $(BUILD)/cts/scan_chains.txt
FINAL_CHECKS    = $(CHECKS_DIR)/final

.PHONY: final-checks final-checks-fail

# ------------------------------------------------------------------------------
# Scan shift, reset X and SLVT share
# ------------------------------------------------------------------------------
# The layout is not a prerequisite: the netlist is read as the last finish
# wrote it, and each script fails when it is missing. The chain file is the
# clock tree stage's, which orders the chains by clock leaf; the scan flops
# keep their names through routing and repair.
final-checks:
	$(require_sim)
	rm -rf $(FINAL_CHECKS)/scan $(FINAL_CHECKS)/xcheck $(FINAL_CHECKS)/vt_share.txt
	mkdir -p $(FINAL_CHECKS)
	@failed=""; \
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	    --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(FINAL_CHECKS)/scan || failed="$$failed scan"; \
	python3 scripts/xcheck.py --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) \
	    --netlist $(FINAL_NETLIST) --out $(FINAL_CHECKS)/xcheck || failed="$$failed xcheck"; \
	python3 scripts/vt_share.py --netlist $(FINAL_NETLIST) > $(FINAL_CHECKS)/vt_share.txt 2>&1 \
	    || failed="$$failed vt_share"; \
	cat $(FINAL_CHECKS)/vt_share.txt; \
	if [ -n "$$failed" ]; then echo "final-checks: FAIL,$$failed on $(FINAL_NETLIST)"; exit 1; fi; \
	echo "final-checks: PASS, scan shift, reset X and SLVT share of $(FINAL_NETLIST)"

# ------------------------------------------------------------------------------
# Each check must reject its bad input
# ------------------------------------------------------------------------------
# Copies of the final netlist in which chain 5 loses its flop at position 700
# and the write address flag loads its own output, so it never resets and
# leaves s_axil_awready unknown. Of the two small netlists, the first has
# three SLVT cells in eight and must fail, the second has one in eight and
# SLVT fill and must pass.
FINAL_BAD       = $(FINAL_CHECKS)/bad
FINAL_BROKEN   := 5 700
NO_RESET_FLOP  := u_regs.address_held$$_SDFF_PP0_
VT_OVER_LIMIT  := tests/vt/over_limit.v
VT_FILL        := tests/vt/fill_not_counted.v

final-checks-fail:
	$(require_sim)
	rm -rf $(FINAL_BAD)
	mkdir -p $(FINAL_BAD)
	python3 tests/scan/break_chain.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	    --chain $(word 1,$(FINAL_BROKEN)) --position $(word 2,$(FINAL_BROKEN)) --out $(FINAL_BAD)/broken_chain.v
	python3 tests/xcheck/drop_reset.py --netlist $(FINAL_NETLIST) --instance '$(NO_RESET_FLOP)' \
	    --out $(FINAL_BAD)/no_reset.v
	@status=0; \
	if python3 scripts/scan_shift.py --netlist $(FINAL_BAD)/broken_chain.v --chains $(FINAL_CHAINS) \
	        --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(FINAL_BAD)/scan > $(FINAL_BAD)/scan.txt 2>&1; then \
	    echo "scan shift passed a broken chain of the final netlist"; status=1; \
	elif ! grep -q "SCAN CHAIN $(word 1,$(FINAL_BROKEN)) .* FAIL$$" $(FINAL_BAD)/scan.txt \
	        || [ $$(grep -c "SCAN CHAIN .* PASS$$" $(FINAL_BAD)/scan.txt) -ne 15 ]; then \
	    echo "scan shift failed, but not on chain $(word 1,$(FINAL_BROKEN)) alone:"; tail -20 $(FINAL_BAD)/scan.txt; status=1; \
	else \
	    echo "scan shift rejects the broken chain of the final netlist:"; \
	    grep "SCAN CHAIN $(word 1,$(FINAL_BROKEN)) " $(FINAL_BAD)/scan.txt; \
	fi; \
	if python3 scripts/xcheck.py --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --netlist $(FINAL_BAD)/no_reset.v \
	        --out $(FINAL_BAD)/xcheck > $(FINAL_BAD)/xcheck.txt 2>&1; then \
	    echo "xcheck passed the final netlist without the write address reset"; status=1; \
	elif ! grep -q "XCHECK SIGNAL s_axil_awready .* FAIL$$" $(FINAL_BAD)/xcheck.txt; then \
	    echo "xcheck failed, but not on s_axil_awready:"; tail -20 $(FINAL_BAD)/xcheck.txt; status=1; \
	else \
	    echo "xcheck rejects the final netlist without the write address reset:"; \
	    grep "XCHECK SIGNAL s_axil_awready" $(FINAL_BAD)/xcheck.txt; \
	fi; \
	if python3 scripts/vt_share.py --netlist $(VT_OVER_LIMIT) > $(FINAL_BAD)/vt_over.txt 2>&1; then \
	    echo "vt_share passed a netlist over the SLVT limit"; status=1; \
	elif ! grep -q "^vt_share: FAIL, SLVT 3 of 8 " $(FINAL_BAD)/vt_over.txt; then \
	    echo "vt_share failed, but not on the share:"; cat $(FINAL_BAD)/vt_over.txt; status=1; \
	else \
	    echo "vt_share rejects the netlist over the SLVT limit:"; cat $(FINAL_BAD)/vt_over.txt; \
	fi; \
	if ! python3 scripts/vt_share.py --netlist $(VT_FILL) > $(FINAL_BAD)/vt_fill.txt 2>&1 \
	        || ! grep -q "^vt_share: PASS, SLVT 1 of 8 " $(FINAL_BAD)/vt_fill.txt; then \
	    echo "vt_share counted the SLVT fill:"; cat $(FINAL_BAD)/vt_fill.txt; status=1; \
	else \
	    echo "vt_share leaves the SLVT fill out:"; cat $(FINAL_BAD)/vt_fill.txt; \
	fi; \
	exit $$status
