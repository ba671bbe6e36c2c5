# HAND-OFF TABLES AND PICTURES
# The tables and pictures under doc/handoff/ are committed, so they are made
# only on request. They read a built final layout (LAYOUT_BUILD) and two
# sign-off runs, and build nothing: a missing input is an error.

$(if $(DESIGN),,$(error scripts/handoff.mk must be included after the settings of the Makefile))

HANDOFF_DOC    := doc/handoff
HANDOFF_DIR    := $(BUILD)/handoff
LAYOUT_BUILD   ?= $(BUILD)
HANDOFF_DEF    := $(LAYOUT_BUILD)/final/$(DESIGN).final.def
HANDOFF_V      := $(LAYOUT_BUILD)/final/$(DESIGN).final.v
HANDOFF_CHAINS := $(LAYOUT_BUILD)/place/$(DESIGN).chains.json
FLOOR_LOG      := $(LAYOUT_BUILD)/floorplan/floorplan.log
CLOCK_REPORTS  := $(LAYOUT_BUILD)/budgets/clocks
FUNC_RUN       ?= $(BUILD)/signoff/$(DESIGN)-func
SHIFT_RUN      ?= $(BUILD)/signoff/$(DESIGN)-shift
POWER_CORNERS  := SS TT FF

.PHONY: handoff-docs handoff-bad pin-sides pin-sides-bad clock-table clock-table-bad bump-map bump-map-bad \
        scan-reach scan-reach-bad power-handoff

handoff-docs: pin-sides clock-table bump-map scan-reach power-handoff
handoff-bad: pin-sides-bad clock-table-bad bump-map-bad scan-reach-bad

need_files = @for file in $(1); do test -f $$file || { echo "no $$file: build it first"; exit 1; }; done

# PIN SIDES
pin-sides:
	$(call need_files,$(HANDOFF_DEF))
	python3 scripts/pin_sides.py --def $(HANDOFF_DEF) --rst $(HANDOFF_DOC)/pins.rst

# The table must fail on this case, with a bus on two edges and a pin inside
# the die.
pin-sides-bad:
	@mkdir -p $(HANDOFF_DIR)
	@if python3 scripts/pin_sides.py --def tests/cases/pin_sides_split.def > $(HANDOFF_DIR)/pin_sides_bad.log 2>&1; \
	  then echo "pin table passed a bus on two edges"; exit 1; fi
	@grep -m2 '^FAIL' $(HANDOFF_DIR)/pin_sides_bad.log

# CLOCK ARRIVALS
# From the reports of the clock check (make check-clocks) on the final layout.
clock-table:
	$(call need_files,$(foreach mode,func shift,$(foreach corner,$(POWER_CORNERS),$(CLOCK_REPORTS)/$(mode)-$(corner).rpt)))
	python3 scripts/clock_table.py --reports $(CLOCK_REPORTS) --rst $(HANDOFF_DOC)/clocks.rst

# The table must fail on a report cut off before its arrivals.
clock-table-bad:
	@mkdir -p $(HANDOFF_DIR)
	@if python3 scripts/clock_table.py --reports tests/cases/clock_table_truncated \
	    --rst $(HANDOFF_DIR)/clocks_bad.rst > $(HANDOFF_DIR)/clock_table_bad.log 2>&1; then \
	  echo "clock table passed a report without arrivals"; exit 1; fi
	@grep -m1 '^FAIL' $(HANDOFF_DIR)/clock_table_bad.log

# BUMP MAP
bump-map:
	$(call need_files,$(HANDOFF_DEF) $(FLOOR_LOG))
	python3 scripts/bump_map.py --def $(HANDOFF_DEF) --log $(FLOOR_LOG) --rst $(HANDOFF_DOC)/bumps.rst

# The map must fail on this log, where the centre bump is VSS.
bump-map-bad:
	$(call need_files,$(HANDOFF_DEF))
	@mkdir -p $(HANDOFF_DIR)
	@if python3 scripts/bump_map.py --def $(HANDOFF_DEF) --log tests/cases/bump_map_swapped.log \
	    > $(HANDOFF_DIR)/bump_map_bad.log 2>&1; then \
	  echo "bump map passed a swapped bump"; exit 1; fi
	@grep -m3 '^FAIL' $(HANDOFF_DIR)/bump_map_bad.log

