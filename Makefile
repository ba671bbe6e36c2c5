include tools/flow.mk
include tools/scan.mk
include tools/equiv.mk
-include tools/sim.mk

.DEFAULT_GOAL := all

SHELL     := /bin/bash
DESIGN    := mcp_top
BUILD     := build
LANES     ?= 8
FUNC_SDC  ?= constraints/mcp_top.func.sdc
SHIFT_SDC ?= constraints/mcp_top.shift.sdc
CAPT_SDC  ?= constraints/mcp_top.capture.sdc
SYNTH_SDC ?= $(FUNC_SDC)
# The stem of the constraints of each mode, constraints/STEM.MODE.sdc: a
# speed grade has its own.
SDC_STEM  ?= $(DESIGN)
export SDC_STEM
# Files that a mode's constraints read, which its stages depend on too
SDC_INCLUDES ?=
TEST_SDC  := $(SHIFT_SDC) $(CAPT_SDC)
RTL_LIST  := rtl/files.f

RTL_WORDS := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
RTL_FILES := $(foreach word,$(filter-out -% +%,$(RTL_WORDS)),$(firstword $(wildcard $(word) rtl/$(word)) $(word)))

# A later release's own flow settings, read after flow/config.tcl
FLOW_SETTINGS ?=
FLOW_PIN_DEF  ?=
export FLOW_SETTINGS FLOW_PIN_DEF
FLOW_LIB  := flow/config.tcl flow/setup.tcl $(LAYOUT_HOOKS_FILE) $(FLOW_SETTINGS)

SYNTH_DIR := $(BUILD)/synth
FLOOR_DIR := $(BUILD)/floorplan
SCAN_DIR  := $(BUILD)/scan
PLACE_DIR := $(BUILD)/place
CTS_DIR   := $(BUILD)/cts
GRT_DIR   := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
TRIM_DIR  := $(BUILD)/trim
ECO_DIR   := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
EARLY_DIR := $(BUILD)/flow/early
CHECK_DIR := $(BUILD)/scan-check
SIM_SCAN  := $(BUILD)/scan-sim
SIGN_DIR  := $(BUILD)/backend

NETLIST   := $(SYNTH_DIR)/$(DESIGN).synth.v
FLOOR_DB  := $(FLOOR_DIR)/$(DESIGN).floorplan.odb
SCAN_DB   := $(SCAN_DIR)/$(DESIGN).scan.odb
PLACE_DB  := $(PLACE_DIR)/$(DESIGN).place.odb
PLACE_DEF := $(PLACE_DIR)/$(DESIGN).place.def
PICTURE   := $(PLACE_DIR)/$(DESIGN).place.png
CTS_DB    := $(CTS_DIR)/$(DESIGN).cts.odb
GRT_DB    := $(GRT_DIR)/$(DESIGN).grt.odb
ROUTE_DB  := $(ROUTE_DIR)/$(DESIGN).route.odb
TRIM_DB   := $(TRIM_DIR)/$(DESIGN).trim.odb
ECO_DB    := $(ECO_DIR)/$(DESIGN).eco.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).final.def
FINAL_V   := $(FINAL_DIR)/$(DESIGN).final.v
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).final.gds
CHAINS    := $(PLACE_DIR)/$(DESIGN).chains.json

PLATFORM  := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan place cts grt route trim eco final gds ir picture pictures clocks worst-paths \
        check-floorplan check-floorplan-bad check-scan check-scan-bad scan-sim scan-sim-broken scan-sim-broken-annotated \
        scan-sim-ss scan-sim-ff scan-sim-annotated scan-sim-timing-bad \
        early signoff-stage signoff-full cell-counts clean-flow layout-picture FORCE

all: gds

FORCE:

# CONTENT STAMPS
# A stage reruns only when the content of its inputs changes. The stamp is
# rewritten only then, so its date is that of the last real change. Each make
# writes its own temporary file, because checks that run side by side in CI
# read the same stamps.
define content_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) > $$new && \
	  echo "LANES=$(LANES) SDC=$(FUNC_SDC)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# $(call layout_stage,NAME,DATABASE) runs flow/NAME.tcl on the database of
