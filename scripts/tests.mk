# TESTS
# Every testbench run in Verilator, then the four-state reset check in the
# simulator. Each run and the check count once in the closing line.
TEST_DIR = $(BUILD)/test

.PHONY: test check-reports check-reports-bad

test:
	@mkdir -p $(TEST_DIR)
	@$(MAKE) --no-print-directory bench 2>&1 | tee $(TEST_DIR)/bench.out; bench=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory xcheck 2>&1 | tee $(TEST_DIR)/xcheck.out; xcheck=$${PIPESTATUS[0]}; \
	passed=$$(grep -c '^PASS ' $(TEST_DIR)/bench.out); \
	failed=$$(grep -c '^FAIL ' $(TEST_DIR)/bench.out); \
	missing=$$(( $(words $(BENCH_RUNS)) - passed - failed )); \
	if [ $$bench -ne 0 ] && [ $$missing -gt 0 ]; then \
	  echo "FAIL bench: $$missing runs did not finish"; failed=$$((failed + missing)); fi; \
	if [ $$xcheck -eq 0 ]; then \
	  echo "PASS xcheck"; passed=$$((passed + 1)); else echo "FAIL xcheck"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# REPORTS
# Constraints from the early sign-off run, legality, supplies and routes
# from the layout checks, slack and router markers from the summary of the
# last routed stage. Rows of signoff/pending excuse slack and router markers.
REPORT_EARLY   ?= $(BUILD)/ci/early/report.json
REPORT_LAYOUT  ?=
REPORT_SUMMARY ?=
REPORT_NAMES   ?=

check-reports:
	tclsh scripts/check_reports.tcl --early $(REPORT_EARLY) \
	  $(if $(REPORT_LAYOUT),--layout $(REPORT_LAYOUT)) $(if $(REPORT_SUMMARY),--summary $(REPORT_SUMMARY)) \
	  $(if $(REPORT_NAMES),--names "$(REPORT_NAMES)")

# The check must fail on this case, which breaks every rule once.
check-reports-bad:
	@mkdir -p $(TEST_DIR)
	@if tclsh scripts/check_reports.tcl --early tests/cases/reports_bad.json --layout tests/cases/reports_bad.json \
	    --summary tests/cases/reports_bad_summary.rpt --pending /dev/null > $(TEST_DIR)/reports_bad.log; then \
	  echo "report check passed broken reports"; exit 1; \
	fi
	@tail -1 $(TEST_DIR)/reports_bad.log
	@grep -q '^reports: 0 passed' $(TEST_DIR)/reports_bad.log || { echo "a broken report passed"; exit 1; }

# Prints a variable of the Makefile for scripts: make -s print-PLACE_DEF
print-%:
	@echo '$($*)'
