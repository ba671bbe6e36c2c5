# HAND-OFF VIEWS
# Abstract, timing models, netlist, parasitics, constraints, chain
# description, DEF and GDS of a layout, in VIEWS_DIR. The abstract and the
# timing models are also committed in VIEWS_COMMITTED (make views-update
# copies them there). The source layout and both folders can be set, so that
# a later layout builds its own views beside these.
VIEWS_DB        ?= $(ECO_DB)
VIEWS_SPEF_IN   ?= $(ECO_SPEF)
VIEWS_NETLIST   ?= $(FINAL_V)
VIEWS_DEF_IN    ?= $(FINAL_DEF)
VIEWS_GDS_IN    ?= $(FINAL_GDS)
VIEWS_CHAINS_IN ?= $(CHAINS)
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_COMMITTED ?= views

# The timer that writes and checks the hand-off SDC. The layout tool's is
# fast enough for CI, and OpenROAD's picks the reference registers as the
# sign-off command does. Another timer needs a views folder of its own.
VIEWS_TIMER_CMD ?= $(LAYOUT_CMD)

# Logs and intermediate files stay out of the hand-off folder.
VIEWS_WORK     := $(VIEWS_DIR)-work
VIEWS_SDC_DIR  := $(VIEWS_DIR)/constraints
VIEWS_MODES    := func shift capture
VIEWS_CORNERS  := ss tt ff
VIEWS_LEF      := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_SPEFS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN).$(corner).spef)
VIEWS_SDCS     := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SDC_DIR)/$(DESIGN).$(mode).$(corner).sdc))
VIEWS_CHAINS   := $(VIEWS_DIR)/$(DESIGN).chains.json $(VIEWS_DIR)/$(DESIGN).chains.txt

# Functional models at every corner, test-mode models at SS and FF
VIEWS_MODELS   := func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff
VIEWS_LIBS     := $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/$(DESIGN)_$(model).lib)

VIEWS_FILES    := $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).def \
                  $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_SDCS) $(VIEWS_CHAINS)

upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views views-update check-views-liberty check-views-liberty-bad check-views-lef check-views-lef-bad \
        check-views-sdc check-views-sdc-bad

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

# CONSTRAINTS
# The hand-off SDC of each mode and corner is written by the timer after it
# has read the mode's constraints on the layout with that corner's
# parasitics. The port budgets then name the register that the constraints
# took as reference at that corner, which differs between corners, so each
# corner has its own file.
define views_sdc
$(VIEWS_SDC_DIR)/$(DESIGN).$(1).$(2).sdc: $(VIEWS_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN).$(2).spef \
    constraints/$(SDC_STEM).$(1).sdc flow/views_sdc.tcl scripts/handoff_sdc.py flow/config.tcl
	@mkdir -p $$(@D) $(VIEWS_WORK)
	VIEWS_DEF=$(VIEWS_DIR)/$(DESIGN).def VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).$(2).spef \
	  VIEWS_SDC=constraints/$(SDC_STEM).$(1).sdc VIEWS_CORNER=$(call upper,$(2)) \
	  VIEWS_RAW=$(VIEWS_WORK)/$(DESIGN).$(1).$(2).raw.sdc \
	  $(VIEWS_TIMER_CMD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 || \
	  (tail -20 $(VIEWS_WORK)/sdc_$(1)_$(2).log; false)
	python3 scripts/handoff_sdc.py $(VIEWS_WORK)/$(DESIGN).$(1).$(2).raw.sdc \
	  --ports $(VIEWS_WORK)/$(DESIGN).$(1).$(2).raw.sdc.ports --registers $(VIEWS_WORK)/$(DESIGN).$(1).$(2).raw.sdc.registers \
	  --units $(VIEWS_WORK)/$(DESIGN).$(1).$(2).raw.sdc.units --source constraints/$(SDC_STEM).$(1).sdc \
	  --layout $(VIEWS_DIR)/$(DESIGN).def --parasitics $(VIEWS_DIR)/$(DESIGN).$(2).spef --corner $(call upper,$(2)) --out $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

# The models are written from copies of the mode constraints whose driving
# cell leaves out the clock ports.
# In the func copy the apb_rst_n bound on the apb_pready reset gate ends at
# input B, the reset side, alone. Bounding input A as well, which the APB
# register drives, makes the timer cut that register's path to apb_pready at
# A, so the model would have no pready arcs, while sign-off times the path
# against its output budget. The layout keeps the mode's own file.
PREADY_GATE_LINE := ^set pready_gate .*-filter "direction == input"\]$$
PREADY_GATE_B    := -filter "lib_pin_name == B"]

