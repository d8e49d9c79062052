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

# ------------------------------------------------------------------------------
# Output throughput on the throughput cases (tests/cases/tput_*, written by
# model/gen_throughput.py): the bench built as tb/run_bench.sh builds it, the
# test throughput on every case at full rate, a table and the verdict
# against 256 cycles a block, OPEN while signoff/pending holds the own-key
# row throughput_cases. The bad inputs: the pending list without that
# row, judged on the same logs, which must fail on the cases over 256 (with
# no such row in the pending list, a limit of 255, below any figure); and
# case tput_first2 with one expected output beat changed, which must fail
# the bench whatever the pending list holds.
# ------------------------------------------------------------------------------
THROUGHPUT_OUT   ?= build/throughput
THROUGHPUT_JOBS  ?= 4
THROUGHPUT_BENCH := $(THROUGHPUT_OUT)/obj/mcdi_tb
THROUGHPUT_RUN    = python3 scripts/throughput.py --bench $(THROUGHPUT_BENCH) --cases tests/cases \
                        --out $(THROUGHPUT_OUT) --jobs $(THROUGHPUT_JOBS)

.PHONY: throughput throughput-bench throughput-fail

# Built again only when the RTL, the models or the bench change
$(THROUGHPUT_BENCH): $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv) tb/mcdi_tb.sv tb/run_bench.sh
	OUT=$(THROUGHPUT_OUT) BUILD_ONLY=1 tb/run_bench.sh

throughput-bench: $(THROUGHPUT_BENCH)

throughput: throughput-bench
	$(THROUGHPUT_RUN) --pending signoff/pending

throughput-fail: throughput-bench
	@mkdir -p $(THROUGHPUT_OUT)
	@grep -v '^throughput_cases[[:space:]]' signoff/pending > $(THROUGHPUT_OUT)/pending_without || true
	@limit=256; grep -q '^throughput_cases[[:space:]]' signoff/pending || limit=255; \
	if $(THROUGHPUT_RUN) --reuse --limit $$limit --pending $(THROUGHPUT_OUT)/pending_without \
	        > $(THROUGHPUT_OUT)/fail.txt 2>&1; then \
	    cat $(THROUGHPUT_OUT)/fail.txt; echo "make throughput passed without the pending row (limit $$limit)"; exit 1; \
	elif ! grep -q "^THROUGHPUT FAIL: .* holds no row throughput_cases" $(THROUGHPUT_OUT)/fail.txt; then \
	    cat $(THROUGHPUT_OUT)/fail.txt; echo "make throughput failed, but not on the cases over the limit"; exit 1; \
	else \
	    echo "make throughput rejects the cases over $$limit cycles a block without the pending row:"; \
	    grep -e "is over" -e "^THROUGHPUT FAIL" $(THROUGHPUT_OUT)/fail.txt; \
	fi
	@rm -rf $(THROUGHPUT_OUT)/bad && mkdir -p $(THROUGHPUT_OUT)/bad && cp -r tests/cases/tput_first2 $(THROUGHPUT_OUT)/bad/
	@python3 -c "import sys; p = sys.argv[1]; lines = open(p).read().split(chr(10)); \
	    lines[1000] = format(int(lines[1000], 16) ^ 1, '020x'); open(p, 'w').write(chr(10).join(lines))" \
	    $(THROUGHPUT_OUT)/bad/tput_first2/out.hex
	@if python3 scripts/throughput.py --bench $(THROUGHPUT_BENCH) --cases $(THROUGHPUT_OUT)/bad \
	        --out $(THROUGHPUT_OUT)/bad/logs --pending signoff/pending > $(THROUGHPUT_OUT)/bad.txt 2>&1; then \
	    cat $(THROUGHPUT_OUT)/bad.txt; echo "make throughput passed a case with a wrong output beat"; exit 1; \
	elif ! grep -q "^FAIL tput_first2: the bench run did not pass" $(THROUGHPUT_OUT)/bad.txt \
	        || ! grep -q "^MISMATCH output beat 999 " $(THROUGHPUT_OUT)/bad/logs/tput_first2.log; then \
	    cat $(THROUGHPUT_OUT)/bad.txt; echo "make throughput failed, but not on the wrong output beat"; exit 1; \
	else \
	    echo "make throughput rejects a case with a wrong output beat, pending row or not:"; \
	    grep "^MISMATCH" $(THROUGHPUT_OUT)/bad/logs/tput_first2.log; \
	fi

# One whole 1080i field of natural video (30 tile jobs of 34 block rows),
# not committed: the case is written under the build folder (about 46 MB)
# and the bench is built to hold 2^20 beats
FIELD_OUT   ?= build/throughput-field
FIELD_BENCH := $(FIELD_OUT)/obj/mcdi_tb
FIELD_CASE  := $(FIELD_OUT)/cases/tput_field1080/cfg.hex

.PHONY: throughput-field

$(FIELD_BENCH): $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv) tb/mcdi_tb.sv tb/run_bench.sh
	OUT=$(FIELD_OUT) BUILD_ONLY=1 VFLAGS="+define+TB_BEATS_LOG2=20" tb/run_bench.sh

$(FIELD_CASE): model/gen_throughput.py model/gen_cases.py model/mcdi_model.py model/content.py
	python3 model/gen_throughput.py --out $(FIELD_OUT)/cases --only tput_field1080

throughput-field: $(FIELD_BENCH) $(FIELD_CASE)
	python3 scripts/throughput.py --bench $(FIELD_BENCH) --cases $(FIELD_OUT)/cases --out $(FIELD_OUT) \
	    --jobs 1 --pending signoff/pending
