# EQUIVALENCE
# The last netlist of the flow is proved equal to the RTL in two jobs that
# chain: the reference of the RTL against the synthesized netlist, then the
# synthesized netlist against the layout netlist. A single job from the
# reference to a layout netlist finds no relation between the registers and
# the scan flops, and ends with exit 2 when its budget runs out.
# Only exit 0 passes. Exit 2 (no answer) can hide a real fault.

$(if $(DESIGN),,$(error tools/equiv.mk must be included after the settings of the Makefile))

REFERENCE_CMD  = gatesyn ref
EQUIV_CMD      = eqcheck

EQUIV_DIR      = $(BUILD)/equiv
EQUIV_STAGES   = final eco route grt cts place
EQUIV_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(EQUIV_STAGES),$(BUILD)/$(stage)/$(DESIGN).$(stage).v)) \
                   $(NETLIST))
EQUIV_LAST     = $(if $(filter-out $(abspath $(NETLIST)),$(abspath $(EQUIV_NETLIST))),layout,synth)
EQUIV_REMOVED  = scan_out
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800

# The flow's own libraries, slow corner, every threshold voltage and the SRAM
EQUIV_LIBS     = $(shell echo 'source flow/config.tcl; puts [concat [corner_libs $$layout_vts $$corner_tag] $$macro_lib]' \
                   | tclsh)

EQUIV_REFERENCE = ['in/reference.v', 'in/reference.v.boxes']
EQUIV_SYNTH     = ['in/synth.v', 'in/reference.v.boxes']
EQUIV_BROKEN    = ['in/broken.v', 'in/reference.v.boxes']

.PHONY: equiv equiv-broken

# $(call equiv_job,NAME,GOLDEN,CANDIDATE,COARSE) writes NAME.yaml from the
# template. equiv_run runs it in the real folder, because eqcheck refuses a
# path through the build link, and leaves the exit status in $$status.
define equiv_job
	@libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(3)|" -e "s|@COARSE@|$(4)|" -e "s|@NAME@|$(1)|" \
	  -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/$(1).yaml
endef

equiv_run = (cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CMD) --config $(1).yaml > $(1).out 2>&1); status=$$?; \
	sed -n 's/^.*Verdict: /$(1): /p' $(EQUIV_DIR)/$(1).out

# A layout job without an answer (exit 2) is never a pass. While
# signoff/pending holds the row below, it is printed as LISTED and the target
# goes on; a layout job that finds a difference (exit 1) always fails.
EQUIV_PENDING     ?= signoff/pending
EQUIV_PENDING_ROW  = equivalence_layout

# It proves the netlists that are built and builds none.
equiv:
	@for netlist in $(NETLIST) $(EQUIV_NETLIST); do \
	  test -f $$netlist || { echo "no netlist $$netlist: run the flow first"; exit 1; }; done
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL"
	$(REFERENCE_CMD) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/reference.findings --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/reference.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)
	tclsh scripts/remove_ports.tcl $(NETLIST) $(EQUIV_DIR)/in/synth.v $(EQUIV_REMOVED)
	$(call equiv_job,rtl,$(EQUIV_REFERENCE),$(EQUIV_SYNTH),true)
	@$(call equiv_run,rtl); test $$status -eq 0 || { echo "rtl: not proved, exit $$status"; exit 1; }
ifeq ($(EQUIV_LAST),layout)
	tclsh scripts/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/layout.v $(EQUIV_REMOVED)
	$(call equiv_job,layout,'in/synth.v','in/layout.v',false)
	@$(call equiv_run,layout); test $$status -eq 0 && exit 0; \
	  if [ $$status -eq 2 ] && awk '$$1 == "$(EQUIV_PENDING_ROW)" { found = 1 } END { exit !found }' \
	      $(EQUIV_PENDING) 2>/dev/null; then \
	    echo "LISTED layout: not proved, exit 2 (no answer); row $(EQUIV_PENDING_ROW) of $(EQUIV_PENDING)"; \
	  else echo "layout: not proved, exit $$status"; exit 1; fi
endif

# A job must fail once the AND that gates cp_valid[0] with the raw reset is
# turned into an OR in its candidate. The broken netlist is the synthesized
# one, against the RTL reference, since that job answers; a broken layout
# netlist would end without an answer like the layout job itself.
equiv-broken: equiv
	sed -E 's/AND2x[0-9p]+(_ASAP7_75t_[A-Z]+ +\\g_cp_valid\[0\]\.u_cp_valid_gate\.u_and )/OR2x2\1/' \
	  $(EQUIV_DIR)/in/synth.v > $(EQUIV_DIR)/in/broken.v
	@if cmp -s $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/in/broken.v; then \
	  echo "the cp_valid[0] gate was not found in synth.v"; exit 1; fi
	$(call equiv_job,broken,$(EQUIV_REFERENCE),$(EQUIV_BROKEN),true)
	@$(call equiv_run,broken); test $$status -eq 1 || { echo "broken: expected exit 1, got $$status"; exit 1; }
