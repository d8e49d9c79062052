# ==============================================================================
# checks.mk  Scan shift, reset X and document checks
# ==============================================================================

CHECKS_DIR      ?= build/v
SCAN_NETLIST    ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAIN_FILE ?= $(BUILD)/scan_chains.txt
XCHECK_NETLIST  ?= $(SYNTH_NETLIST)
CHECKS_TIMEOUT  ?= 900

# The simulator command comes from the tools include
require_sim = @test -n "$(SIM)" || { echo "make $@: SIM (simulator command) is not set by $(TOOLS_MK)" >&2; exit 1; }

.PHONY: scan-sim xcheck checks-fail docs-check docs-check-fail

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-sim:
	$(require_sim)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	    --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(CHECKS_DIR)/scan

# ------------------------------------------------------------------------------
# Reset X check, RTL then synthesized netlist
# ------------------------------------------------------------------------------
xcheck:
	$(require_sim)
	@status=0; \
	python3 scripts/xcheck.py --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) \
	    --out $(CHECKS_DIR)/xcheck_rtl || status=1; \
	python3 scripts/xcheck.py --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) \
	    --netlist $(XCHECK_NETLIST) --out $(CHECKS_DIR)/xcheck_netlist || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Each check must reject its bad input
# ------------------------------------------------------------------------------
# Chain 5 loses the flop at position 700 and the register slave's write
# address flag loses its reset, which leaves s_axil_awready unknown.
BAD_DIR     := $(CHECKS_DIR)/bad
BROKEN_PATH := 5 700
RTL_PATCH   := tests/xcheck/awready_no_reset.patch

checks-fail:
	$(require_sim)
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	    --chain $(word 1,$(BROKEN_PATH)) --position $(word 2,$(BROKEN_PATH)) --out $(BAD_DIR)/broken_chain.v
	cp -r rtl $(BAD_DIR)/rtl
	patch -d $(BAD_DIR) -p1 --no-backup-if-mismatch < $(RTL_PATCH)
	@status=0; \
	if python3 scripts/scan_shift.py --netlist $(BAD_DIR)/broken_chain.v --chains $(SCAN_CHAIN_FILE) \
	        --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --out $(BAD_DIR)/scan > $(BAD_DIR)/scan.txt 2>&1; then \
	    echo "scan-sim passed a broken chain"; status=1; \
	elif ! grep -q "SCAN CHAIN $(word 1,$(BROKEN_PATH)) .* FAIL$$" $(BAD_DIR)/scan.txt \
	        || [ $$(grep -c "SCAN CHAIN .* PASS$$" $(BAD_DIR)/scan.txt) -ne 15 ]; then \
	    echo "scan-sim failed, but not on chain $(word 1,$(BROKEN_PATH)) alone:"; tail -20 $(BAD_DIR)/scan.txt; status=1; \
	else \
	    echo "scan-sim rejects the broken chain:"; grep "SCAN CHAIN $(word 1,$(BROKEN_PATH)) " $(BAD_DIR)/scan.txt; \
	fi; \
	if python3 scripts/xcheck.py --simulator "$(SIM)" --timeout $(CHECKS_TIMEOUT) --rtl-root $(BAD_DIR) \
	        --out $(BAD_DIR)/xcheck > $(BAD_DIR)/xcheck.txt 2>&1; then \
	    echo "xcheck passed RTL without the write address reset"; status=1; \
	elif ! grep -q "XCHECK SIGNAL s_axil_awready .* FAIL$$" $(BAD_DIR)/xcheck.txt; then \
	    echo "xcheck failed, but not on s_axil_awready:"; tail -20 $(BAD_DIR)/xcheck.txt; status=1; \
	else \
	    echo "xcheck rejects the RTL without the write address reset:"; grep "XCHECK SIGNAL s_axil_awready" $(BAD_DIR)/xcheck.txt; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Documents, every parser warning or error fails
# ------------------------------------------------------------------------------
# The shell expands the patterns, so a folder without documents fails on its
# unexpanded name.
DOCS     ?= README.rst doc/*.rst runs/*.rst tools/README.rst tb/README.rst
DOCS_BAD := tests/docs/bad.rst
DOCS_OUT := $(CHECKS_DIR)/docs

docs-check:
	python3 scripts/check_docs.py $(DOCS)

# The bad document has a table with text in a column margin and a short title
# overline, and must fail on both
docs-check-fail:
	@mkdir -p $(DOCS_OUT)
	@if python3 scripts/check_docs.py $(DOCS_BAD) > $(DOCS_OUT)/bad.txt 2>&1; then \
	    echo "docs-check passed $(DOCS_BAD)"; cat $(DOCS_OUT)/bad.txt; exit 1; \
	elif ! grep -q "^$(DOCS_BAD):[0-9]*: (ERROR/3) Malformed table. Text in column margin" $(DOCS_OUT)/bad.txt \
	        || ! grep -q "^$(DOCS_BAD):[0-9]*: (WARNING/2) Title overline too short" $(DOCS_OUT)/bad.txt; then \
	    echo "docs-check failed, but not on the table margin and the title overline:"; cat $(DOCS_OUT)/bad.txt; exit 1; \
	else \
	    echo "docs-check rejects $(DOCS_BAD):"; grep "^$(DOCS_BAD):" $(DOCS_OUT)/bad.txt; \
	fi