# the stage before.
define layout_stage
	FLOW_DB_IN=$(2) FLOW_SDC=$(FUNC_SDC) FLOW_SDC_SHIFT=$(SHIFT_SDC) FLOW_SDC_CAPTURE=$(CAPT_SDC) \
	  FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -20 $(@D)/$(1).log; false)
	@cat $(@D)/summary.rpt
endef

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) $(SDC_INCLUDES) tools/synth.tcl flow/config.tcl \
                            $(FLOW_SETTINGS) FORCE
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_FILE_LIST=$(RTL_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) LANES=$(LANES) \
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

$(FLOOR_DIR)/inputs.sha256: $(NETLIST) $(FUNC_SDC) $(SDC_INCLUDES) $(FLOW_LIB) flow/floorplan.tcl flow/pdn.tcl $(FLOW_PIN_DEF) FORCE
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

$(SCAN_DIR)/inputs.sha256: $(FLOOR_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(FLOW_LIB) flow/scan_swap.tcl FORCE
	$(content_stamp)

$(SCAN_DB): $(SCAN_DIR)/inputs.sha256
	FLOW_DB_IN=$(FLOOR_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; false)
	@grep -E '^Scan swap' $(@D)/scan.log

# PLACEMENT
place: $(PLACE_DB)

$(PLACE_DIR)/inputs.sha256: $(SCAN_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(FLOW_LIB) flow/place.tcl flow/stagger.tcl \
                            flow/scan_stitch.tcl FORCE
	$(content_stamp)

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	FLOW_DB_IN=$(SCAN_DB) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(basename $@) \
	  $(LAYOUT_CMD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	@grep -E '^(Stagger groups|  group|  APB side|Scan chains)' $(@D)/place.log
	@cat $(@D)/summary.rpt
	@grep -A12 'Final congestion report' $(@D)/place.log

$(PLACE_DEF) $(PLACE_DIR)/$(DESIGN).place.v $(CHAINS): $(PLACE_DB)

# CLOCK TREE
# Trees from the group and APB clock muxes, then setup and hold repair with
# both corners loaded.
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(FLOW_LIB) flow/cts.tcl flow/clock_trim.tcl FORCE
	$(content_stamp)

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call layout_stage,cts,$(PLACE_DB))
	@grep -aE '^Clock tree' $(@D)/cts.log

# GLOBAL ROUTE
# Overflow must be 0 and timing nearly met before the detailed route.
grt: $(GRT_DB)

$(GRT_DIR)/inputs.sha256: $(CTS_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(TEST_SDC) $(FLOW_LIB) flow/grt.tcl FORCE
	$(content_stamp)

$(GRT_DB): $(GRT_DIR)/inputs.sha256
	$(call layout_stage,grt,$(CTS_DB))
	@overflow=$$(grep -a '^Total ' $(@D)/grt.log | tail -1 | awk '{print $$NF}'); \
	  echo "global route overflow $$overflow" | tee -a $(@D)/summary.rpt; \
	  if [ "$$overflow" != 0 ]; then echo "global route ends with overflow"; rm -f $@; exit 1; fi

# DETAILED ROUTE AND FILL
route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: $(GRT_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(TEST_SDC) $(FLOW_LIB) flow/route.tcl FORCE
	$(content_stamp)

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,route,$(GRT_DB))
	@grep -aE 'DRT-0199' $(@D)/route.log | tail -1 | tee -a $(@D)/summary.rpt

# CLOCK TRIM ON THE ROUTED LAYOUT
# Late clock branches take SLVT cells, judged on the extracted routed wires
# in func at SS; no footprint changes, so no wire moves.
trim: $(TRIM_DB)

$(TRIM_DIR)/inputs.sha256: $(ROUTE_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(FLOW_LIB) flow/trim.tcl flow/clock_trim.tcl FORCE
	$(content_stamp)

$(TRIM_DB): $(TRIM_DIR)/inputs.sha256
	$(call layout_stage,trim,$(ROUTE_DB))
	@grep -aE '^Clock trim' $(@D)/trim.log

# ECO
# Last setup, hold and slew repairs on the routed database, then the routes
# are mended and filled again. It runs on every build, also when it changes
# nothing.
eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha256: $(TRIM_DB) $(FUNC_SDC) $(SDC_INCLUDES) $(TEST_SDC) $(FLOW_LIB) flow/eco.tcl \
                          flow/edge_balance.tcl FORCE
	$(content_stamp)

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	$(call layout_stage,eco,$(TRIM_DB))
	@grep -aE 'DRT-0199' $(@D)/eco.log | tail -1 | tee -a $(@D)/summary.rpt

# FINAL VIEWS
final: $(FINAL_DEF) $(FINAL_V)

$(FINAL_DEF) $(FINAL_V) &: $(ECO_DB)
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_DIR)/$(DESIGN).eco.def $(FINAL_DEF)
	cp $(ECO_DIR)/$(DESIGN).eco.v $(FINAL_V)

# The cells' layouts are merged into the routed DEF by KLayout. The SRAM has
# no layout in the kit and stays an empty cell.
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(KLAYOUT_CMD) -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  -rd cells="$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd allowed_empty='fakeregfile_.*' \
	  -r flow/merge_gds.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; false)
	@tail -2 $(FINAL_DIR)/gds.log

# STAGE VIEWS
# A picture of each stage, and its clock figures in func and shift at both
# corners.
LAYOUT_STAGES := place cts grt route eco

define stage_views
$(BUILD)/$(1)/$(DESIGN).$(1).png: $(BUILD)/$(1)/$(DESIGN).$(1).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/$(DESIGN).$(1).def IMAGE_PNG=$$@ \
	  $(OPENROAD_CMD) flow/image.tcl > $(BUILD)/$(1)/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/picture.log; false)

$(BUILD)/$(1)/clocks.rpt: $(BUILD)/$(1)/$(DESIGN).$(1).odb flow/clock_report.tcl
	@rm -f $$@.new
	@for mode in func shift; do for corner in slow fast; do \
	  FLOW_DB_IN=$(BUILD)/$(1)/$(DESIGN).$(1).odb FLOW_SDC=constraints/$(SDC_STEM).$$$$mode.sdc \
	  FLOW_OUT=$(BUILD)/$(1)/clocks CLOCK_CORNER=$$$$corner CLOCK_REPORT=$$@.part \
	    $(LAYOUT_CMD) flow/clock_report.tcl > $(BUILD)/$(1)/clocks.log 2>&1 || \
	    { tail -20 $(BUILD)/$(1)/clocks.log; exit 1; }; \
	  cat $$@.part >> $$@.new; done; done
	@rm -f $$@.part
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach stage,$(filter-out place,$(LAYOUT_STAGES)),$(eval $(call stage_views,$(stage))))

pictures: $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(stage)/$(DESIGN).$(stage).png)
clocks: $(foreach stage,$(filter-out place,$(LAYOUT_STAGES)),$(BUILD)/$(stage)/clocks.rpt)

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