# A speed grade's constraints source the mode's own file, which is written
# in place first (scripts/inline_sdc.py).
$(VIEWS_WORK)/$(DESIGN).%.model.sdc: constraints/$(SDC_STEM).%.sdc $(SDC_INCLUDES) scripts/inline_sdc.py
	@mkdir -p $(@D)
	python3 scripts/inline_sdc.py $< > $@.whole
	sed -e '/^set_driving_cell /s/\[all_inputs\]/[all_inputs -no_clocks]/' \
	  -e '/$(PREADY_GATE_LINE)/s/-filter "direction == input"\]$$/$(PREADY_GATE_B)/' $@.whole > $@.new
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@.new || \
	  { echo "no set_driving_cell on [all_inputs] in $<"; rm -f $@.new; exit 1; }
	@if [ $* = func ]; then \
	  grep -q '$(PREADY_GATE_LINE)' $@.whole && grep -qF -- '$(PREADY_GATE_B)' $@.new || \
	  { echo "no pready gate pins to narrow in $<"; rm -f $@.new; exit 1; }; fi
	@mv $@.new $@

# LAYOUT FILES
$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(VIEWS_DEF_IN)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS_IN)
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The extraction rules of the kit hold one process model, so the ECO stage's
# extraction of the final layout serves every corner.
$(VIEWS_SPEFS): $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF_IN) $@

# CHAIN DESCRIPTION
# The stitch step's description goes over as it is, once the scan check has
# held it to the netlist of the views, with a readable summary beside it.
$(VIEWS_DIR)/$(DESIGN).chains.json: $(VIEWS_CHAINS_IN) $(VIEWS_NETLIST) scripts/check_scan.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	python3 scripts/check_scan.py $(VIEWS_NETLIST) --lef $(CELL_LEFS) --chains $(VIEWS_CHAINS_IN) \
	  --report $(VIEWS_WORK)/chains.rpt > /dev/null || (tail -5 $(VIEWS_WORK)/chains.rpt; false)
	cp $(VIEWS_CHAINS_IN) $@

$(VIEWS_DIR)/$(DESIGN).chains.txt: $(VIEWS_DIR)/$(DESIGN).chains.json scripts/chains_view.py
	python3 scripts/chains_view.py $< --source $(VIEWS_CHAINS_IN) --netlist $(VIEWS_NETLIST) --out $@

# ABSTRACT
$(VIEWS_LEF): $(VIEWS_DB) flow/views_lef.tcl flow/config.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@ \
	  $(LAYOUT_CMD) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || (tail -20 $(VIEWS_WORK)/lef.log; false)
	@grep -E '^Abstract' $(VIEWS_WORK)/lef.log

# TIMING MODELS
# One session for each model, with one corner loaded.
define views_model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN).$(2).spef \
    $(VIEWS_WORK)/$(DESIGN).$(1).model.sdc flow/views_model.tcl flow/config.tcl
	@mkdir -p $$(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN).$(2).spef \
	  VIEWS_SDC=$(VIEWS_WORK)/$(DESIGN).$(1).model.sdc VIEWS_MODE=$(1) \
	  VIEWS_CORNER=$(call upper,$(2)) VIEWS_LIBRARY=$(DESIGN)_$(1)_$(2) VIEWS_OUT=$$@ \
	  $(LAYOUT_CMD) flow/views_model.tcl > $(VIEWS_WORK)/$(1)_$(2).log 2>&1 || \
	  (tail -20 $(VIEWS_WORK)/$(1)_$(2).log; false)
endef
$(foreach model,$(VIEWS_MODELS),$(eval $(call views_model,$(word 1,$(subst _, ,$(model))),$(word 2,$(subst _, ,$(model))))))

# The committed copies must equal the built ones (signoff's rebuilt check).
views-update: $(VIEWS_LEF) $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_COMMITTED)/

# VIEW CHECKS
# Each model is held to a timing session of the final DEF and SPEF at its
# corner, with the constraints that it was written from. The test-mode
# models are judged on the scan ports and scan_en alone.
VIEWS_CHECK      := $(VIEWS_DIR)-check
VIEWS_TEST_PORTS := 'scan_in*' 'scan_out*' scan_en

