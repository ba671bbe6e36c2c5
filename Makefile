include tools/flow.mk
-include tools/sim.mk

.DEFAULT_GOAL := all

SHELL     := /bin/bash
DESIGN    := mcp_top
BUILD     := build
LANES     ?= 8
FUNC_SDC  ?= constraints/mcp_top.func.sdc
RTL_LIST  := rtl/files.f

RTL_WORDS := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(foreach word,$(filter-out -% +%,$(RTL_WORDS)),$(firstword $(wildcard $(word) rtl/$(word)) $(word)))

FLOW_LIB  := flow/config.tcl flow/setup.tcl

SYNTH_DIR := $(BUILD)/synth
FLOOR_DIR := $(BUILD)/floorplan
SCAN_DIR  := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place
EARLY_DIR := $(BUILD)/flow/early

NETLIST   := $(SYNTH_DIR)/$(DESIGN).synth.v
FLOOR_DB  := $(FLOOR_DIR)/$(DESIGN).floorplan.odb
SCAN_DB   := $(SCAN_DIR)/$(DESIGN).scan.odb
PLACE_DB  := $(PLACE_DIR)/$(DESIGN).place.odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN).place.def
PICTURE   := $(PLACE_DIR)/$(DESIGN).place.png

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan place ir picture check-floorplan check-floorplan-bad \
        early cell-counts clean-flow FORCE

all: place

FORCE:

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. The stamp is
# rewritten only then, so its date is that of the last real change.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "LANES=$(LANES) SDC=$(FUNC_SDC)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/config.tcl FORCE
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) LANES=$(LANES) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E '\[FLOW-040\]|^worst slack' $(@D)/synth.log

# Cell count at the smallest legal lane count, for the sizing record
cell-counts: $(NETLIST)
	@mkdir -p $(SYNTH_DIR)/lanes4
	SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$(SYNTH_DIR)/lanes4/$(DESIGN).synth.v \
	  SYNTH_REPORTS=$(SYNTH_DIR)/lanes4 LANES=4 \
	  $(SYNTH_CMD) > $(SYNTH_DIR)/lanes4/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/lanes4/synth.log; false)
	@echo "LANES=$(LANES):"; grep -F '[FLOW-040]' $(SYNTH_DIR)/synth.log
	@echo "LANES=4:"; grep -F '[FLOW-040]' $(SYNTH_DIR)/lanes4/synth.log

# FLOORPLAN, POWER GRID AND BUMPS
floorplan: $(FLOOR_DB)

$(FLOOR_DIR)/inputs.sha256: $(NETLIST) $(FUNC_SDC) $(FLOW_LIB) flow/floorplan.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(FLOOR_DB): $(FLOOR_DIR)/inputs.sha256
	FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; false)
	@grep -E '^Floorplan:|^Bump' $(@D)/floorplan.log

# Static IR at the floorplan, with the bumps as the only sources
ir: $(FLOOR_DIR)/ir.log

$(FLOOR_DIR)/ir.log: $(FLOOR_DB) flow/ir.tcl
	FLOW_DB_IN=$(FLOOR_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(FLOOR_DIR)/$(DESIGN).ir \
	  $(LAYOUT_CMD) flow/ir.tcl > $@.new 2>&1 || (tail -20 $@.new; false)
	@mv $@.new $@
	@grep -E '^IR load|^Net|Total power|Worstcase IR drop|Percentage drop' $@

# SCAN SWAP
scan: $(SCAN_DB)

$(SCAN_DIR)/inputs.sha256: $(FLOOR_DB) $(FUNC_SDC) $(FLOW_LIB) flow/scan_swap.tcl FORCE
	$(content_stamp)

$(SCAN_DB): $(SCAN_DIR)/inputs.sha256
	FLOW_DB_IN=$(FLOOR_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; false)
	@grep -E '^Scan swap' $(@D)/scan.log

# PLACEMENT
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(SCAN_DB) $(FUNC_SDC) $(FLOW_LIB) flow/place.tcl FORCE
	$(content_stamp)

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	FLOW_DB_IN=$(SCAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	@cat $(@D)/summary.rpt
	@grep -A12 'Final congestion report' $(@D)/place.log

$(PLACE_DEF): $(PLACE_DB)

picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACE_DEF) IMAGE_PNG=$@ \
	  $(OPENROAD_CMD) flow/image.tcl > $(PLACE_DIR)/picture.log 2>&1 || (tail -20 $(PLACE_DIR)/picture.log; false)

# CHECKS
check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD_CMD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|[0-9]+ passed)'; \
	  exit $${PIPESTATUS[0]}

# The check must fail on this case, which breaks one rule of each kind.
check-floorplan-bad: $(PLACE_DEF)
	@if CHECK_DEF=$(PLACE_DEF) CHECK_CASE=tests/cases/floorplan_bad.tcl \
	    $(OPENROAD_CMD) scripts/check_floorplan.tcl > $(PLACE_DIR)/check_bad.log 2>&1; then \
	  echo "floorplan check passed a broken floorplan"; exit 1; \
	fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(PLACE_DIR)/check_bad.log

early: $(PLACE_DEF)
	$(SIGNOFF_CMD) run signoff/$(DESIGN).toml -j 8 --early $(PLACE_DEF) --out $(EARLY_DIR)

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EARLY_DIR)