# SCAN CHECK
# The chains, groups and enables are traced in a netlist, by default the
# placed one, and held to the chain description.
SCAN_NETLIST ?= $(PLACE_DIR)/$(DESIGN).place.v

check-scan: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_scan.py $(SCAN_NETLIST) --lef $(CELL_LEFS) --chains $(CHAINS) \
	  --report $(CHECK_DIR)/check.rpt

# The check must fail on this case, where chain 3 enters group 1 without a
# lockup latch.
check-scan-bad:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_scan.py tests/cases/scan_missing_lockup.v --lef $(CELL_LEFS) \
	    > $(CHECK_DIR)/check_bad.log 2>&1; then \
	  echo "scan check passed a chain without its lockup latch"; exit 1; \
	fi
	@grep -i 'lockup' $(CHECK_DIR)/check_bad.log | head -3

# SHIFT SIMULATION
# The kit's cell models exist for RVT only. The LVT and SLVT cells have the
# same logic, so copies with their suffixes are made in the build folder.
# Until the layout is routed the netlist runs with unit delays.
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(SIM_SCAN)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	cat $(CELL_MODELS) > $@.new
	for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS) >> $@.new; done
	mv $@.new $@

# The chain data and the unit-delay SDF are kept apart for each netlist.
SCAN_SIM_DATA := $(SIM_SCAN)/$(notdir $(basename $(SCAN_NETLIST)))

