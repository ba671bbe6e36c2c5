# RELEASE 2.0 BENCH
# The locked release 1.1 testbench and reference model, from the patched
# copy, run on the release 2.0 source tree under the release 2.0 wrapper,
# which also checks the read and write clock pins of every SRAM.

$(if $(R2_DIR),,$(error scripts/release2_bench.mk must be included after scripts/release2.mk))

R2_BENCH_DIR   := $(R2_DIR)/tb
R2_WRAPPER     := tb2/mcp_clock_tb.sv
R2_SRAM        := rtl2/mcp_sram_2p.sv
R2_SIM_RTL      = $(shell cat $(R2_RTL_LIST))
R2_SIM_CELLS    = $(call link_eco_copy,tb/asap7_cells_sim.sv)
R2_SIM_VARS     = SIM_BENCH="$(call link_eco_copy,$(SIM_BENCH))" SIM_PROBES=$(R2_WRAPPER) \
                  BENCH_RUNS="$(strip $(LINK_ECO_RUNS))"

.PHONY: release2-bench release2-bench-wrapper-bad release2-collision release2-collision-bad

# TESTBENCH
release2-bench: $(LINK_ECO_LIST)
	@$(MAKE) --no-print-directory bench SIM_DIR=$(R2_BENCH_DIR) $(R2_SIM_VARS) SIM_RTL="$(R2_SIM_RTL)" \
	  SIM_MODELS="models/fakeregfile_128x64.sv $(R2_SIM_CELLS)"

# BROKEN SRAM CLOCK GATES
# Each copy of the SRAM wrapper breaks one gate and must stop test_clocks
# with the wrapper's own pin check, before the bench sees wrong data. The
# copies are built at -O0, which gives the same runs in a minute.
R2_BAD_DIR    := $(R2_DIR)/tb_bad
R2_BAD_GATES  := write_on_read read_cut
R2_BAD_write_on_read := s/(write_clock_enable)/(read_clock_enable | write_clock_enable)/
R2_BAD_read_cut      := s/(read_clock_enable)/(1'b0)/

$(R2_BAD_DIR)/%/mcp_sram_2p.sv: $(R2_SRAM)
	@mkdir -p $(@D)
	sed -e "/\.enable/$(R2_BAD_$*)" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@ is not broken in exactly one line"; rm -f $@; exit 1; }

release2-bench-wrapper-bad: $(LINK_ECO_LIST) $(foreach gate,$(R2_BAD_GATES),$(R2_BAD_DIR)/$(gate)/mcp_sram_2p.sv)
	@failed=0; for gate in $(R2_BAD_GATES); do \
	  dir=$(R2_BAD_DIR)/$$gate; rm -f $$dir/logs/test_clocks.log; \
	  $(MAKE) --no-print-directory bench SIM_DIR=$$dir SIM_OPT=-O0 $(R2_SIM_VARS) BENCH_RUNS=test_clocks \
	    SIM_RTL="$(subst $(R2_SRAM),$$dir/mcp_sram_2p.sv,$(R2_SIM_RTL))" \
	    SIM_MODELS="models/fakeregfile_128x64.sv $(R2_SIM_CELLS)" > $$dir/bench.out 2>&1; \
	  reason=$$(grep -m1 'BENCH FAIL' $$dir/logs/test_clocks.log); \
	  if echo "$$reason" | grep -qE 'SRAM [0-9]+: (r|w)clk rose'; then \
	    echo "PASS wrapper fails on $$gate: $$reason"; \
	  else \
	    echo "FAIL wrapper on $$gate: $${reason:-no pin check failed}, see $$dir/bench.out"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# SAME-ROW COLLISIONS
# Every run of the bench reads and writes one row at the same edge, so all
# of them run on a macro model that returns the new row. Every run must
# pass, and the model must have counted collisions.
R2_COLLISION_DIR  := $(R2_DIR)/collision
R2_COLLISION_RUNS ?= $(strip $(LINK_ECO_RUNS))
R2_NEW_ROW        := tb2/fakeregfile_128x64_new_row.sv

# $(call collision_runs,DIR,MODEL,OPTIMIZATION) builds the bench with MODEL
# and prints a line for each run. DIR/result holds the number of runs that
# passed, the number that the bench itself failed and the collisions of all
# runs.
define collision_runs
	@mkdir -p $(1)/logs
	@$(MAKE) --no-print-directory bench-build SIM_DIR=$(1) SIM_OPT=$(3) $(R2_SIM_VARS) SIM_RTL="$(R2_SIM_RTL)" \
	  SIM_MODELS="$(2) $(R2_SIM_CELLS)"
	@passed=0; failed=0; total=0; for run in $(R2_COLLISION_RUNS); do \
	  log=$(1)/logs/$$run.log; began=$$SECONDS; \
	  $(1)/obj/mcp_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  count=$$(awk '/^new row model: / {sum += $$4} END {print sum + 0}' $$log); \
	  usage=$$(awk '/^new row model: .*u_usage/ {sum += $$4} END {print sum + 0}' $$log); \
	  total=$$((total + count)); \
	  counted="$$count collisions ($$usage in usage SRAMs)"; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    verdict="BENCH PASS"; passed=$$((passed + 1)); \
	  else \
	    verdict=$$(grep -m1 'BENCH FAIL\|%Error' $$log | cut -c1-100); \
	    case "$$verdict" in "BENCH FAIL"*) failed=$$((failed + 1));; "") verdict="no verdict";; esac; \
	    grep -q '^new row model: ' $$log || counted="collisions not counted, the run stopped"; \
	  fi; \
	  echo "$$run: $$verdict, $$counted, $$((SECONDS - began)) s"; \
	done; \
	echo $$passed $$failed $$total > $(1)/result
