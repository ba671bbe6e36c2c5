# RELEASE 3.0
# The 1.6 GHz speed grade: release 2.0's function on a core clock of 625 ps
# at SS. It is built by the whole flow from synthesis on, from its own source
# tree (rtl3/), flow settings (flow/release3.tcl) and constraints
# (constraints/mcp_top_r3.*.sdc, which set the core period and read release
# 2.0's), in a build folder of its own. Floorplan, SRAM places, power grid
# and pin places come from the same scripts as release 1.0.

$(if $(R2_DIR),,$(error scripts/release3.mk must be included after scripts/release2.mk))

R3_DIR        := $(BUILD)/release3
R3_RTL_LIST   := rtl3/files.f
R3_SETTINGS   := flow/release3.tcl
R3_SDC_STEM   := $(DESIGN)_r3
R3_SDC_VARS    = FUNC_SDC=constraints/$(R3_SDC_STEM).func.sdc SHIFT_SDC=constraints/$(R3_SDC_STEM).shift.sdc \
                 CAPT_SDC=constraints/$(R3_SDC_STEM).capture.sdc SDC_STEM=$(R3_SDC_STEM) \
                 SYNTH_SDC=constraints/$(R3_SDC_STEM).synth.sdc \
                 SDC_INCLUDES="$(foreach mode,func shift capture,constraints/$(DESIGN).$(mode).sdc)"
# The signal pins are placed as in release 1.0's final DEF.
R3_PIN_DEF    := $(FINAL_DEF)
R3_VARS        = BUILD=$(R3_DIR) RTL_LIST=$(R3_RTL_LIST) FLOW_SETTINGS=$(R3_SETTINGS) FLOW_PIN_DEF=$(R3_PIN_DEF) \
                 $(R3_SDC_VARS)

R3_FINAL_DIR  := $(R3_DIR)/final
R3_FINAL_DEF  := $(R3_FINAL_DIR)/$(DESIGN).final.def
R3_FINAL_V    := $(R3_FINAL_DIR)/$(DESIGN).final.v
R3_FINAL_GDS  := $(R3_FINAL_DIR)/$(DESIGN).final.gds
R3_NETLIST    := $(R3_DIR)/synth/$(DESIGN).synth.v
R3_PLACE_DEF  := $(R3_DIR)/place/$(DESIGN).place.def
R3_CHAINS     := $(R3_DIR)/place/$(DESIGN).chains.json

.PHONY: release3 release3-synth release3-place release3-cts release3-grt

# FLOW
release3: $(R3_PIN_DEF)
	@$(MAKE) --no-print-directory gds $(R3_VARS)
	@echo "release 3.0 layout: $(R3_FINAL_DEF), $(R3_FINAL_V), $(R3_FINAL_GDS), chain description $(R3_CHAINS)"

release3-synth release3-place release3-cts release3-grt: release3-%: $(R3_PIN_DEF)
	@$(MAKE) --no-print-directory $* $(R3_VARS)

# CHECKS
# The project's clock and scan checks on the placed layout with its clock
# tree, before routing, and the clock, cell and scan checks on the final one.
# The placed layout's clock check reads the clock tree stage's database, as
# the flow does. Its DEF reads the same, since the check sets the routing
# layers that a DEF does not carry (runs/clock_skew_2.0.rst).
.PHONY: release3-checks-placed release3-checks release3-checks-placed-bad

R3_CTS_DB := $(R3_DIR)/cts/$(DESIGN).cts.odb