$(SCAN_SIM_DATA)/scan_chains.svh $(SCAN_SIM_DATA)/unit.sdf &: $(SCAN_NETLIST) $(CHAINS) scripts/scan_sim_data.py
	@mkdir -p $(SCAN_SIM_DATA)
	python3 scripts/scan_sim_data.py --chains $(CHAINS) --svh $(SCAN_SIM_DATA)/scan_chains.svh \
	  --netlist $(SCAN_NETLIST) --lef $(CELL_LEFS) --sdf $(SCAN_SIM_DATA)/unit.sdf --top $(DESIGN)

# The testbench takes its edges and pulses from the tester's protocol.
SCAN_PROTOCOL := doc/scan_protocol.json

$(SCAN_SIM_DATA)/scan_protocol.svh: $(SCAN_PROTOCOL) scripts/scan_sim_data.py
	@mkdir -p $(@D)
	python3 scripts/scan_sim_data.py --protocol $(SCAN_PROTOCOL) --protocol-svh $@

SCAN_SIM_NEEDS  := $(SIM_SCAN)/cells.v $(SCAN_SIM_DATA)/scan_chains.svh $(SCAN_SIM_DATA)/scan_protocol.svh
SCAN_SIM_INPUTS := $(SIM_SCAN)/cells.v models/fakeregfile_128x64.sv $(SCAN_NETLIST) tb/scan_shift_tb.sv

# Start states of the registers: three random ones, all zero and all one.
# scan-sim, scan-sim-ss and scan-sim-ff take SCAN_SIM_START.
SCAN_SIM_STARTS := random1 random2 random3 zero one
SCAN_SIM_START  ?= random1

# The unit-delay run also writes the bits that the capture edge took, which
# the annotated runs from the same start state must take alike.
define unit_scan_sim
scan-sim-unit-$(1): $(SCAN_SIM_NEEDS)
	@mkdir -p $(SCAN_SIM_DATA)/$(1)
	@log=$(SCAN_SIM_DATA)/$(1)/scan_sim_unit.log; began=$$$$SECONDS; \
	  $(call scan_sim_cmd,$(1)) $(SCAN_SIM_SDF)$(SCAN_SIM_DATA)/unit.sdf +incdir+$(SCAN_SIM_DATA) \
	    +capture_dump=$(SCAN_SIM_DATA)/$(1)/capture_unit.txt $(SCAN_SIM_INPUTS) > $$$$log 2>&1; \
	  status=$$$$?; seconds=$$$$((SECONDS - began)); \
	  if [ $$$$status -eq 0 ] && grep -q '^scan shift: [0-9]* chains passed' $$$$log; then \
	    echo "PASS unit delays $(1): $$$$(grep -m1 '^scan shift' $$$$log), $$$$seconds s"; \
	  else \
	    echo "FAIL unit delays $(1): $$$$($(SCAN_SIM_ERROR) $$$$log | cut -c1-150), $$$$seconds s, see $$$$log"; exit 1; \
	  fi
endef
$(foreach start,$(SCAN_SIM_STARTS),$(eval $(call unit_scan_sim,$(start))))

scan-sim: scan-sim-unit-$(SCAN_SIM_START)

# Each run must fail: one chain cut in the middle, a group without its shift
# clock, a group whose shift clock is inverted, and an SRAM clocked in shift,
# with unit delays.
SCAN_SIM_FAULTS := $(SCAN_SIM_BREAK)5 +stop_group=1 +invert_group=3 +free_sram_clock

