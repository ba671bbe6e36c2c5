# LINK DISABLE LAYOUT
# Release 1.1 is a functional change made on the routed database of release
# 1.0. Its stages read the release's final database, netlists and chain
# description but never name them as prerequisites, so that no target here
# can rebuild release 1.0. Their content goes into the stamps instead, and a
# stage reruns when it changes.

$(if $(DESIGN),,$(error scripts/eco_layout.mk must be included after the settings of the Makefile))

LINK_LAYOUT_DIR  := $(BUILD)/link_disable
LINK_ECO_NETLIST ?= $(LINK_LAYOUT_DIR)/synth/$(DESIGN).synth.v
# The stages repeat exactly at a given thread count; the release 1.1 layout
# of record is built at 8.
LINK_THREADS     ?= 8
LINK_HOOKS_FILE  := tools/eco_hooks.tcl

LINK_PLACE_DIR   := $(LINK_LAYOUT_DIR)/place
LINK_ROUTE_DIR   := $(LINK_LAYOUT_DIR)/route
LINK_REPAIR_DIR  := $(LINK_LAYOUT_DIR)/repair
LINK_WIRES_DIR   := $(LINK_LAYOUT_DIR)/wires
LINK_FINAL_DIR   := $(LINK_LAYOUT_DIR)/final
LINK_CHECK_DIR   := $(LINK_LAYOUT_DIR)/checks

LINK_EDITS       := $(LINK_PLACE_DIR)/edits.tcl
LINK_PLACE_DB    := $(LINK_PLACE_DIR)/$(DESIGN).place.odb
LINK_PLACE_DEF   := $(LINK_PLACE_DIR)/$(DESIGN).place.def
LINK_CHAINS      := $(LINK_PLACE_DIR)/$(DESIGN).chains.json
LINK_ROUTE_DB    := $(LINK_ROUTE_DIR)/$(DESIGN).route.odb
LINK_REPAIR_DB   := $(LINK_REPAIR_DIR)/$(DESIGN).repair.odb
LINK_WIRES_DB    := $(LINK_WIRES_DIR)/$(DESIGN).wires.odb
LINK_WIRES_ROUNDS ?= 12
LINK_FINAL_DEF   := $(LINK_FINAL_DIR)/$(DESIGN).final.def
LINK_FINAL_V     := $(LINK_FINAL_DIR)/$(DESIGN).final.v
LINK_FINAL_SPEF  := $(LINK_FINAL_DIR)/$(DESIGN).final.spef
LINK_FINAL_GDS   := $(LINK_FINAL_DIR)/$(DESIGN).final.gds

# The release layout that the change starts from. The checks below hand the
# change's chain description to the release's scan targets as CHAINS, so
# the release's own is named here by its path.
RELEASE_DB       := $(ECO_DB)
RELEASE_V        := $(ECO_DIR)/$(DESIGN).eco.v
RELEASE_CHAINS   := $(PLACE_DIR)/$(DESIGN).chains.json
RELEASE_NETLIST  := $(NETLIST)

LINK_LIBERTY := $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
                           $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                           $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)

.PHONY: link-disable link-disable-edits link-disable-place link-disable-route link-disable-repair link-disable-wires \
        link-disable-checks-placed link-disable-scan-sim link-disable-equiv \
        link-disable-checks

link-disable: $(LINK_FINAL_DEF) $(LINK_FINAL_V) $(LINK_FINAL_SPEF) $(LINK_FINAL_GDS)
	@echo "release 1.1 layout: $(LINK_FINAL_DEF), $(LINK_FINAL_V), $(LINK_FINAL_SPEF), $(LINK_FINAL_GDS),"\
	  "chain description $(LINK_CHAINS)"

# $(call release_stamp,FILES) is the content stamp of the prerequisites and
# of the release files given, which are read but not made here.
define release_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$$file is missing: release 1.0 must be built first"; exit 1; }; done
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) $(1) > $$new && \
	  echo "LANES=$(LANES) SDC=$(FUNC_SDC)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define link_stage_env
	FLOW_SDC=$(FUNC_SDC) FLOW_SDC_SHIFT=$(SHIFT_SDC) FLOW_SDC_CAPTURE=$(CAPT_SDC) FLOW_THREADS=$(LINK_THREADS) \
	  FLOW_OUT=$(basename $@)
