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
R3_CHAINS     := $(R3_DIR)/place/$(DESIGN).chains.json

.PHONY: release3 release3-synth release3-place release3-cts release3-grt

# FLOW
release3: $(R3_PIN_DEF)
	@$(MAKE) --no-print-directory gds $(R3_VARS)
	@echo "release 3.0 layout: $(R3_FINAL_DEF), $(R3_FINAL_V), $(R3_FINAL_GDS), chain description $(R3_CHAINS)"

release3-synth release3-place release3-cts release3-grt: release3-%: $(R3_PIN_DEF)
	@$(MAKE) --no-print-directory $* $(R3_VARS)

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