scan-sim-broken: $(SCAN_SIM_NEEDS)
	@mkdir -p $(SCAN_SIM_DATA)/broken
	@failed=0; for fault in $(SCAN_SIM_FAULTS); do \
	  log=$(SCAN_SIM_DATA)/broken/scan_sim_$$(echo $$fault | tr -dc 'a-z0-9_').log; \
	  if $(call scan_sim_cmd,$(SCAN_SIM_START)) $(SCAN_SIM_SDF)$(SCAN_SIM_DATA)/unit.sdf +incdir+$(SCAN_SIM_DATA) \
	      $$fault $(SCAN_SIM_INPUTS) > $$log 2>&1; then \
	    echo "FAIL shift simulation passed with $$fault"; failed=1; \
	  else \
	    echo "PASS shift simulation fails with $$fault: $$($(SCAN_SIM_ERROR) $$log | cut -c1-150)"; \
	  fi; \
	done; \
	exit $$failed

# The SRAM gating as it was before it took scan_mode, at SS from the one
# start, where group 0's scan enable starts at 0 and the others unknown,
# must give SRAM clock edges or timing-check violations.
scan-sim-broken-annotated: $(SCAN_SIM_NEEDS) $(SIM_SCAN)/sdf/$(DESIGN).SS.sdf
	@mkdir -p $(SCAN_SIM_DATA)/broken
	@failed=0; out=$(SCAN_SIM_DATA)/broken; log=$$out/scan_sim_old_sram_gating.log; began=$$SECONDS; \
	$(call scan_sim_cmd,one) $(SDF_SIDE_SS)$(SIM_SCAN)/sdf/$(DESIGN).SS.sdf +incdir+$(SCAN_SIM_DATA) \
	  $(SCAN_SIM_TCHK) $$out/timing_old_sram_gating.txt +old_sram_gating $(SCAN_SIM_INPUTS) > $$log 2>&1; \
	$(SCAN_SIM_TIMING) --log $$log --report $$out/timing_old_sram_gating.txt > $$out/timing_old_sram_gating.verdict; \
	edges=$$(sed -n 's/^SRAM clock edges while scan_mode is high: \([0-9]*\) .*/\1/p' $$log); \
	timing=$$(tail -1 $$out/timing_old_sram_gating.verdict); \
	if [ "$${edges:-0}" -gt 0 ] || echo "$$timing" | grep -qE '^FAIL timing checks: [0-9]+ violations'; then \
	  echo "PASS annotated shift simulation at SS fails with +old_sram_gating from the one start:" \
	    "$${edges:-no} SRAM clock edges, $$timing, $$((SECONDS - began)) s"; \
	else \
	  echo "FAIL annotated shift simulation at SS with +old_sram_gating gave no SRAM clock edge and no" \
	    "timing-check violation: $$timing, see $$log"; failed=1; \
	fi; \
	exit $$failed

# ANNOTATED SHIFT SIMULATION
# Delays of the routed layout at SS and FF, from the ECO stage's database and
# parasitics, with only the exact timing checks of the scan flops kept. The
# slow run takes the late delays and the fast run the early ones. Each passes
# when every chain shifts, the capture takes what the unit-delay run from the
# same start state took, no SRAM clock moves while scan_mode is high, and no
# timing check fails from the scan_mode rise on. Violations before it, while
# the unknown start values of the nets resolve with every input constant, are
# counted in the line but not judged.
SDF_DIR        := $(SIM_SCAN)/sdf
ECO_SPEF       := $(ECO_DIR)/$(DESIGN).eco.spef

# The routed database and parasitics that the SDF files and the port timing
# are read from, by default those of the ECO stage. A later layout passes its
# own, with its own SIM_SCAN folder.
TIMING_DB      ?= $(ECO_DB)
TIMING_SPEF_IN ?= $(ECO_SPEF)
SDF_CORNER_SS  := slow
SDF_CORNER_FF  := fast
SDF_SIDE_SS    := $(SCAN_SIM_SDF_LATE)
SDF_SIDE_FF    := $(SCAN_SIM_SDF_EARLY)

