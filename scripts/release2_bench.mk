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

.PHONY: release2-bench release2-bench-wrapper-bad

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