endef

# NETLIST EDIT
# The patched netlist is compared with the release's, function by function,
# and the cones of every changed register, clock gate enable and port are
# planned as an edit of the release layout.
link-disable-edits: $(LINK_EDITS)

$(LINK_PLACE_DIR)/edits.sha256: $(LINK_ECO_NETLIST) flow/eco_cones.py FORCE
	$(call release_stamp,$(RELEASE_NETLIST) $(RELEASE_V))

$(LINK_EDITS): $(LINK_PLACE_DIR)/edits.sha256
	python3 flow/eco_cones.py --old $(RELEASE_NETLIST) --new $(LINK_ECO_NETLIST) --layout $(RELEASE_V) \
	  --lef $(CELL_LEFS) --liberty $(LINK_LIBERTY) --prefix link_disable --threads $(LINK_THREADS) \
	  --edits $@.new --report $(@D)/cones.rpt > $(@D)/cones.log 2>&1 || (tail -20 $(@D)/cones.log; false)
	@mv $@.new $@
	@cat $(@D)/cones.log

# PLACEMENT
# Edit, sweep, clock leaves, legal placement with the old cells locked, scan
# stitching and the incremental global route.
link-disable-place: $(LINK_PLACE_DB)

$(LINK_PLACE_DIR)/inputs.sha256: $(LINK_EDITS) $(FUNC_SDC) $(TEST_SDC) $(FLOW_LIB) flow/link_disable_place.tcl FORCE
	$(call release_stamp,$(RELEASE_DB) $(RELEASE_CHAINS))

$(LINK_PLACE_DB): $(LINK_PLACE_DIR)/inputs.sha256
	$(link_stage_env) FLOW_DB_IN=$(RELEASE_DB) ECO_EDITS=$(LINK_EDITS) ECO_CHAINS_IN=$(RELEASE_CHAINS) \
	  ECO_CHAINS_OUT=$(LINK_CHAINS) \
	  $(LAYOUT_CMD) flow/link_disable_place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; false)
	@grep -aE '^(Netlist edit|Sweep|Placement|Placement repair|  group|Stagger group|Clock leaves|  chain|Changed nets)' $(@D)/place.log
	@grep -aE '^\[INFO GRT-0752\]' $(@D)/place.log | tail -1
	@cat $(@D)/summary.rpt

$(LINK_CHAINS) $(LINK_PLACE_DIR)/changed_nets.txt $(LINK_PLACE_DIR)/cells.txt $(LINK_PLACE_DIR)/new_loads.txt: \
  $(LINK_PLACE_DB)

# Parasitics of the placed change for its clock check: the release's
# extraction for every unchanged net and the global route's estimate for the
# changed ones.
LINK_PLACE_SPEF := $(LINK_PLACE_DIR)/$(DESIGN).place.spef

$(LINK_PLACE_SPEF): $(LINK_PLACE_DB) flow/merge_spef.py
	python3 flow/merge_spef.py --extracted $(ECO_SPEF) --estimated $(LINK_PLACE_DIR)/$(DESIGN).place_func_slow.spef \
	  --changed $(LINK_PLACE_DIR)/changed_nets.txt --out $@

# DETAILED ROUTE
# The changed nets, then buffers that take the new loads off old nets whose
# drivers lost setup slack.
link-disable-route: $(LINK_ROUTE_DB)

$(LINK_ROUTE_DIR)/inputs.sha256: $(LINK_PLACE_DB) $(LINK_PLACE_DIR)/changed_nets.txt $(LINK_PLACE_DIR)/new_loads.txt \
                                 $(FUNC_SDC) $(TEST_SDC) $(FLOW_LIB) flow/link_disable_route.tcl FORCE
	$(call release_stamp,)