$(SDF_DIR)/$(DESIGN).%.sdf: $(TIMING_DB) $(CAPT_SDC) $(FLOW_LIB) flow/sdf.tcl scripts/sdf_exact_checks.py
	@mkdir -p $(@D)
	FLOW_DB_IN=$(TIMING_DB) FLOW_SDC=$(CAPT_SDC) FLOW_OUT=$(SDF_DIR)/$* SDF_CORNER=$(SDF_CORNER_$*) \
	  SDF_SPEF=$(TIMING_SPEF_IN) SDF_OUT=$@.all $(LAYOUT_CMD) flow/sdf.tcl > $(SDF_DIR)/$*.log 2>&1 || \
	  (tail -20 $(SDF_DIR)/$*.log; false)
	python3 scripts/sdf_exact_checks.py $@.all $@
	rm -f $@.all

# $(call annotated_scan_sim,ss,SS,START) prints one line, PASS or FAIL.
define annotated_scan_sim
scan-sim-$(1)-$(3): scan-sim-unit-$(3) $(SCAN_SIM_NEEDS) $(SDF_DIR)/$(DESIGN).$(2).sdf
	@out=$(SCAN_SIM_DATA)/$(3); log=$$$$out/scan_sim_$(1).log; began=$$$$SECONDS; problems=""; \
	  $(call scan_sim_cmd,$(3)) $(SDF_SIDE_$(2))$(SDF_DIR)/$(DESIGN).$(2).sdf +incdir+$(SCAN_SIM_DATA) \
	    $(SCAN_SIM_TCHK) $$$$out/timing_$(1).txt +capture_dump=$$$$out/capture_$(1).txt \
	    $(SCAN_SIM_INPUTS) > $$$$log 2>&1 || problems="$$$$($(SCAN_SIM_ERROR) $$$$log | cut -c1-120)"; \
	  $(SCAN_SIM_TIMING) --log $$$$log --report $$$$out/timing_$(1).txt > $$$$out/timing_$(1).verdict || \
	    problems="$$$$problems; $$$$(tail -1 $$$$out/timing_$(1).verdict)"; \
	  cmp -s $$$$out/capture_unit.txt $$$$out/capture_$(1).txt || \
	    problems="$$$$problems; capture differs from the unit-delay run"; \
	  seconds=$$$$((SECONDS - began)); \
	  enables=$$$$(sed -n 's/^group scan enables before the first pulse (3 to 0): //p' $$$$log); \
	  edges=$$$$(sed -n 's/^SRAM clock edges while scan_mode is high: \([0-9]*\) .*/\1/p' $$$$log); \
	  checks=$$$$(sed -n 's/^timing checks: \([0-9]*\) violations while .*, \([0-9]*\) from .*/\2 (\1 while the start state settled)/p' \
	    $$$$out/timing_$(1).verdict); \
	  if [ -z "$$$$problems" ]; then \
	    echo "PASS $(2) $(3): $$$$(grep -m1 '^scan shift' $$$$log), enables at start $$$$enables," \
	      "$$$$edges SRAM clock edges, $$$$checks timing-check violations, capture as unit delays, $$$$seconds s"; \
	  else \
	    echo "FAIL $(2) $(3): $$$${problems#; }, enables at start $$$$enables, $$$${edges:-unknown} SRAM clock" \
	      "edges, $$$${checks:-unread} timing-check violations, $$$$seconds s, see $$$$log"; exit 1; \
	  fi
endef
$(foreach start,$(SCAN_SIM_STARTS),$(eval $(call annotated_scan_sim,ss,SS,$(start))))
$(foreach start,$(SCAN_SIM_STARTS),$(eval $(call annotated_scan_sim,ff,FF,$(start))))

scan-sim-ss: scan-sim-ss-$(SCAN_SIM_START)
scan-sim-ff: scan-sim-ff-$(SCAN_SIM_START)

# Every start state at both corners, two runs at a time, since each run takes
# four threads. The unit-delay run of a start state goes first.
SCAN_SIM_MATRIX := $(foreach start,$(SCAN_SIM_STARTS),scan-sim-ss-$(start) scan-sim-ff-$(start))

