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

# Slow corner of every threshold voltage, and the SRAM, as the flow reads them
EQUIV_LIBS = $(shell echo 'source flow/config.tcl; puts [concat [corner_libs $$layout_vts $$corner_tag] $$macro_lib]' \
               | tclsh)

.PHONY: equiv equiv-broken equiv-reference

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
# $(call equiv_run,NAME,CANDIDATE) writes NAME.yaml and runs it, and leaves
# the exit status, seconds and verdict in shell variables.
define equiv_run
libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
sed -e "s|@CANDIDATE@|$(2)|" -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$${libs%, }|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@NAME@|$(1)|" \
  $(EQUIV_JOB) > $(EQUIV_DIR)/$(1).yaml; \
began=$$SECONDS; \
(cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CMD) --config $(1).yaml > $(1).out 2>&1); status=$$?; \
seconds=$$((SECONDS - began)); \
verdict=$$(sed -n 's/^.*Verdict: //p' $(EQUIV_DIR)/$(1).out | tail -1)
endef

equiv: equiv-reference
	@$(call equiv_run,netlist,netlist.v); \
	echo "equivalence of $(EQUIV_NETLIST) with the RTL, $$seconds s: $${verdict:-no verdict, exit $$status}"; \
	if [ $$status -ne 0 ]; then echo "FAIL equivalence: not proved, exit $$status, see $(EQUIV_DIR)/netlist.log"; exit 1; fi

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
