# EQUIVALENCE
# eqcheck proves a netlist of the flow equal to the RTL in one job, against
# a reference that gatesyn writes of the RTL. Only exit 0 passes. Exit 2 is
# no answer and can hide a real fault.

REFERENCE_CMD = gatesyn ref
EQUIV_CMD     = eqcheck

EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_NETLIST   ?= $(FINAL_V)
EQUIV_DIR       ?= $(BUILD)/equiv
EQUIV_JOB       ?= tools/equiv.yaml
EQUIV_REMOVED   ?= scan_out
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 600
EQUIV_EXPECT    ?= 0

# Slow corner of every threshold voltage, and the SRAM, as the flow reads them
EQUIV_LIBS = $(shell echo 'source flow/config.tcl; puts [concat [corner_libs $$layout_vts $$corner_tag] $$macro_lib]' \
               | tclsh)

.PHONY: equiv equiv-broken equiv-reference equiv-rtl

# INPUTS
# eqcheck refuses inputs in its working folder and paths through the build
# link, so the inputs go one folder below the real job folder. The scan
# outputs leave both designs, and the scan flops of the netlist copy are
# written as plain flops behind their mux (scripts/plain_scan_flops.tcl).
equiv-reference:
	@for file in $(EQUIV_RTL_FILES) $(EQUIV_NETLIST); do \
	  test -f $$file || { echo "equivalence: no input $$file"; exit 1; }; done
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE_CMD) --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(EQUIV_DIR)/reference.findings \
	  --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; false)
	tclsh scripts/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/ports_removed.v $(EQUIV_REMOVED)
	tclsh scripts/plain_scan_flops.tcl $(EQUIV_DIR)/ports_removed.v $(EQUIV_DIR)/in/netlist.v

# JOB
# $(call equiv_run,NAME,CANDIDATE[,GOLDEN,JOB]) writes NAME.yaml and runs
# it, and leaves the exit status, seconds and verdict in shell variables.
define equiv_run
libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
sed -e "s|@CANDIDATE@|$(2)|" -e "s|@GOLDEN@|$(3)|" -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$${libs%, }|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@NAME@|$(1)|" \
  $(or $(4),$(EQUIV_JOB)) > $(EQUIV_DIR)/$(1).yaml; \
began=$$SECONDS; \
(cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CMD) --config $(1).yaml > $(1).out 2>&1); status=$$?; \
seconds=$$((SECONDS - began)); \
verdict=$$(sed -n 's/^.*Verdict: //p' $(EQUIV_DIR)/$(1).out | tail -1)
endef

# EQUIV_EXPECT=1 turns a job into a broken case: it passes only where a
# difference is found.
equiv: equiv-reference
	@$(call equiv_run,netlist,netlist.v); \
	echo "equivalence of $(EQUIV_NETLIST) with the RTL, $$seconds s: $${verdict:-no verdict, exit $$status}"; \
	if [ $$status -ne $(EQUIV_EXPECT) ]; then \
	  echo "FAIL equivalence: exit $$status, expected $(EQUIV_EXPECT), see $(EQUIV_DIR)/netlist.log"; exit 1; fi