$(VIEWS_CHECK)/%.fig: $(VIEWS_DEF_IN) $(VIEWS_SPEFS) scripts/check_views_timing.tcl flow/config.tcl \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(DESIGN).$(mode).model.sdc)
	@mkdir -p $(@D)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  CHECK_DEF=$(VIEWS_DEF_IN) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).$$corner.spef \
	  CHECK_SDC=$(VIEWS_WORK)/$(DESIGN).$$mode.model.sdc CHECK_CORNER=$$(echo $$corner | tr a-z A-Z) \
	  CHECK_FIGURES=$@.new $(LAYOUT_CMD) scripts/check_views_timing.tcl > $(VIEWS_CHECK)/$*.log 2>&1 || \
	  { tail -5 $(VIEWS_CHECK)/$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

check-views-liberty: $(VIEWS_LIBS) $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK)/$(model).fig)
	@set -f; failed=0; for model in $(VIEWS_MODELS); do \
	  ports=$$([ $${model%%_*} = func ] && echo '*' || echo $(VIEWS_TEST_PORTS)); \
	  python3 scripts/check_views.py liberty $(VIEWS_DIR)/$(DESIGN)_$$model.lib \
	    --figures $(VIEWS_CHECK)/$$model.fig --library $(DESIGN)_$$model --ports $$ports \
	    --report $(VIEWS_CHECK)/$$model.rpt > /dev/null; status=$$?; \
	  grep -E '^(Timing model|FAIL)' $(VIEWS_CHECK)/$$model.rpt | head -12; \
	  tail -3 $(VIEWS_CHECK)/$$model.rpt; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "timing model checks: $$failed of $(words $(VIEWS_MODELS)) failed"; test $$failed -eq 0

# The check must fail on a model without one setup arc, with one clock to
# output 30 ps slow, one lockup latch setup 30 ps short and one early arc from
# a clock that reaches no path, and on a model cut off in the middle.
LIBERTY_MISSES := 'FAIL missing arc setup hdr_data\[5\]' 'FAIL arc clock_to_output cp_valid\[0\] rise clk rise max' \
                  'FAIL arc setup scan_in\[10\] rise clk rise' 'FAIL extra arc clock_to_output cp_valid\[1\] rise apb_clk rise min' \
                  'FAIL model read'

