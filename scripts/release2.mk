# RELEASE 2.0
# Release 2.0 is built by the whole flow from synthesis on, from its own
# source tree (rtl2/) and flow settings (flow/release2.tcl), in a build
# folder of its own. Floorplan, SRAM places, power grid and pin places come
# from the same scripts as release 1.0.

$(if $(DESIGN),,$(error scripts/release2.mk must be included after the settings of the Makefile))

R2_DIR        := $(BUILD)/release2
R2_RTL_LIST   := rtl2/files.f
R2_SETTINGS   := flow/release2.tcl
# The signal pins are placed as in release 1.0's final DEF.
R2_PIN_DEF    := $(FINAL_DEF)
R2_VARS        = BUILD=$(R2_DIR) RTL_LIST=$(R2_RTL_LIST) FLOW_SETTINGS=$(R2_SETTINGS) FLOW_PIN_DEF=$(R2_PIN_DEF)

R2_FINAL_DIR  := $(R2_DIR)/final
R2_FINAL_DEF  := $(R2_FINAL_DIR)/$(DESIGN).final.def
R2_FINAL_V    := $(R2_FINAL_DIR)/$(DESIGN).final.v
R2_FINAL_GDS  := $(R2_FINAL_DIR)/$(DESIGN).final.gds
R2_NETLIST    := $(R2_DIR)/synth/$(DESIGN).synth.v
R2_CHAINS     := $(R2_DIR)/place/$(DESIGN).chains.json
R2_PLACE_DEF  := $(R2_DIR)/place/$(DESIGN).place.def
R2_ECO_DB     := $(R2_DIR)/eco/$(DESIGN).eco.odb
R2_ECO_SPEF   := $(R2_DIR)/eco/$(DESIGN).eco.spef

.PHONY: release2 release2-synth release2-place release2-cts release2-grt

# FLOW
# Each target runs the stages of the Makefile up to its own in the release
# 2.0 build folder.
release2: $(R2_PIN_DEF)
	@$(MAKE) --no-print-directory gds $(R2_VARS)
	@echo "release 2.0 layout: $(R2_FINAL_DEF), $(R2_FINAL_V), $(R2_FINAL_GDS), chain description $(R2_CHAINS)"

release2-synth release2-place release2-cts release2-grt: release2-%: $(R2_PIN_DEF)
	@$(MAKE) --no-print-directory $* $(R2_VARS)

# CHECKS
# The project's clock and scan checks on the placed layout with its clock
# tree, before routing, and the clock, cell and scan checks on the final one.
# The placed layout's clock check reads the clock tree stage's database, as
# the flow does. Its DEF reads the same, since the check sets the routing
# layers that a DEF does not carry (runs/clock_skew_2.0.rst).
.PHONY: release2-checks-placed release2-checks release2-checks-placed-bad

R2_CTS_DB := $(R2_DIR)/cts/$(DESIGN).cts.odb