# WHAT SCAN DOES NOT REACH
scan-reach:
	$(call need_files,$(HANDOFF_V) $(HANDOFF_CHAINS))
	python3 scripts/scan_reach.py $(HANDOFF_V) --lef $(CELL_LEFS) --chains $(HANDOFF_CHAINS) \
	  --rst $(HANDOFF_DOC)/scan_reach.rst

# The reach must fail on this case, with a flop that is on no chain and not
# listed as unchained.
scan-reach-bad:
	@mkdir -p $(HANDOFF_DIR)
	@if python3 scripts/scan_reach.py tests/cases/scan_reach_unlisted.v --lef $(CELL_LEFS) \
	    --chains tests/cases/scan_reach_unlisted.json > $(HANDOFF_DIR)/scan_reach_bad.log 2>&1; then \
	  echo "scan reach passed an unlisted flop off the chains"; exit 1; fi
	@grep -m2 '^FAIL' $(HANDOFF_DIR)/scan_reach_bad.log

# POWER AND IR
# Power of each run's layout and activity at SS, TT and FF, from a timing
# session of our own, and the IR maps from the runs' own solver output. The
# logs are redone when a run folder changes.
$(HANDOFF_DIR)/runs.txt: FORCE
	@mkdir -p $(@D)
	@echo "func $(abspath $(FUNC_RUN)) shift $(abspath $(SHIFT_RUN))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define corner_power
	$(call need_files,$(addprefix $(1)/,report.json layout/final.odb parasitics/$(2).spef activity/activity.tcl power/ports.sdc))
	POWER_RUN=$(1) POWER_CORNER=$(2) $(OPENROAD_CMD) scripts/corner_power.tcl > $@.new 2>&1 || \
	  (tail -20 $@.new; false)
	@mv $@.new $@
endef

$(HANDOFF_DIR)/power_func_%.log: $(HANDOFF_DIR)/runs.txt scripts/corner_power.tcl
	$(call corner_power,$(FUNC_RUN),$*)

$(HANDOFF_DIR)/power_shift_%.log: $(HANDOFF_DIR)/runs.txt scripts/corner_power.tcl
	$(call corner_power,$(SHIFT_RUN),$*)

POWER_LOGS := $(foreach workload,func shift,$(foreach corner,$(POWER_CORNERS),$(HANDOFF_DIR)/power_$(workload)_$(corner).log))

power-handoff: $(POWER_LOGS)
	python3 scripts/power_table.py --run func $(FUNC_RUN) --run shift $(SHIFT_RUN) --logs $(HANDOFF_DIR) \
	  --rst $(HANDOFF_DOC)/power.rst
	python3 scripts/ir_map.py --run $(FUNC_RUN) --workload func --out $(HANDOFF_DOC)
	python3 scripts/ir_map.py --run $(SHIFT_RUN) --workload shift --out $(HANDOFF_DOC)

# POWER BY CLASS
# The sign-off power of two or more runs split into SRAM, clock tree,
# register and other logic power. The classes must add up to the sign-off
# total within 0.5%.
POWER_CLASS_RUNS ?= r12-func:build/lead/r12-func:func r22-func:build/lead/r22-func:func \
                    r12-shift:build/lead/r12-shift:shift r22-shift:build/lead/r22-shift:shift
POWER_CLASS_RST  ?= runs/power_classes.rst

.PHONY: power-classes power-classes-bad

power-classes:
	python3 scripts/power_classes.py $(foreach run,$(POWER_CLASS_RUNS),--run $(word 1,$(subst :, ,$(run))) \
	  $(word 2,$(subst :, ,$(run))) signoff/workload-$(word 3,$(subst :, ,$(run))).toml) $(if $(POWER_CLASS_RST),--rst $(POWER_CLASS_RST))

# The split must fail on a run whose other logic is 10 mW too high.
power-classes-bad:
	@if python3 scripts/power_classes.py --run bad tests/cases/power_run_bad signoff/workload-func.toml; then \
	  echo "the power split passed a run that does not add up"; exit 1; fi
