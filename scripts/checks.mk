# FINAL LAYOUT
FINAL_DEF    ?= $(BUILD)/final/$(DESIGN).final.def
FINAL_V      ?= $(BUILD)/final/$(DESIGN).final.v
FINAL_GDS    ?= $(BUILD)/final/$(DESIGN).final.gds
FINAL_SPEF   ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).final.spef $(BUILD)/eco/$(DESIGN).eco.spef))
BUDGET_DIR    = $(BUILD)/budgets

.PHONY: check-clocks check-clocks-bad check-cells check-cells-bad signoff signoff-func signoff-shift

# A check passes when its session ends well and its report closes on no
# failure. A session that stops early leaves the report without that line,
# and the end of its log is shown.
define report_passed
[ $$status -eq 0 ] && tail -1 $(1).rpt | grep -q ' passed, 0 failed$$'
endef

define show_stop
tail -1 $(1).rpt | grep -q ' passed, [0-9]* failed$$' || { echo "$(1).log ends:"; tail -3 $(1).log; }
endef

# PENDING ROWS
# The project's own misses stand in signoff/pending under keys without a
# colon: the failing item's name with its spaces as underscores. A session
# whose every failure has a row counts as listed, not passed.
PENDING ?= signoff/pending

define pending_row
awk -v key="$(1)" '$$1 == key { found = 1 } END { exit !found }' $(PENDING) 2>/dev/null
endef

# CLOCK TREES
# One session for each corner and mode, all nine side by side, each on one
# thread. The SPEF of the final layout is read
# where there is one. Otherwise the parasitics are extracted from the routed
# wires, or estimated from the placement.
CLOCK_DEF     ?= $(FINAL_DEF)
CLOCK_SPEF    ?= $(if $(filter $(FINAL_DEF),$(CLOCK_DEF)),$(FINAL_SPEF))
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift capture

check-clocks:
	@mkdir -p $(BUDGET_DIR)/clocks
	@rm -f $(BUDGET_DIR)/clocks/*
	@for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    run=$(BUDGET_DIR)/clocks/$$mode-$$corner; \
	    ( CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_REPORT=$$run.rpt $(LAYOUT_CMD) scripts/check_clocks.tcl > $$run.log 2>&1; \
	      echo $$? > $$run.status ) & \
	  done; \
	done; \
	wait
	@passed=0; listed=0; failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    run=$(BUDGET_DIR)/clocks/$$mode-$$corner; \
	    status=$$(cat $$run.status 2>/dev/null || echo 1); \
	    touch $$run.rpt; cat $$run.rpt; \
	    $(call show_stop,$$run); \
	    unlisted=$$(grep '^FAIL ' $$run.rpt | sed 's/^FAIL \([^:]*\):.*/\1/; s/ /_/g' | \
	      while read key; do $(call pending_row,$$key) || echo $$key; done); \
	    if $(call report_passed,$$run); then \
	      passed=$$((passed + 1)); \
	    elif [ $$status -eq 1 ] && tail -1 $$run.rpt | grep -q ' passed, [1-9][0-9]* failed$$' \
	        && [ -z "$$unlisted" ]; then \
	      listed=$$((listed + 1)); \
	    else \
	      failed=$$((failed + 1)); \
	    fi; \
	    echo; \
	  done; \
	done; \
	grep '^FAIL' $(BUDGET_DIR)/clocks/*.rpt | sed 's|^.*/||; s|\.rpt:| |'; \
	echo "clock check sessions: $$passed passed, $$listed failed only on rows of $(PENDING), $$failed failed"; \
	test $$failed -eq 0

# The broken tree must fail each rule that it breaks.
CLOCK_CASE   := tests/cases/clocks_bad.tcl
CLOCK_MISSES := 'FAIL func core insertion' 'FAIL func core skew' 'FAIL stagger gap 1 to 2' 'FAIL clock slew'