release2-checks-placed:
	@test -f $(R2_CTS_DB) || { echo "$(R2_CTS_DB) is missing, run make release2 first"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks $(R2_VARS) CLOCK_DEF=$(R2_CTS_DB) CLOCK_SPEF= \
	  BUDGET_DIR=$(R2_DIR)/checks/placed || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-scan $(R2_VARS) SCAN_NETLIST=$(R2_DIR)/place/$(DESIGN).place.v \
	  CHECK_DIR=$(R2_DIR)/checks/placed || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "placed layout of release 2.0 failed:$$failed"; exit 1; fi

# The clock check must fail on the broken tree when it reads a database.
release2-checks-placed-bad:
	@test -f $(R2_CTS_DB) || { echo "$(R2_CTS_DB) is missing, run make release2 first"; exit 1; }
	@$(MAKE) --no-print-directory check-clocks-bad $(R2_VARS) CLOCK_DEF=$(R2_CTS_DB) BUDGET_DIR=$(R2_DIR)/checks/placed

release2-checks:
	@test -f $(R2_FINAL_DEF) || { echo "$(R2_FINAL_DEF) is missing, run make release2 first"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks $(R2_VARS) BUDGET_DIR=$(R2_DIR)/checks/final || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-cells $(R2_VARS) BUDGET_DIR=$(R2_DIR)/checks/final || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory check-scan $(R2_VARS) SCAN_NETLIST=$(R2_FINAL_V) CHECK_DIR=$(R2_DIR)/checks/final \
	  || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "final layout of release 2.0 failed:$$failed"; exit 1; fi

# SHIFT SIMULATION AND SCAN PROTOCOL
# The unit-delay run through every chain of the final netlist, the matrix of
# annotated runs and the protocol windows of release 2.0's own protocol file.
R2_SCAN_VARS = $(R2_VARS) SCAN_NETLIST=$(R2_FINAL_V) SCAN_PROTOCOL=doc/scan_protocol_2.0.json

.PHONY: release2-scan-sim release2-scan-sim-matrix release2-scan-protocol-check

release2-scan-sim release2-scan-sim-matrix release2-scan-protocol-check: release2-%:
	@$(MAKE) --no-print-directory $* $(R2_SCAN_VARS)

# HAND-OFF VIEWS
# Written from the release 2.0 layout, with the abstract and timing models
# committed in views/2.0.
.PHONY: release2-views release2-views-update release2-check-views

release2-views release2-views-update: release2-%:
	@$(MAKE) --no-print-directory $* $(R2_VARS) VIEWS_COMMITTED=views/2.0

release2-check-views: release2-views
	@failed=""; \
	for check in check-views-lef check-views-liberty check-views-sdc; do \
	  $(MAKE) --no-print-directory $$check $(R2_VARS) VIEWS_COMMITTED=views/2.0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views of release 2.0 failed:$$failed"; exit 1; fi

# SIGN-OFF RUNS
# Whole runs of both workloads on the release 2.0 configuration.
.PHONY: signoff-r2-func signoff-r2-shift

signoff-r2-func signoff-r2-shift: signoff-r2-%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF_CMD) run signoff/$(DESIGN)_r2.toml -D workload=$* -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(DESIGN)_r2-$* > $(BUILD)/signoff/$(DESIGN)_r2-$*.log 2>&1; \
	  tail -25 $(BUILD)/signoff/$(DESIGN)_r2-$*.log; \
	  grep -qE '^SIGNOFF (PASS|OPEN)' $(BUILD)/signoff/$(DESIGN)_r2-$*.log

# FOUR-STATE RESET CHECK
# Control outputs of the release 2.0 RTL must be known once reset has acted.
.PHONY: release2-xcheck

release2-xcheck:
	@$(MAKE) --no-print-directory xcheck SIM_RTL="$$(cat $(R2_RTL_LIST) | xargs)" SIM_DIR=$(R2_DIR)/tb-xcheck

# PICTURE
# The release 2.0 layout by unit, for its run record. It is committed, so it
# is made only on request.
R2_PICTURE := runs/release2.png

.PHONY: release2-picture

release2-picture: flow/layout_picture.py
	@test -f $(R2_FINAL_DEF) || { echo "$(R2_FINAL_DEF) is missing, run make release2 first"; exit 1; }
	$(KLAYOUT_CMD) -rd def_file=$(R2_FINAL_DEF) -rd png_file=$(R2_PICTURE) -rd design=$(DESIGN) -rd target=release2-picture \
	  -rd lefs="$(CELL_LEFS)" -rd image_width=2400 \
	  -r flow/layout_picture.py > $(R2_FINAL_DIR)/picture.log 2>&1 || (tail -20 $(R2_FINAL_DIR)/picture.log; false)
	@tail -1 $(R2_FINAL_DIR)/picture.log

# SRAM GATES
# Each SRAM's read and write gate must be an ICGx8DC, side by side, on one
# clock net, on the placed layout with its tree and on the final one.
.PHONY: release2-sram-gates-check release2-sram-gates-check-bad

release2-sram-gates-check:
	@python3 scripts/check_sram_gates.py $(R2_DIR)/cts/$(DESIGN).cts.def
	@python3 scripts/check_sram_gates.py $(R2_FINAL_DEF)

# The check must fail on release 1.0's layout, with one gate for both pins,
# and on a copy of release 2.0's with one write gate made an ICGx2.
release2-sram-gates-check-bad:
	@mkdir -p $(R2_DIR)/checks/bad
	@sed '0,/u_write_gate.u_icg ICGx8DC_ASAP7_75t_[A-Z]*/s//u_write_gate.u_icg ICGx2_ASAP7_75t_L/' \
	  $(R2_FINAL_DEF) > $(R2_DIR)/checks/bad/slow_gate.def
	@for def in $(FINAL_DEF) $(R2_DIR)/checks/bad/slow_gate.def; do \
	  if python3 scripts/check_sram_gates.py $$def > $(R2_DIR)/checks/bad/gates.log 2>&1; then \
	    echo "SRAM gate check passed $$def"; exit 1; fi; \
	  echo "PASS SRAM gate check fails on $$def: $$(grep -m1 '^FAIL' $(R2_DIR)/checks/bad/gates.log | cut -c1-120)"; \
	done