$(LINK_ROUTE_DB): $(LINK_ROUTE_DIR)/inputs.sha256
	$(link_stage_env) FLOW_DB_IN=$(LINK_PLACE_DB) ECO_CHANGED_NETS=$(LINK_PLACE_DIR)/changed_nets.txt \
	  ECO_NEW_LOADS=$(LINK_PLACE_DIR)/new_loads.txt \
	  $(LAYOUT_CMD) flow/link_disable_route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; false)
	@grep -aE '^(Changed nets|Load isolation)' $(@D)/route.log
	@grep -aE 'DRT-0199' $(@D)/route.log | tail -1 | tee -a $(@D)/summary.rpt
	@cat $(@D)/summary.rpt

# REPAIR AND FILL
link-disable-repair: $(LINK_REPAIR_DB)

$(LINK_REPAIR_DIR)/inputs.sha256: $(LINK_ROUTE_DB) $(FUNC_SDC) $(TEST_SDC) $(FLOW_LIB) $(LINK_HOOKS_FILE) \
                                  flow/link_disable_repair.tcl FORCE
	$(call release_stamp,)

$(LINK_REPAIR_DB): $(LINK_REPAIR_DIR)/inputs.sha256
	$(link_stage_env) FLOW_DB_IN=$(LINK_ROUTE_DB) ECO_HOOKS=$(LINK_HOOKS_FILE) \
	  $(LAYOUT_CMD) flow/link_disable_repair.tcl > $(@D)/repair.log 2>&1 || (tail -20 $(@D)/repair.log; false)
	@grep -aE 'RCX-091[01]' $(@D)/repair.log
	@grep -aE 'DRT-0199' $(@D)/repair.log | tail -1 | tee -a $(@D)/summary.rpt
	@cat $(@D)/summary.rpt

# RELEASE WIRING OF THE NEIGHBOURS
# The routing stages also move wires of nets whose pins did not change. Each
# such neighbour gets its release wiring back where the router's rule check
# finds no violation on it; nets named in a violation keep the router's
# wiring in the next round, until a round is clean (flow/restore_wires.py).
# The restored layout is then extracted and timed as a stage of its own.
link-disable-wires: $(LINK_WIRES_DB)

$(LINK_WIRES_DIR)/inputs.sha256: $(LINK_REPAIR_DB) flow/restore_wires.py flow/link_disable_wires.tcl \
                                 $(FUNC_SDC) $(TEST_SDC) $(FLOW_LIB) FORCE
	$(call release_stamp,$(FINAL_DEF))

$(LINK_WIRES_DB): $(LINK_WIRES_DIR)/inputs.sha256
	@rm -f $(@D)/held.txt; touch $(@D)/held.txt; \
	for round in $$(seq 1 $(LINK_WIRES_ROUNDS)); do \
	  python3 flow/restore_wires.py restore --release $(FINAL_DEF) --layout $(LINK_REPAIR_DIR)/$(DESIGN).repair.def \
	    --held $(@D)/held.txt --out $(@D)/restored.def --restored $(@D)/restored.txt || exit 1; \
	  WIRES_STEP=check WIRES_DEF=$(@D)/restored.def WIRES_DRC=$(@D)/check_$$round.rpt WIRES_DB=$(@D)/restored.odb \
	    FLOW_THREADS=$(LINK_THREADS) $(LAYOUT_CMD) flow/link_disable_wires.tcl > $(@D)/check_$$round.log 2>&1 || \
	    { tail -20 $(@D)/check_$$round.log; exit 1; }; \
	  if ! grep -q '^violation type' $(@D)/check_$$round.rpt; then echo "round $$round: no violation"; break; fi; \
	  echo -n "round $$round: "; \
	  python3 flow/restore_wires.py hold --report $(@D)/check_$$round.rpt --restored $(@D)/restored.txt \
	    --held $(@D)/held.txt || exit 1; \
	  if [ $$round = $(LINK_WIRES_ROUNDS) ]; then echo "violations remain after $$round rounds"; exit 1; fi; \
	done
	$(link_stage_env) WIRES_STEP=final FLOW_DB_IN=$(@D)/restored.odb \
	  $(LAYOUT_CMD) flow/link_disable_wires.tcl > $(@D)/wires.log 2>&1 || (tail -20 $(@D)/wires.log; false)
	@test -f $(@D)/drc.rpt || { echo "no rule check report of the final layout"; exit 1; }
	@echo "rule check of the restored layout: Number of violations = $$(grep -c '^violation type' $(@D)/drc.rpt)." \
	  | tee -a $(@D)/summary.rpt
	@cat $(@D)/summary.rpt

