# RELEASE 3.0 BENCH
# The locked testbench and reference model, from the patched copy, run on the
# release 3.0 source tree at the speed grade's core period, under release
# 2.0's wrapper, which also checks the read and write clock pins of every
# SRAM. The function is release 2.0's cycle for cycle, so every run and check
# of release 2.0's bench applies unchanged.

$(if $(R3_DIR),,$(error scripts/release3_bench.mk must be included after scripts/release3.mk))

R3_BENCH_DIR   := $(R3_DIR)/tb
R3_PERIOD_NS   := 0.625
R3_WRAPPER     := tb2/mcp_clock_tb.sv
R3_SRAM        := rtl3/mcp_sram_2p.sv
R3_SIM_RTL      = $(shell cat $(R3_RTL_LIST))
R3_SIM_MODELS   = models/fakeregfile_128x64.sv $(call link_eco_copy,tb/asap7_cells_sim.sv)
R3_SIM_VARS     = SIM_BENCH="$(call link_eco_copy,$(SIM_BENCH))" SIM_PROBES=$(R3_WRAPPER) \
                  BENCH_RUNS="$(strip $(LINK_ECO_RUNS))" SIM_PERIOD_NS=$(R3_PERIOD_NS)

.PHONY: release3-bench release3-bench-wrapper-bad release3-collision release3-collision-bad release3-xcheck

# TESTBENCH
release3-bench: $(LINK_ECO_LIST)
	@$(MAKE) --no-print-directory bench SIM_DIR=$(R3_BENCH_DIR) $(R3_SIM_VARS) SIM_RTL="$(R3_SIM_RTL)" \
	  SIM_MODELS="$(R3_SIM_MODELS)"

# BROKEN SRAM CLOCK GATES
# Each copy of the SRAM wrapper breaks one gate and must stop test_clocks
# with the wrapper's own pin check. The copies are built at -O0.
R3_BAD_DIR    := $(R3_DIR)/tb_bad
R3_BAD_GATES  := write_on_read read_cut
R3_BAD_write_on_read := s/(write_clock_enable)/(read_clock_enable | write_clock_enable)/
R3_BAD_read_cut      := s/(read_clock_enable)/(1'b0)/

$(R3_BAD_DIR)/%/mcp_sram_2p.sv: $(R3_SRAM)
	@mkdir -p $(@D)
	sed -e "/\.enable/$(R3_BAD_$*)" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@ is not broken in exactly one line"; rm -f $@; exit 1; }

release3-bench-wrapper-bad: $(LINK_ECO_LIST) $(foreach gate,$(R3_BAD_GATES),$(R3_BAD_DIR)/$(gate)/mcp_sram_2p.sv)
	@failed=0; for gate in $(R3_BAD_GATES); do \
	  dir=$(R3_BAD_DIR)/$$gate; rm -f $$dir/logs/test_clocks.log; \
	  $(MAKE) --no-print-directory bench SIM_DIR=$$dir SIM_OPT=-O0 $(R3_SIM_VARS) BENCH_RUNS=test_clocks \
	    SIM_RTL="$(subst $(R3_SRAM),$$dir/mcp_sram_2p.sv,$(R3_SIM_RTL))" \
	    SIM_MODELS="$(R3_SIM_MODELS)" > $$dir/bench.out 2>&1; \
	  reason=$$(grep -m1 'BENCH FAIL' $$dir/logs/test_clocks.log); \
	  if echo "$$reason" | grep -qE 'SRAM [0-9]+: (r|w)clk rose'; then \
	    echo "PASS wrapper fails on $$gate: $$reason"; \
	  else \
	    echo "FAIL wrapper on $$gate: $${reason:-no pin check failed}, see $$dir/bench.out"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# SAME-ROW COLLISIONS
# Every run of the bench on a macro model that returns the new row when one
# row is read and written at the same edge. Every run must pass, and the model
# must have counted collisions.
R3_COLLISION_DIR  := $(R3_DIR)/collision
R3_NEW_ROW        := tb2/fakeregfile_128x64_new_row.sv
R3_COLLISION_RUNS ?= $(strip $(LINK_ECO_RUNS))

# $(call r3_collision_runs,DIR,MODEL,OPTIMIZATION) builds the bench with
# MODEL and prints a line for each run. DIR/result holds the number of runs
# that passed, the number that the bench itself failed and the collisions of
# all runs.
define r3_collision_runs
	@mkdir -p $(1)/logs
	@$(MAKE) --no-print-directory bench-build SIM_DIR=$(1) SIM_OPT=$(3) $(R3_SIM_VARS) SIM_RTL="$(R3_SIM_RTL)" \
	  SIM_MODELS="$(2) $(call link_eco_copy,tb/asap7_cells_sim.sv)"
	@passed=0; failed=0; total=0; for run in $(R3_COLLISION_RUNS); do \
	  log=$(1)/logs/$$run.log; began=$$SECONDS; \
	  $(1)/obj/mcp_tb +test=$$run +seed=$(BENCH_SEED) +period_ns=$(R3_PERIOD_NS) > $$log 2>&1; \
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

release3-collision: $(LINK_ECO_LIST)
	$(call r3_collision_runs,$(R3_COLLISION_DIR),$(R3_NEW_ROW),$(SIM_OPT))
	@read passed failed total < $(R3_COLLISION_DIR)/result; runs=$(words $(R3_COLLISION_RUNS)); \
	if [ $$passed = $$runs ] && [ $$total -gt 0 ]; then \
	  echo "PASS new row on collision: $$passed of $$runs runs passed with $$total collisions"; \
	else \
	  echo "FAIL new row on collision: $$passed of $$runs runs passed with $$total collisions"; exit 1; \
	fi

# The model copy inverts the row that it returns on a collision, and the
# bench itself must fail every run (the reason is given with release 2.0's
# collision runs).
R3_COLLISION_BAD := $(R3_DIR)/collision_bad

$(R3_COLLISION_BAD)/fakeregfile_128x64.sv: $(R3_NEW_ROW)
	@mkdir -p $(@D)
	sed -e 's/rdata_out <= written;/rdata_out <= ~written;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 2 || { echo "$@ is not broken in exactly two lines"; rm -f $@; exit 1; }

release3-collision-bad: $(LINK_ECO_LIST) $(R3_COLLISION_BAD)/fakeregfile_128x64.sv
	$(call r3_collision_runs,$(R3_COLLISION_BAD),$(R3_COLLISION_BAD)/fakeregfile_128x64.sv,-O0)
	@read passed failed total < $(R3_COLLISION_BAD)/result; runs=$(words $(R3_COLLISION_RUNS)); \
	if [ $$failed = $$runs ]; then \
	  echo "PASS inverted row on collision: the bench failed $$failed of $$runs runs"; \
	else \
	  echo "FAIL inverted row on collision: the bench failed $$failed of $$runs runs, $$passed passed"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# Control outputs of the release 3.0 RTL must be known once reset has acted.
release3-xcheck:
	@$(MAKE) --no-print-directory xcheck SIM_RTL="$$(cat $(R3_RTL_LIST) | xargs)" SIM_DIR=$(R3_DIR)/tb-xcheck