endef

release2-collision: $(LINK_ECO_LIST)
	$(call collision_runs,$(R2_COLLISION_DIR),$(R2_NEW_ROW),$(SIM_OPT))
	@read passed failed total < $(R2_COLLISION_DIR)/result; runs=$(words $(R2_COLLISION_RUNS)); \
	if [ $$passed = $$runs ] && [ $$total -gt 0 ]; then \
	  echo "PASS new row on collision: $$passed of $$runs runs passed with $$total collisions"; \
	else \
	  echo "FAIL new row on collision: $$passed of $$runs runs passed with $$total collisions"; exit 1; \
	fi

# The model copy inverts the row that it returns on a collision. The usage
# path replays the write of the same edge over the read data, so a design
# copy without that replay would still pass on the new row, which already
# holds the write. A wrong row shows that the runs use what a collision
# returns: a reachability row goes to the picker whole, and a usage row keeps
# every bit that the replayed writes leave alone. The bench itself must fail
# every run.
R2_COLLISION_BAD := $(R2_DIR)/collision_bad

$(R2_COLLISION_BAD)/fakeregfile_128x64.sv: $(R2_NEW_ROW)
	@mkdir -p $(@D)
	sed -e 's/rdata_out <= written;/rdata_out <= ~written;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "$@ is not broken in exactly two lines"; rm -f $@; exit 1; }

release2-collision-bad: $(LINK_ECO_LIST) $(R2_COLLISION_BAD)/fakeregfile_128x64.sv
	$(call collision_runs,$(R2_COLLISION_BAD),$(R2_COLLISION_BAD)/fakeregfile_128x64.sv,-O0)
	@read passed failed total < $(R2_COLLISION_BAD)/result; runs=$(words $(R2_COLLISION_RUNS)); \
	if [ $$failed = $$runs ]; then \
	  echo "PASS inverted row on collision: the bench failed $$failed of $$runs runs"; \
	else \
	  echo "FAIL inverted row on collision: the bench failed $$failed of $$runs runs, $$passed passed"; exit 1; \
	fi