# The round step must hold a restored net that a violation names, and fail
# on a report cut off after a violation's type and on a violation that names
# no restored net, which holding cannot mend.
WIRES_BAD := $(LINK_LAYOUT_DIR)/wires-bad

.PHONY: link-disable-wires-bad
link-disable-wires-bad:
	@rm -rf $(WIRES_BAD); mkdir -p $(WIRES_BAD)
	@python3 flow/restore_wires.py hold --report tests/cases/wires_drc_good.rpt \
	  --restored tests/cases/wires_restored.txt --held $(WIRES_BAD)/held.txt
	@grep -qx net1343 $(WIRES_BAD)/held.txt || { echo "the named restored net was not held"; exit 1; }
	@for case in cut other; do \
	  if python3 flow/restore_wires.py hold --report tests/cases/wires_drc_$$case.rpt \
	      --restored tests/cases/wires_restored.txt --held $(WIRES_BAD)/held_$$case.txt; then \
	    echo "the round step passed the $$case report"; exit 1; fi; \
	done
	@echo "wiring stage round step: held the named net, failed on both broken reports"

# FROZEN EXCEPTIONS
# The except list of the sign-off's [frozen] table is written from the
# placement stage's cells.txt. The file is read but not named as a
# prerequisite, so that these targets never rebuild the placement.
LINK_CELLS   := $(LINK_PLACE_DIR)/cells.txt
LINK_SIGNOFF := signoff/$(DESIGN)_eco.toml
FROZEN_BAD   := $(LINK_LAYOUT_DIR)/frozen-bad

.PHONY: link-disable-frozen-except link-disable-frozen-check link-disable-frozen-check-bad

link-disable-frozen-except:
	@python3 scripts/frozen_except.py --cells $(LINK_CELLS) --toml $(LINK_SIGNOFF)

link-disable-frozen-check:
	@python3 scripts/frozen_except.py --cells $(LINK_CELLS) --toml $(LINK_SIGNOFF) --check

# The check must fail on a list that lost the first removed cell and gained
# a made-up one, on a cells.txt changed the other way, and on a missing
# cells.txt, and it must name both cells where it can.
link-disable-frozen-check-bad:
	@test -f $(LINK_CELLS) || { echo "$(LINK_CELLS) is missing"; exit 1; }
	@rm -rf $(FROZEN_BAD); mkdir -p $(FROZEN_BAD)
	@name=$$(awk '$$1 == "removed" { print $$2; exit }' $(LINK_CELLS)); \
	test -n "$$name" || { echo "$(LINK_CELLS) lists no removed cell"; exit 1; }; \
	sed 's/"'$$name'",/"frozen_bad_cell",/' $(LINK_SIGNOFF) > $(FROZEN_BAD)/list.toml; \
	awk -v name=$$name '!($$1 == "removed" && $$2 == name)' $(LINK_CELLS) > $(FROZEN_BAD)/cells.txt; \
	echo "removed frozen_bad_cell BUFx2_ASAP7_75t_R" >> $(FROZEN_BAD)/cells.txt; \
	for case in list cells none; do \
	  cells=$(LINK_CELLS); toml=$(LINK_SIGNOFF); \
	  case $$case in \
	    list) toml=$(FROZEN_BAD)/list.toml; missing=$$name; extra=frozen_bad_cell ;; \
	    cells) cells=$(FROZEN_BAD)/cells.txt; missing=frozen_bad_cell; extra=$$name ;; \
	    none) cells=$(FROZEN_BAD)/none.txt ;; \
	  esac; \
	  if python3 scripts/frozen_except.py --cells $$cells --toml $$toml --check > $(FROZEN_BAD)/$$case.log 2>&1; then \
	    echo "the check passed the broken $$case case"; exit 1; fi; \
	  grep -m3 '^FAIL' $(FROZEN_BAD)/$$case.log; \
	  if [ $$case != none ]; then \
	    grep -qx "FAIL frozen except: missing $$missing" $(FROZEN_BAD)/$$case.log && \
	    grep -qx "FAIL frozen except: extra $$extra" $(FROZEN_BAD)/$$case.log || \
	    { echo "the $$case case did not name $$missing and $$extra"; exit 1; }; \
	  fi; \
	done
	@echo "frozen except check: failed on the broken list, the broken cells.txt and a missing cells.txt"