scan-sim-matrix: $(SCAN_SIM_NEEDS) $(SDF_DIR)/$(DESIGN).SS.sdf $(SDF_DIR)/$(DESIGN).FF.sdf
	@began=$$SECONDS; \
	$(MAKE) --no-print-directory -k -j 2 $(SCAN_SIM_MATRIX) 2>&1 | tee $(SCAN_SIM_DATA)/matrix.log | \
	  grep --line-buffered -E '^(PASS|FAIL) '; \
	passed=$$(grep -cE '^PASS (SS|FF) ' $(SCAN_SIM_DATA)/matrix.log); \
	expected=$(words $(SCAN_SIM_MATRIX)); \
	echo "annotated runs: $$passed of $$expected passed, $$((SECONDS - began)) s"; \
	[ $$passed -eq $$expected ]

scan-sim-annotated: scan-sim-matrix

.PHONY: scan-sim-matrix $(SCAN_SIM_MATRIX) $(foreach start,$(SCAN_SIM_STARTS),scan-sim-unit-$(start))

# PROTOCOL WINDOWS
# The slack of the scan ports on the ECO stage's database, in capture and
# shift at SS and FF, gives the windows of the tester's edges, which the
# protocol file must state as they are.
PORT_TIMING_DIR := $(SIM_SCAN)/port_timing
PORT_TIMING     := $(foreach mode,capture shift,$(foreach corner,slow fast,$(PORT_TIMING_DIR)/$(mode).$(corner).log))

$(PORT_TIMING_DIR)/%.log: $(TIMING_DB) $(TIMING_SPEF_IN) $(SHIFT_SDC) $(CAPT_SDC) $(FLOW_LIB) scripts/scan_port_timing.tcl
	@mkdir -p $(@D)
	TIMING_MODE=$(basename $*) TIMING_CORNER=$(subst .,,$(suffix $*)) TIMING_SPEF=$(TIMING_SPEF_IN) FLOW_DB_IN=$(TIMING_DB) \
	  FLOW_SDC=constraints/$(SDC_STEM).$(basename $*).sdc $(LAYOUT_CMD) scripts/scan_port_timing.tcl > $@.new 2>&1 || \
	  (tail -20 $@.new; false)
	mv $@.new $@

scan-protocol-check: $(PORT_TIMING)
	@python3 scripts/scan_sim_data.py --protocol $(SCAN_PROTOCOL) --port-timing $(PORT_TIMING)

# The check must fail where scan_en reaches group 0 too late for the
# protocol's input change at SS.
scan-protocol-check-bad:
	@if python3 scripts/scan_sim_data.py --protocol $(SCAN_PROTOCOL) \
	    --port-timing tests/cases/scan_port_timing_late_enable.log; then \
	  echo "protocol check passed a layout with a late scan_en"; exit 1; fi

.PHONY: scan-protocol-check scan-protocol-check-bad

# The timing-check reader must fail on a report with a violation after the
# first edge, and on one whose only judged violation falls between the
# scan_mode rise and the first edge.
scan-sim-timing-bad:
	@for case in "$(SCAN_SIM_TIMING_BAD)" "$(SCAN_SIM_TIMING_MODE_RISE)"; do \
	  if $(SCAN_SIM_TIMING) $$case; then echo "the timing-check reader passed a violation ($$case)"; exit 1; fi; \
	done

# SIGN-OFF
# Slack, electrical and clock checks on the final views of a stage, and the
# whole run once the GDS exists. The whole run needs the machine to itself.
STAGE ?= final

signoff-stage: $(FINAL_DEF)
	$(SIGNOFF_CMD) run signoff/$(DESIGN).toml --only slack,electrical,clocks -j 4 --out $(SIGN_DIR)/signoff-$(STAGE)

signoff-full: $(FINAL_GDS)
	$(SIGNOFF_CMD) run signoff/$(DESIGN).toml -j 4 --out $(SIGN_DIR)/signoff-full

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOOR_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) \
	  $(ECO_DIR) $(FINAL_DIR) $(EARLY_DIR) $(CHECK_DIR) $(SIM_SCAN)

include scripts/checks.mk
include scripts/tests.mk
include scripts/handoff.mk
include scripts/views.mk
include scripts/eco.mk
include scripts/eco_layout.mk
include scripts/release2.mk
include scripts/release2_bench.mk
include scripts/release2_equiv.mk
include scripts/release3.mk
include scripts/release3_bench.mk
include scripts/release3_equiv.mk