release3-checks-placed:
	@test -f $(R3_CTS_DB) || { echo "$(R3_CTS_DB) is missing, run make release3 first"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks $(R3_VARS) CLOCK_DEF=$(R3_CTS_DB) CLOCK_SPEF= \
	  BUDGET_DIR=$(R3_DIR)/checks/placed || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-scan $(R3_VARS) SCAN_NETLIST=$(R3_DIR)/place/$(DESIGN).place.v \
	  CHECK_DIR=$(R3_DIR)/checks/placed || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "placed layout of release 3.0 failed:$$failed"; exit 1; fi

# The clock check must fail on the broken tree when it reads a database.
release3-checks-placed-bad:
	@test -f $(R3_CTS_DB) || { echo "$(R3_CTS_DB) is missing, run make release3 first"; exit 1; }
	@$(MAKE) --no-print-directory check-clocks-bad $(R3_VARS) CLOCK_DEF=$(R3_CTS_DB) BUDGET_DIR=$(R3_DIR)/checks/placed

release3-checks:
	@test -f $(R3_FINAL_DEF) || { echo "$(R3_FINAL_DEF) is missing, run make release3 first"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks $(R3_VARS) BUDGET_DIR=$(R3_DIR)/checks/final || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-cells $(R3_VARS) BUDGET_DIR=$(R3_DIR)/checks/final || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory check-scan $(R3_VARS) SCAN_NETLIST=$(R3_FINAL_V) CHECK_DIR=$(R3_DIR)/checks/final \
	  || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "final layout of release 3.0 failed:$$failed"; exit 1; fi

# SHIFT SIMULATION AND SCAN PROTOCOL
# The unit-delay run through every chain of the final netlist, the matrix of
# annotated runs and the protocol windows of release 3.0's own protocol file.
R3_SCAN_VARS = $(R3_VARS) SCAN_NETLIST=$(R3_FINAL_V) SCAN_PROTOCOL=doc/scan_protocol_3.0.json

.PHONY: release3-scan-sim release3-scan-sim-matrix release3-scan-protocol-check

release3-scan-sim release3-scan-sim-matrix release3-scan-protocol-check: release3-%:
	@$(MAKE) --no-print-directory $* $(R3_SCAN_VARS)

# HAND-OFF VIEWS
# Written from the release 3.0 layout, with the abstract and timing models
# committed in views/3.0.
.PHONY: release3-views release3-views-update release3-check-views

release3-views release3-views-update: release3-%:
	@$(MAKE) --no-print-directory $* $(R3_VARS) VIEWS_COMMITTED=views/3.0

release3-check-views: release3-views
	@failed=""; \
	for check in check-views-lef check-views-liberty check-views-sdc; do \
	  $(MAKE) --no-print-directory $$check $(R3_VARS) VIEWS_COMMITTED=views/3.0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views of release 3.0 failed:$$failed"; exit 1; fi

# SIGN-OFF RUNS
# Whole runs of both workloads on the release 3.0 configuration, with the
# speed grade's limits.
.PHONY: signoff-r3-func signoff-r3-shift

signoff-r3-func signoff-r3-shift: signoff-r3-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF_CMD) run signoff/$(DESIGN)_r3.toml -D workload=$* -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(DESIGN)_r3-$* > $(BUILD)/signoff/$(DESIGN)_r3-$*.log 2>&1; \
	  tail -25 $(BUILD)/signoff/$(DESIGN)_r3-$*.log; \
	  grep -qE '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff/$(DESIGN)_r3-$*.log

# WORST PATHS
# The worst paths of the release 3.0 layout with the parasitics of a whole
# sign-off run of its own (make signoff-r3-func by default), each edge and
# SRAM pin class included.
R3_PATHS_RUN ?= $(BUILD)/signoff/$(DESIGN)_r3-func

.PHONY: release3-worst-paths

release3-worst-paths:
	@$(MAKE) --no-print-directory worst-paths PATHS_DEF=$(R3_FINAL_DEF) PATHS_RUN=$(R3_PATHS_RUN) \
	  PATHS_OUT=runs/worst_paths_3.0.txt PATHS_CLASSES=1 SDC_STEM=$(R3_SDC_STEM)

# PICTURE
# The release 3.0 layout by unit, for its run record. It is committed, so it
# is made only on request.
R3_PICTURE := runs/release3.png

.PHONY: release3-picture

release3-picture: flow/layout_picture.py
	@test -f $(R3_FINAL_DEF) || { echo "$(R3_FINAL_DEF) is missing, run make release3 first"; exit 1; }
	$(KLAYOUT_CMD) -rd def_file=$(R3_FINAL_DEF) -rd png_file=$(R3_PICTURE) -rd design=$(DESIGN) -rd target=release3-picture \
	  -rd lefs="$(CELL_LEFS)" -rd image_width=2400 \
	  -r flow/layout_picture.py > $(R3_FINAL_DIR)/picture.log 2>&1 || (tail -20 $(R3_FINAL_DIR)/picture.log; false)
	@tail -1 $(R3_FINAL_DIR)/picture.log

# SRAM GATES
# Each SRAM's read and write gate must be an ICGx8DC, side by side, on one
# clock net, on the placed layout with its tree and on the final one.
.PHONY: release3-sram-gates-check release3-sram-gates-check-bad

release3-sram-gates-check:
	@python3 scripts/check_sram_gates.py $(R3_DIR)/cts/$(DESIGN).cts.def
	@python3 scripts/check_sram_gates.py $(R3_FINAL_DEF)

# The check must fail on release 1.0's layout, with one gate for both pins,
# and on a copy of release 3.0's with one write gate made an ICGx2.
release3-sram-gates-check-bad:
	@mkdir -p $(R3_DIR)/checks/bad
	@sed '0,/u_write_gate.u_icg ICGx8DC_ASAP7_75t_[A-Z]*/s//u_write_gate.u_icg ICGx2_ASAP7_75t_L/' \
	  $(R3_FINAL_DEF) > $(R3_DIR)/checks/bad/slow_gate.def
	@for def in $(FINAL_DEF) $(R3_DIR)/checks/bad/slow_gate.def; do \
	  if python3 scripts/check_sram_gates.py $$def > $(R3_DIR)/checks/bad/gates.log 2>&1; then \
	    echo "SRAM gate check passed $$def"; exit 1; fi; \
	  echo "PASS SRAM gate check fails on $$def: $$(grep -m1 '^FAIL' $(R3_DIR)/checks/bad/gates.log | cut -c1-120)"; \
	done

# SLACK BY CLASS
# $(call slack_classes,DATABASE,CONSTRAINTS,PROPAGATED,REPORT) writes the
# setup slack by class of a stage database in func at SS
# (flow/slack_classes.tcl).
define slack_classes
	@mkdir -p $(dir $(4))
	FLOW_DB_IN=$(1) FLOW_SDC=$(2) FLOW_OUT=$(basename $(4)) CLASSES_PROPAGATED=$(3) CLASSES_REPORT=$(4) \
	  $(LAYOUT_CMD) flow/slack_classes.tcl > $(basename $(4)).log 2>&1 || (tail -20 $(basename $(4)).log; false)
	@cat $(4)
endef

R3_FUNC_SDC := constraints/$(R3_SDC_STEM).func.sdc

.PHONY: release3-classes

release3-classes:
	$(call slack_classes,$(R3_DIR)/place/$(DESIGN).place.odb,$(R3_FUNC_SDC),0,$(R3_DIR)/place/classes.rpt)
	$(call slack_classes,$(R3_DIR)/cts/$(DESIGN).cts.odb,$(R3_FUNC_SDC),1,$(R3_DIR)/cts/classes.rpt)

# PLACED TRIAL
# Release 2.0's source tree at the speed grade's core period with release
# 3.0's flow settings, through the clock tree stage with its repairs, scan
# flops, clock gates, variation and uncertainty, in a build folder of its
# own. Its slack by class, and that of release 2.0's own placed layout at
# 690 ps, are the starting point of runs/speed_grade.rst.
R3_TRIAL_DIR  := $(BUILD)/release3-trial
R3_TRIAL_VARS  = BUILD=$(R3_TRIAL_DIR) RTL_LIST=$(R2_RTL_LIST) FLOW_SETTINGS=$(R3_SETTINGS) \
                 FLOW_PIN_DEF=$(R3_PIN_DEF) $(R3_SDC_VARS)

.PHONY: release3-trial

release3-trial: $(R3_PIN_DEF)
	@$(MAKE) --no-print-directory cts $(R3_TRIAL_VARS)
	$(call slack_classes,$(R3_TRIAL_DIR)/place/$(DESIGN).place.odb,$(R3_FUNC_SDC),0,$(R3_TRIAL_DIR)/place/classes.rpt)
	$(call slack_classes,$(R3_TRIAL_DIR)/cts/$(DESIGN).cts.odb,$(R3_FUNC_SDC),1,$(R3_TRIAL_DIR)/cts/classes.rpt)
	@test -f $(R2_DIR)/cts/$(DESIGN).cts.odb || { echo "$(R2_DIR)/cts/$(DESIGN).cts.odb is missing, run make release2 first"; exit 1; }
	$(call slack_classes,$(R2_DIR)/place/$(DESIGN).place.odb,$(FUNC_SDC),0,$(R3_TRIAL_DIR)/release2-690/place.rpt)
	$(call slack_classes,$(R2_DIR)/cts/$(DESIGN).cts.odb,$(FUNC_SDC),1,$(R3_TRIAL_DIR)/release2-690/cts.rpt)