# FINAL VIEWS
$(LINK_FINAL_DEF) $(LINK_FINAL_V) $(LINK_FINAL_SPEF) &: $(LINK_WIRES_DB)
	@mkdir -p $(LINK_FINAL_DIR)
	cp $(LINK_WIRES_DIR)/$(DESIGN).wires.def $(LINK_FINAL_DEF)
	cp $(LINK_WIRES_DIR)/$(DESIGN).wires.v $(LINK_FINAL_V)
	cp $(LINK_WIRES_DIR)/$(DESIGN).wires.spef $(LINK_FINAL_SPEF)

# The release's GDS merge on the change's DEF
$(LINK_FINAL_GDS): $(LINK_FINAL_DEF) flow/merge_gds.py
	$(KLAYOUT_CMD) -rd def_file=$(LINK_FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)" \
	  -rd cells="$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd allowed_empty='fakeregfile_.*' \
	  -r flow/merge_gds.py > $(LINK_FINAL_DIR)/gds.log 2>&1 || (tail -20 $(LINK_FINAL_DIR)/gds.log; false)
	@tail -2 $(LINK_FINAL_DIR)/gds.log

# CHECKS
# The project's clock, cell and scan checks on the change's layout. Before
# routing, the scan check reads the placed netlist.
link-disable-checks-placed: $(LINK_PLACE_DB) $(LINK_PLACE_SPEF)
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(LINK_PLACE_DIR)/$(DESIGN).place.def \
	  CLOCK_SPEF=$(LINK_PLACE_SPEF) BUDGET_DIR=$(LINK_CHECK_DIR)/placed \
	  || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LINK_PLACE_DIR)/$(DESIGN).place.v \
	  CHAINS=$(LINK_CHAINS) CHECK_DIR=$(LINK_CHECK_DIR)/placed || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "placed layout of release 1.1 failed:$$failed"; exit 1; fi

link-disable-checks: $(LINK_FINAL_DEF) $(LINK_FINAL_V) $(LINK_FINAL_SPEF)
	@failed=""; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DEF=$(LINK_FINAL_DEF) CLOCK_SPEF=$(LINK_FINAL_SPEF) \
	  BUDGET_DIR=$(LINK_CHECK_DIR)/final || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-cells CELLS_DEF=$(LINK_FINAL_DEF) BUDGET_DIR=$(LINK_CHECK_DIR)/final \
	  || failed="$$failed check-cells"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LINK_FINAL_V) CHAINS=$(LINK_CHAINS) \
	  CHECK_DIR=$(LINK_CHECK_DIR)/final || failed="$$failed check-scan"; \
	if [ -n "$$failed" ]; then echo "final layout of release 1.1 failed:$$failed"; exit 1; fi

# The unit-delay shift simulation through every chain of the final netlist
link-disable-scan-sim: $(LINK_FINAL_V)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LINK_FINAL_V) CHAINS=$(LINK_CHAINS) \
	  SIM_SCAN=$(LINK_LAYOUT_DIR)/scan-sim

# The project's equivalence job, on the final netlist against the patched RTL
link-disable-equiv: $(LINK_FINAL_V) $(LINK_ECO_LIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LINK_FINAL_V) EQUIV_DIR=$(LINK_LAYOUT_DIR)/equiv \
	  EQUIV_RTL_FILES="$$(grep -v '^[-+]' $(LINK_ECO_LIST) | xargs)"