check-views-liberty-bad: $(VIEWS_DIR)/$(DESIGN)_func_ss.lib $(VIEWS_CHECK)/func_ss.fig
	@mkdir -p $(VIEWS_CHECK)/bad
	python3 tests/cases/views_liberty_bad.py $(VIEWS_DIR)/$(DESIGN)_func_ss.lib \
	  $(VIEWS_CHECK)/bad/damaged.lib $(VIEWS_CHECK)/bad/cut.lib
	@for model in damaged cut; do \
	  if python3 scripts/check_views.py liberty $(VIEWS_CHECK)/bad/$$model.lib --figures $(VIEWS_CHECK)/func_ss.fig \
	      --library $(DESIGN)_func_ss --report $(VIEWS_CHECK)/bad/$$model.rpt > /dev/null; then \
	    echo "timing model check passed the $$model model"; exit 1; fi; \
	done
	@cat $(VIEWS_CHECK)/bad/*.rpt | grep -E "^FAIL ($$(echo $(LIBERTY_MISSES) | sed 's/FAIL //g; s/ /|/g'))" | head -8; \
	for miss in $(LIBERTY_MISSES); do \
	  cat $(VIEWS_CHECK)/bad/*.rpt | grep -q "^$$miss" || { echo "not caught: $$miss"; exit 1; }; \
	done

check-views-lef: $(VIEWS_LEF)
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_views.py lef $(VIEWS_LEF) --def $(VIEWS_DEF_IN) --report $(VIEWS_CHECK)/lef.rpt

# The check must fail on an abstract of the wrong size, with one pin moved,
# one on the wrong layer, one missing and one extra.
LEF_MISSES := 'FAIL size' 'FAIL pin hdr_data\[5\]' 'FAIL pin link_deq\[0\]' 'FAIL missing pins' 'FAIL extra pins'

check-views-lef-bad: $(VIEWS_LEF)
	@mkdir -p $(VIEWS_CHECK)/bad
	python3 tests/cases/views_lef_bad.py $(VIEWS_LEF) $(VIEWS_CHECK)/bad/damaged.lef
	@if python3 scripts/check_views.py lef $(VIEWS_CHECK)/bad/damaged.lef --def $(VIEWS_DEF_IN) \
	    --report $(VIEWS_CHECK)/bad/lef.rpt > /dev/null; then \
	  echo "abstract check passed a damaged abstract"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(VIEWS_CHECK)/bad/lef.rpt | cut -c1-160
	@for miss in $(LEF_MISSES); do \
	  grep -q "^$$miss" $(VIEWS_CHECK)/bad/lef.rpt || { echo "not caught: $$miss"; exit 1; }; \
	done

# HAND-OFF SDC CHECK
# Each hand-off SDC and the project's constraints of its mode are read in
# sessions of their own on the DEF and SPEF of the views, one corner each.
# Every endpoint must have the same worst setup and hold slack from both, to
# 0.001 ps, and the hand-off files must hold plain SDC alone.
VIEWS_SDC_CHECK   := $(VIEWS_CHECK)/sdc
VIEWS_SDC_TIMEOUT := 600

# $(call views_slacks,SDC,CORNER,TABLE)
views_slacks = CHECK_DEF=$(VIEWS_DIR)/$(DESIGN).def CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN).$(2).spef CHECK_SDC=$(1) \
  CHECK_CORNER=$(call upper,$(2)) CHECK_TABLE=$(3).new timeout $(VIEWS_SDC_TIMEOUT) env $(VIEWS_TIMER_CMD) \
  scripts/check_views_sdc.tcl > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; rm -f $(3).new; exit 1; }; \
  mv $(3).new $(3)

define views_sdc_tables
$(VIEWS_SDC_CHECK)/$(1).$(2).handoff.txt: $(VIEWS_SDC_DIR)/$(DESIGN).$(1).$(2).sdc $(VIEWS_DIR)/$(DESIGN).def \
    $(VIEWS_DIR)/$(DESIGN).$(2).spef scripts/check_views_sdc.tcl flow/config.tcl
	@mkdir -p $$(@D)
	@$$(call views_slacks,$(VIEWS_SDC_DIR)/$(DESIGN).$(1).$(2).sdc,$(2),$$@)

$(VIEWS_SDC_CHECK)/$(1).$(2).project.txt: constraints/$(SDC_STEM).$(1).sdc $(VIEWS_DIR)/$(DESIGN).def \
    $(VIEWS_DIR)/$(DESIGN).$(2).spef scripts/check_views_sdc.tcl flow/config.tcl
	@mkdir -p $$(@D)
	@$$(call views_slacks,constraints/$(SDC_STEM).$(1).sdc,$(2),$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_tables,$(mode),$(corner)))))

VIEWS_SDC_TABLES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                      $(foreach side,handoff project,$(VIEWS_SDC_CHECK)/$(mode).$(corner).$(side).txt)))

check-views-sdc: $(VIEWS_SDCS) $(VIEWS_SDC_TABLES)
	@python3 scripts/check_views.py sdc --sdc $(VIEWS_SDCS) --tables $(VIEWS_SDC_CHECK) --modes $(VIEWS_MODES) \
	  --corners $(VIEWS_CORNERS) --report $(VIEWS_SDC_CHECK)/check.rpt | grep -vE '^PASS plain'; \
	  exit $${PIPESTATUS[0]}

# The check must fail on the func SS file with the late output delay of
# cp_data[17] 20 ps longer, on one that sources a file and calls a
# procedure, and on a slack table cut off before its end.
VIEWS_SDC_BAD := $(VIEWS_SDC_CHECK)/bad
SDC_MISSES    := 'FAIL func SS setup cp_data\[17\] clk' 'FAIL plain unplain.sdc' 'FAIL func SS: handoff table'

# $(call views_sdc_fails,CASE,SDC,TABLES)
views_sdc_fails = if python3 scripts/check_views.py sdc --sdc $(2) --tables $(3) --modes func --corners ss \
  --report $(VIEWS_SDC_BAD)/$(1).rpt > /dev/null; then echo "SDC check passed the $(1) case"; exit 1; fi

check-views-sdc-bad: $(VIEWS_SDC_DIR)/$(DESIGN).func.ss.sdc $(VIEWS_SDC_CHECK)/func.ss.handoff.txt \
    $(VIEWS_SDC_CHECK)/func.ss.project.txt
	@rm -rf $(VIEWS_SDC_BAD)
	@mkdir -p $(VIEWS_SDC_BAD)/damaged $(VIEWS_SDC_BAD)/cut
	python3 tests/cases/views_sdc_bad.py $(VIEWS_SDC_DIR)/$(DESIGN).func.ss.sdc $(VIEWS_SDC_CHECK)/func.ss.handoff.txt \
	  $(VIEWS_SDC_BAD)
	@cp $(VIEWS_SDC_CHECK)/func.ss.project.txt $(VIEWS_SDC_BAD)/damaged/
	@cp $(VIEWS_SDC_CHECK)/func.ss.project.txt $(VIEWS_SDC_BAD)/cut/
	@$(call views_slacks,$(VIEWS_SDC_BAD)/damaged.sdc,ss,$(VIEWS_SDC_BAD)/damaged/func.ss.handoff.txt)
	@$(call views_sdc_fails,damaged,$(VIEWS_SDC_BAD)/damaged.sdc,$(VIEWS_SDC_BAD)/damaged)
	@$(call views_sdc_fails,unplain,$(VIEWS_SDC_BAD)/unplain.sdc,$(VIEWS_SDC_CHECK))
	@$(call views_sdc_fails,cut,$(VIEWS_SDC_DIR)/$(DESIGN).func.ss.sdc,$(VIEWS_SDC_BAD)/cut)
	@cat $(VIEWS_SDC_BAD)/*.rpt | grep -E '^FAIL' | sort -u | cut -c1-160 | head -6
	@for miss in $(SDC_MISSES); do \
	  cat $(VIEWS_SDC_BAD)/*.rpt | grep -q "^$$miss" || { echo "not caught: $$miss"; exit 1; }; \
	done