# WORST PATHS
# The worst paths of the final layout for the run records, timed with the
# parasitics of a whole sign-off run: the three worst setup paths in func at
# SS, the three worst between registers and the worst at an SRAM pin there,
# the worst hold path at FF in each mode, and the worst capture path and
# scan enable path at SS. The sessions run in OpenROAD, one after the other,
# because the layout tool's own timer reads the clock muxes and the port
# budgets otherwise than the sign-off timer (runs/worst_paths.rst).
PATHS_RUN    ?= $(BUILD)/signoff/$(DESIGN)-func
PATHS_OUT    ?= runs/worst_paths.txt
# The layout to time; release 1.1 gives its final DEF here. Setting FINAL_DEF
# instead would hand the release 1.1 stages a wrong release layout.
PATHS_DEF    ?= $(FINAL_DEF)
PATHS_SPLITS := func:SS func:FF shift:FF capture:SS capture:FF
# A speed grade's report adds the worst path of each edge and SRAM pin class.
PATHS_CLASSES ?= 0

worst-paths: $(PATHS_DEF)
	@mkdir -p $(BUILD)/paths
	@for split in $(PATHS_SPLITS); do \
	  mode=$${split%:*}; corner=$${split#*:}; \
	  rm -f $(BUILD)/paths/$$mode-$$corner.txt; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SPEF=$(PATHS_RUN)/parasitics/$$corner.spef PATHS_CLASSES=$(PATHS_CLASSES) \
	    PATHS_DEF=$(PATHS_DEF) PATHS_REPORT=$(BUILD)/paths/$$mode-$$corner.txt \
	    $(OPENROAD_CMD) scripts/worst_paths.tcl > $(BUILD)/paths/$$mode-$$corner.log 2>&1; \
	  echo $$? > $(BUILD)/paths/$$mode-$$corner.status; \
	done
	@{ echo "Worst paths of $(PATHS_DEF) with the parasitics of $(notdir $(PATHS_RUN)), timed as sign-off" \
	    "times, made by make worst-paths (scripts/worst_paths.tcl)"; \
	  for split in $(PATHS_SPLITS); do cat $(BUILD)/paths/$${split/:/-}.txt; done; } > $(PATHS_OUT)
	@cat $(PATHS_OUT)
	@for split in $(PATHS_SPLITS); do \
	  [ "$$(cat $(BUILD)/paths/$${split/:/-}.status)" = 0 ] || { echo "worst paths: $$split failed"; exit 1; }; \
	done
	@! grep -q '^FAIL' $(PATHS_OUT)

# LAYOUT PICTURE
# The annotated picture of the final layout in the plan, also committed and
# made on request. The DEF is not a prerequisite, so that a build folder
# holding only a copy of the final DEF does not rebuild the flow.
LAYOUT_PICTURE := doc/layout_units.png

layout-picture: flow/layout_picture.py
	@test -f $(FINAL_DEF) || { echo "$(FINAL_DEF) is missing, run make final first"; exit 1; }
	$(KLAYOUT_CMD) -rd def_file=$(FINAL_DEF) -rd png_file=$(LAYOUT_PICTURE) -rd design=$(DESIGN) \
	  -rd lefs="$(CELL_LEFS)" -rd image_width=3600 \
	  -r flow/layout_picture.py > $(FINAL_DIR)/layout_picture.log 2>&1 || (tail -20 $(FINAL_DIR)/layout_picture.log; false)
	@tail -1 $(FINAL_DIR)/layout_picture.log

# README PICTURE
# A small copy of a picture by unit for the README, by default that of the
# current release, release 3.0 (make release3-picture). Both pictures are
# committed, so they are made only on request.
README_PICTURE_FROM ?= runs/release3.png

readme-picture:
	@test -f $(README_PICTURE_FROM) || { echo "$(README_PICTURE_FROM) is missing"; exit 1; }
	convert $(README_PICTURE_FROM) -filter Lanczos -resize 900x -colors 96 PNG8:doc/layout.png
