SIM_DIR        ?= build/tb
SIM_THREADS    ?= 3
SIM_PERIOD_NS  ?= 0.690
SIM_RTL        ?= $(shell cat rtl/files.f)
SIM_MODELS     ?= models/fakeregfile_128x64.sv tb/asap7_cells_sim.sv
SIM_BENCH      := tb/mcp_model.sv tb/mcp_tb.sv
SIM_PROBES     := tb/mcp_clock_tb.sv
SIM_XBENCH     := tb/mcp_xcheck_tb.sv
BENCH_RUNS     ?= workload latency fill_loop counters usage_clear backpressure \
                  reach_race reset_core reset_apb reset_both shift_power random test_clocks
BENCH_SEED     ?= 1

VERILATOR      ?= verilator
POPPY          ?= poppy

# The same build as sign-off: split functions, -O1, unknowns set at random.
# Sign-off's bench is mcp_tb, which keeps to the ports; the top here wraps it
# with the test-mode clock and SRAM checks inside the design. SIM_OPT=-O0
# gives the same runs: the compiler spends about 20 minutes on the largest
# generated file at -O1 and under one at -O0, for runs about twice as long.
SIM_OPT        ?= -O1
VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
                   --top-module mcp_clock_tb

BENCH_BIN := $(SIM_DIR)/obj/mcp_tb

.PHONY: bench bench-build bench-poppy xcheck xcheck-bad

$(BENCH_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_PROBES) rtl/files.f
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_PROBES) \
	  -Mdir $(SIM_DIR)/obj -o mcp_tb > $(SIM_DIR)/verilate.log 2>&1 || \
	  { tail -40 $(SIM_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/obj -f Vmcp_clock_tb.mk -j $(SIM_THREADS) OPT_FAST=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT) \
	  >> $(SIM_DIR)/verilate.log 2>&1 || { tail -40 $(SIM_DIR)/verilate.log; exit 1; }

bench-build: $(BENCH_BIN)

# One log per run; a run passes when its last line is BENCH PASS.
bench: $(BENCH_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/logs/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_DIR)/logs/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_DIR)/logs/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run: $$last"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# The same runs in the simulator, four-state.
bench-poppy:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top mcp_tb \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=$$run +seed=$(BENCH_SEED) \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/poppy/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# Control outputs must be known once reset has acted; exit 1 on $error.
xcheck:
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top mcp_xcheck_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_XBENCH) > $(SIM_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -3 $(SIM_DIR)/xcheck.log; exit $$status

# The four-state check must fail on a top whose hdr_ready is never reset.
xcheck-bad:
	@mkdir -p $(SIM_DIR)/xcheck_bad
	@if $(POPPY) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top mcp_xcheck_tb \
	    tests/cases/xcheck_unknown_ready.sv $(SIM_XBENCH) > $(SIM_DIR)/xcheck_bad/xcheck.log 2>&1; then \
	  echo "four-state check passed a top with an unknown hdr_ready"; exit 1; \
	fi
	@tail -3 $(SIM_DIR)/xcheck_bad/xcheck.log