# BROKEN CASES
# Each must be found to differ (exit 1), and no answer fails. The gate case
# turns the AND that gates cp_valid[0] with the raw reset into an OR. The
# enable case puts hdr_valid on the scan enable of one flop before the scan
# flops are rewritten, so it fails only if the rewrite keeps the enable.
EQUIV_BREAK_GATE   = s/AND2x[0-9p]+(_ASAP7_75t_[A-Z]+ +\\g_cp_valid\[0\]\.u_cp_valid_gate\.u_and )/OR2x2\1/
EQUIV_BREAK_ENABLE = s/(\\u_regs\.apb_pready\$$_DFF_P_ +\([^;]*\.SE\()[^)]*/\1hdr_valid/

equiv-broken:
	@test -f $(EQUIV_DIR)/in/netlist.v || $(MAKE) --no-print-directory equiv-reference
	sed -E '$(EQUIV_BREAK_GATE)' $(EQUIV_DIR)/in/netlist.v > $(EQUIV_DIR)/in/broken_gate.v
	sed -z -E '$(EQUIV_BREAK_ENABLE)' $(EQUIV_DIR)/ports_removed.v > $(EQUIV_DIR)/broken_enable.v
	tclsh scripts/plain_scan_flops.tcl $(EQUIV_DIR)/broken_enable.v $(EQUIV_DIR)/in/broken_enable.v
	@failed=0; \
	for case in gate enable; do \
	  if cmp -s $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/broken_$$case.v; then \
	    echo "FAIL equivalence broken $$case: the netlist was not changed"; failed=1; continue; \
	  fi; \
	  $(call equiv_run,broken_$$case,broken_$$case.v); \
	  echo "equivalence of the broken $$case netlist with the RTL, $$seconds s: $${verdict:-no verdict, exit $$status}"; \
	  if [ $$status -ne 1 ]; then echo "FAIL equivalence broken $$case: exit $$status, expected 1"; failed=1; fi; \
	done; \
	exit $$failed

# RTL AGAINST RTL
# Two releases of the source are compared both ways round, each once as the
# golden and once as the candidate. eqcheck reads word-level cells only in
# the golden, so the candidate is the generic gates that gatesyn dumps at its
# first bit stage (tools/equiv_gates.tcl). EQUIV_OLD_EDIT filters both texts
# of the earlier release before the jobs. The SRAMs are compared at all of
# their pins.
#
# Where registers were copied or moved, no pairing of the registers holds
# from every power-up, so equiv_rtl3.yaml proves the releases alike from
# reset instead. Both resets are held for 8 rounds of all three clocks, which
# are not compared, and what a register without reset holds after them is
# free. EQUIV_RTL_JOBS picks the sides that a release runs.
EQUIV_GATES_CMD  = gatesyn tools/equiv_gates.tcl
EQUIV_RTL_JOB   ?= tools/equiv_rtl.yaml
EQUIV_OLD_FILES ?=
EQUIV_NEW_FILES ?=
EQUIV_OLD_NAME  ?= the earlier RTL
EQUIV_NEW_NAME  ?= the new RTL
EQUIV_OLD_EDIT  ?= cat
EQUIV_RTL_JOBS  ?= new_against_old old_against_new

# $(call equiv_texts,SIDE,FILES) writes the reference and the generic gates
# of one release.
define equiv_texts
	$(REFERENCE_CMD) --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_DIR)/$(1)_reference.findings --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/$(1)_reference.v $(2) \
	  > $(EQUIV_DIR)/$(1)_reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)_reference.log; false)
	EQUIV_GATES_SOURCES="$(2)" EQUIV_GATES_OUT=$(EQUIV_DIR)/$(1).gates.v EQUIV_THREADS=$(EQUIV_THREADS) \
	  LANES=$(LANES) $(EQUIV_GATES_CMD) > $(EQUIV_DIR)/$(1)_gates.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/$(1)_gates.log; false)
endef

equiv-rtl:
	@test -n "$(EQUIV_OLD_FILES)" -a -n "$(EQUIV_NEW_FILES)" || { echo "equivalence: no RTL files given"; exit 1; }
	@for file in $(EQUIV_OLD_FILES) $(EQUIV_NEW_FILES); do \
	  test -f $$file || { echo "equivalence: no input $$file"; exit 1; }; done
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_texts,old,$(EQUIV_OLD_FILES))
	$(call equiv_texts,new,$(EQUIV_NEW_FILES))
	$(EQUIV_OLD_EDIT) < $(EQUIV_DIR)/old_reference.v > $(EQUIV_DIR)/in/old_reference.v
	$(EQUIV_OLD_EDIT) < $(EQUIV_DIR)/old.gates.v > $(EQUIV_DIR)/in/old.gates.v
	cp $(EQUIV_DIR)/new_reference.v $(EQUIV_DIR)/new.gates.v $(EQUIV_DIR)/in/
	cmp -s $(EQUIV_DIR)/old_reference.v.boxes $(EQUIV_DIR)/new_reference.v.boxes \
	  || { echo "equivalence: the two releases have different black boxes"; exit 1; }
	cp $(EQUIV_DIR)/old_reference.v.boxes $(EQUIV_DIR)/in/boxes
	@failed=0; \
	for job in $(EQUIV_RTL_JOBS); do \
	  case $$job in \
	    new_against_old) golden=old_reference.v; candidate=new.gates.v; \
	      text="$(EQUIV_NEW_NAME) against the golden $(EQUIV_OLD_NAME)";; \
	    old_against_new) golden=new_reference.v; candidate=old.gates.v; \
	      text="$(EQUIV_OLD_NAME) against the golden $(EQUIV_NEW_NAME)";; \
	  esac; \
	  $(call equiv_run,$$job,$$candidate,$$golden,$(EQUIV_RTL_JOB)); \
	  echo "equivalence of $$text, $$seconds s: $${verdict:-no verdict, exit $$status}"; \
	  if [ $$status -ne $(EQUIV_EXPECT) ]; then \
	    echo "FAIL equivalence $$job: exit $$status, expected $(EQUIV_EXPECT), see $(EQUIV_DIR)/$$job.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