# HAND-OFF VIEWS
# The views of release 1.1 are written from its final layout into a folder of
# their own, and its abstract and timing models are committed in views/1.1,
# apart from those of release 1.0.
LINK_VIEWS_DIR  := $(LINK_LAYOUT_DIR)/views
LINK_VIEWS_VARS  = VIEWS_DB=$(LINK_WIRES_DB) VIEWS_SPEF_IN=$(LINK_FINAL_SPEF) VIEWS_NETLIST=$(LINK_FINAL_V) \
                   VIEWS_DEF_IN=$(LINK_FINAL_DEF) VIEWS_GDS_IN=$(LINK_FINAL_GDS) VIEWS_CHAINS_IN=$(LINK_CHAINS) \
                   VIEWS_DIR=$(LINK_VIEWS_DIR) VIEWS_COMMITTED=views/1.1

.PHONY: link-disable-views link-disable-views-update link-disable-check-views

link-disable-views: $(LINK_FINAL_DEF) $(LINK_FINAL_V) $(LINK_FINAL_SPEF) $(LINK_FINAL_GDS)
	@$(MAKE) --no-print-directory views $(LINK_VIEWS_VARS)

link-disable-views-update: link-disable-views
	@$(MAKE) --no-print-directory views-update $(LINK_VIEWS_VARS)

link-disable-check-views: link-disable-views
	@failed=""; \
	for check in check-views-lef check-views-liberty check-views-sdc; do \
	  $(MAKE) --no-print-directory $$check $(LINK_VIEWS_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views of release 1.1 failed:$$failed"; exit 1; fi

# ANNOTATED SHIFT SIMULATION AND SCAN PROTOCOL
# The matrix of annotated shift runs (SS and FF, five start states) and the
# protocol windows, with the delays and port timing of the release 1.1
# layout, in a folder of their own. Release 1.1 has its own protocol file,
# since its chain ends moved the scan_in and scan_out windows by a few ps.
LINK_SIM_VARS = SCAN_NETLIST=$(LINK_FINAL_V) CHAINS=$(LINK_CHAINS) SIM_SCAN=$(LINK_LAYOUT_DIR)/scan-sim \
                TIMING_DB=$(LINK_WIRES_DB) TIMING_SPEF_IN=$(LINK_FINAL_SPEF) SCAN_PROTOCOL=doc/scan_protocol_1.1.json

.PHONY: link-disable-scan-sim-matrix link-disable-scan-protocol-check

link-disable-scan-sim-matrix: $(LINK_FINAL_V) $(LINK_FINAL_SPEF)
	@$(MAKE) --no-print-directory scan-sim-matrix $(LINK_SIM_VARS)

link-disable-scan-protocol-check: $(LINK_FINAL_V) $(LINK_FINAL_SPEF)
	@$(MAKE) --no-print-directory scan-protocol-check $(LINK_SIM_VARS)

# PICTURE
# The release 1.1 layout by unit with the cells that the change added marked,
# for its run record. It is committed, so it is made only on request.
LINK_PICTURE := runs/eco_link_disable.png

.PHONY: link-disable-picture

link-disable-picture: flow/layout_picture.py
	@test -f $(LINK_FINAL_DEF) || { echo "$(LINK_FINAL_DEF) is missing, run make link-disable first"; exit 1; }
	$(KLAYOUT_CMD) -rd def_file=$(LINK_FINAL_DEF) -rd start_def=$(FINAL_DEF) -rd png_file=$(LINK_PICTURE) \
	  -rd design=$(DESIGN) -rd lefs="$(CELL_LEFS)" -rd image_width=2400 \
	  -r flow/layout_picture.py > $(LINK_FINAL_DIR)/picture.log 2>&1 || (tail -20 $(LINK_FINAL_DIR)/picture.log; false)
	@tail -1 $(LINK_FINAL_DIR)/picture.log