check-clocks-bad:
	@mkdir -p $(BUDGET_DIR)/clocks-bad
	@rm -f $(BUDGET_DIR)/clocks-bad/*
	@for run in func:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; out=$(BUDGET_DIR)/clocks-bad/$$mode-$$corner; \
	  if CHECK_DEF=$(CLOCK_DEF) CHECK_CASE=$(CLOCK_CASE) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_REPORT=$$out.rpt $(LAYOUT_CMD) scripts/check_clocks.tcl > $$out.log 2>&1; then \
	    echo "clock check passed a broken tree in $$mode at $$corner"; exit 1; \
	  fi; \
	  touch $$out.rpt; grep -E '^(Clock check|FAIL|[0-9]+ passed)' $$out.rpt; \
	done
	@for miss in $(CLOCK_MISSES); do \
	  cat $(BUDGET_DIR)/clocks-bad/*.rpt | grep -q "^$$miss" || { echo "not caught: $$miss"; exit 1; }; \
	done

# CELL MIX
CELLS_DEF    ?= $(FINAL_DEF)
CELLS_MISSES := 'FAIL hold buffer area' 'FAIL SLVT share'
# The second case holds an edge balance hold cell, which alone is over the
# limit, and a buffer under a name of no listed step.
CELLS_NAME_MISSES := 'FAIL hold buffer area' 'FAIL inserted buffers of known steps'

check-cells:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/cells.rpt
	@CHECK_DEF=$(CELLS_DEF) CHECK_REPORT=$(BUDGET_DIR)/cells.rpt \
	  $(LAYOUT_CMD) scripts/check_cells.tcl > $(BUDGET_DIR)/cells.log 2>&1; \
	  status=$$?; \
	  touch $(BUDGET_DIR)/cells.rpt; cat $(BUDGET_DIR)/cells.rpt; \
	  $(call show_stop,$(BUDGET_DIR)/cells); \
	  $(call report_passed,$(BUDGET_DIR)/cells)

check-cells-bad:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/cells-bad.rpt
	@if CHECK_DEF=tests/cases/cells_bad.def CHECK_REPORT=$(BUDGET_DIR)/cells-bad.rpt \
	    $(LAYOUT_CMD) scripts/check_cells.tcl > $(BUDGET_DIR)/cells-bad.log 2>&1; then \
	  echo "cell check passed a layout full of hold buffers and SLVT cells"; exit 1; \
	fi
	@touch $(BUDGET_DIR)/cells-bad.rpt; grep -E '^(FAIL|[0-9]+ passed)' $(BUDGET_DIR)/cells-bad.rpt
	@for miss in $(CELLS_MISSES); do \
	  grep -q "^$$miss" $(BUDGET_DIR)/cells-bad.rpt || { echo "not caught: $$miss"; exit 1; }; \
	done
	@rm -f $(BUDGET_DIR)/cells-names.rpt
	@if CHECK_DEF=tests/cases/cells_hold_names.def CHECK_REPORT=$(BUDGET_DIR)/cells-names.rpt \
	    $(LAYOUT_CMD) scripts/check_cells.tcl > $(BUDGET_DIR)/cells-names.log 2>&1; then \
	  echo "cell check passed a layout whose hold cells are not named hold"; exit 1; \
	fi
	@touch $(BUDGET_DIR)/cells-names.rpt; grep -E '^(FAIL|[0-9]+ passed)' $(BUDGET_DIR)/cells-names.rpt
	@for miss in $(CELLS_NAME_MISSES); do \
	  grep -q "^$$miss" $(BUDGET_DIR)/cells-names.rpt || { echo "not caught: $$miss"; exit 1; }; \
	done

# SIGN-OFF
# make signoff builds and signs off the current release, release 3.0, and
# the earlier ones on request (SIGNOFF_RELEASES="1.0 1.1 2.0 3.0"). The layout
# and the views, which sign-off compares with the committed ones, are built
# first. Every step then runs even when one before it fails, and a release is
# signed off only when both workloads give SIGNOFF PASS and every check of
# our own passes or fails only on rows of the pending list. The annotated
# shift simulations, their broken case and the timing model check run here
# and not in CI, since they take the most time.
SIGNOFF_JOBS     ?= 4
SIGNOFF_RELEASES ?= 3.0

TOP_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# Release 1.0: the scan check and the shift simulation take the final netlist.
SIGNOFF_BUILD_1.0 := $(FINAL_GDS) $(FINAL_DEF) $(FINAL_V) views
SIGNOFF_STEPS_1.0 := signoff-func signoff-shift check-clocks check-cells check-scan scan-sim scan-sim-annotated \
                     scan-sim-broken-annotated scan-protocol-check check-views-lef check-views-liberty \
                     check-views-sdc
SIGNOFF_VARS_1.0  := SCAN_NETLIST=$(FINAL_V)

# Release 1.1 is the ECO stage on the release 1.0 database, with its own
# views, sign-off configuration and checks.
SIGNOFF_BUILD_1.1 := $(FINAL_DEF) $(FINAL_V) eco-src link-disable link-disable-views
SIGNOFF_STEPS_1.1 := signoff-eco-func signoff-eco-shift link-disable-checks link-disable-scan-sim \
                     link-disable-scan-sim-matrix link-disable-scan-protocol-check link-disable-check-views \
                     link-disable-equiv link-disable-frozen-check

# Release 2.0 is a whole layout of its own, whose bench is release 1.1's.
SIGNOFF_BUILD_2.0 := eco-src release2 release2-views
SIGNOFF_STEPS_2.0 := signoff-r2-func signoff-r2-shift release2-checks-placed release2-checks release2-scan-sim \
                     release2-scan-sim-matrix release2-scan-protocol-check release2-check-views release2-equiv \
                     release2-sram-gates-check \
                     release2-rtl-equiv

# Release 3.0, the 1.6 GHz speed grade, is a whole layout of its own with
# release 2.0's bench. Its steps also compare the final DEFs of the three
# earlier releases with their checksums, so those are built as well.
SIGNOFF_BUILD_3.0 := eco-src release3 release3-views link-disable release2
SIGNOFF_STEPS_3.0 := signoff-r3-func signoff-r3-shift release3-checks-placed release3-checks release3-scan-sim \
                     release3-scan-sim-matrix release3-scan-protocol-check release3-check-views release3-equiv \
                     release3-sram-gates-check release3-rtl-equiv release-defs-check

signoff:
	@failed=""; \
	for release in $(SIGNOFF_RELEASES); do \
	  case $$release in \
	    1.0) build="$(SIGNOFF_BUILD_1.0)"; steps="$(SIGNOFF_STEPS_1.0)"; vars="$(SIGNOFF_VARS_1.0)";; \
	    1.1) build="$(SIGNOFF_BUILD_1.1)"; steps="$(SIGNOFF_STEPS_1.1)"; vars="";; \
	    2.0) build="$(SIGNOFF_BUILD_2.0)"; steps="$(SIGNOFF_STEPS_2.0)"; vars="";; \
	    3.0) build="$(SIGNOFF_BUILD_3.0)"; steps="$(SIGNOFF_STEPS_3.0)"; vars="";; \
	    *) echo "no release $$release"; exit 1;; \
	  esac; \
	  echo "==== release $$release"; \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$build || { failed="$$failed $$release:build"; continue; }; \
	  for step in $$steps; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$step $$vars || failed="$$failed $$release:$$step"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "NOT SIGNED OFF, failed:$$failed"; exit 1; fi; \
	open=$$(awk '!/^#/ && NF { printf " %s", $$1 }' $(PENDING) 2>/dev/null); \
	if [ -n "$$open" ]; then echo "SIGNOFF PASS or OPEN for both workloads of release $(SIGNOFF_RELEASES), open in $(PENDING):$$open"; \
	else echo "SIGNED OFF"; fi

# A whole sign-off run takes much memory, so the two workloads run one after
# the other.
signoff-func signoff-shift: signoff-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF_CMD) run signoff/$(DESIGN).toml -D workload=$* -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(DESIGN)-$* > $(BUILD)/signoff/$(DESIGN)-$*.log 2>&1; \
	  tail -25 $(BUILD)/signoff/$(DESIGN)-$*.log; \
	  grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$(DESIGN)-$*.log

# The same for release 1.1, whose configuration names its layout under
# build/link_disable. Its runs pass with SIGNOFF OPEN only for rows of the
# pending list.
signoff-eco-func signoff-eco-shift: signoff-eco-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF_CMD) run signoff/$(DESIGN)_eco.toml -D workload=$* -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(DESIGN)_eco-$* > $(BUILD)/signoff/$(DESIGN)_eco-$*.log 2>&1; \
	  tail -25 $(BUILD)/signoff/$(DESIGN)_eco-$*.log; \
	  grep -qE '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff/$(DESIGN)_eco-$*.log

# FROZEN RELEASES
# Releases 1.0, 1.1 and 2.0 must rebuild their final DEFs exactly from their
# sources, whatever later releases change in the shared scripts.
RELEASE_DEFS := tests/release_defs.sha256

.PHONY: release-defs-check release-defs-check-bad

release-defs-check:
	@sha256sum --check --strict $(RELEASE_DEFS)

# The check must fail on a list whose release 1.0 checksum is one digit off.
release-defs-check-bad:
	@mkdir -p $(BUILD)/release-defs
	@sed '1s/^./0/;1s/^00/1/' $(RELEASE_DEFS) > $(BUILD)/release-defs/bad.sha256
	@if cmp -s $(RELEASE_DEFS) $(BUILD)/release-defs/bad.sha256; then echo "the broken list equals the real one"; exit 1; fi
	@if sha256sum --check --strict $(BUILD)/release-defs/bad.sha256 > $(BUILD)/release-defs/bad.log 2>&1; then \
	  echo "release DEF check passed a wrong checksum"; exit 1; fi
	@grep FAILED $(BUILD)/release-defs/bad.log
