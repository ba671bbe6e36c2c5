# RELEASE 2.0
# Release 2.0 is built by the whole flow from synthesis on, from its own
# source tree (rtl2/) and flow settings (flow/release2.tcl), in a build
# folder of its own. Floorplan, SRAM places, power grid and pin places come
# from the same scripts as release 1.0.

$(if $(DESIGN),,$(error scripts/release2.mk must be included after the settings of the Makefile))

R2_DIR        := $(BUILD)/release2
R2_RTL_LIST   := rtl2/files.f
R2_SETTINGS   := flow/release2.tcl
R2_VARS        = BUILD=$(R2_DIR) RTL_LIST=$(R2_RTL_LIST) FLOW_SETTINGS=$(R2_SETTINGS)

R2_FINAL_DIR  := $(R2_DIR)/final
R2_FINAL_DEF  := $(R2_FINAL_DIR)/$(DESIGN).final.def
R2_FINAL_V    := $(R2_FINAL_DIR)/$(DESIGN).final.v
R2_FINAL_GDS  := $(R2_FINAL_DIR)/$(DESIGN).final.gds
R2_NETLIST    := $(R2_DIR)/synth/$(DESIGN).synth.v
R2_CHAINS     := $(R2_DIR)/place/$(DESIGN).chains.json
R2_ECO_DB     := $(R2_DIR)/eco/$(DESIGN).eco.odb
R2_ECO_SPEF   := $(R2_DIR)/eco/$(DESIGN).eco.spef

.PHONY: release2 release2-synth release2-place release2-cts release2-grt

# FLOW
# Each target runs the stages of the Makefile up to its own in the release
# 2.0 build folder.
release2:
	@$(MAKE) --no-print-directory gds $(R2_VARS)
	@echo "release 2.0 layout: $(R2_FINAL_DEF), $(R2_FINAL_V), $(R2_FINAL_GDS), chain description $(R2_CHAINS)"

release2-synth release2-place release2-cts release2-grt: release2-%:
	@$(MAKE) --no-print-directory $* $(R2_VARS)
