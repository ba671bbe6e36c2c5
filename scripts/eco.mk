# LINK DISABLE ECO
# Release 1.1 changes the RTL and the testbench only through the patches in
# eco/, which are applied in this order to copies of rtl/ and tb/. The frozen
# sources of release 1.0 are never touched.

$(if $(DESIGN),,$(error scripts/eco.mk must be included after the settings of the Makefile))

LINK_ECO_DIR     := $(BUILD)/link_disable
LINK_ECO_SRC     := $(LINK_ECO_DIR)/src
LINK_ECO_ORDER   := eco/rtl.patch eco/bench.patch
LINK_ECO_PATCHES := $(wildcard $(LINK_ECO_ORDER))
LINK_ECO_LIST    := $(LINK_ECO_SRC)/files.f
LINK_ECO_SYNTH   := $(LINK_ECO_DIR)/synth
LINK_ECO_NETLIST := $(LINK_ECO_SYNTH)/$(DESIGN).synth.v

.PHONY: eco-src eco-synth eco-bench

# PATCHED SOURCES
# The copy is made again from scratch whenever rtl/, tb/ or a patch changes.
# A patch must apply exactly, without fuzz, or the copy is not made. The file
# list of the copy names the patched files, resolved as the Makefile resolves
# rtl/files.f, because synthesis would take a path that is valid from the
# root to be the frozen file.
eco-src: $(LINK_ECO_LIST)

$(LINK_ECO_SRC)/inputs.sha256: $(wildcard rtl/* tb/*) $(LINK_ECO_PATCHES) FORCE
	$(content_stamp)

$(LINK_ECO_LIST): $(LINK_ECO_SRC)/inputs.sha256
	@for patch in $(wildcard eco/*.patch); do \
	  case " $(LINK_ECO_ORDER) " in *" $$patch "*) ;; \
	    *) echo "$$patch is not in the patch order of scripts/eco.mk"; exit 1;; esac; \
	done
	rm -rf $@ $(LINK_ECO_SRC)/rtl $(LINK_ECO_SRC)/tb
	cp -r rtl tb $(LINK_ECO_SRC)/
	@for patch in $(LINK_ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(LINK_ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --input=$(CURDIR)/$$patch < /dev/null || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@sed -e 's|//.*||' -e 's|#.*||' $(LINK_ECO_SRC)/rtl/files.f | tr -s ' \t' '\n\n' | grep -v '^$$' | \
	  while read -r word; do \
	    case $$word in \
	      -*|+*) echo $$word;; \
	      *) if [ -f $(LINK_ECO_SRC)/$$word ]; then echo $(LINK_ECO_SRC)/$$word; \
	         elif [ -f $(LINK_ECO_SRC)/rtl/$$word ]; then echo $(LINK_ECO_SRC)/rtl/$$word; \
	         else echo $$word; fi;; \
	    esac; \
	  done > $@.new
	@mv $@.new $@

# SYNTHESIS
# The same script, constraints and lane count as release 1.0. The stamp holds
# the patched RTL itself, so a change of the bench alone synthesizes nothing.
eco-synth: $(LINK_ECO_NETLIST)

$(LINK_ECO_SYNTH)/inputs.sha256: $(LINK_ECO_LIST) $(FUNC_SDC) tools/synth.tcl flow/config.tcl FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(filter-out FORCE,$^) $$(grep -v '^[-+]' $(LINK_ECO_LIST)) > $$new && \
	  echo "LANES=$(LANES) SDC=$(FUNC_SDC)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(LINK_ECO_NETLIST): $(LINK_ECO_SYNTH)/inputs.sha256
	SYNTH_FILE_LIST=$(LINK_ECO_LIST) SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) LANES=$(LANES) \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@grep -E '\[FLOW-040\]|^worst slack' $(@D)/synth.log

# TESTBENCH
# The runs of make bench on the patched copy, plus the runs that the patched
# bench adds, one name a line in eco/bench_runs.
LINK_ECO_RUNS = $(BENCH_RUNS) $(shell sed -e 's|\#.*||' eco/bench_runs 2>/dev/null)
link_eco_copy = $(patsubst rtl/%,$(LINK_ECO_SRC)/rtl/%,$(patsubst tb/%,$(LINK_ECO_SRC)/tb/%,$(1)))

eco-bench: $(LINK_ECO_LIST)
	@$(MAKE) --no-print-directory bench SIM_DIR=$(LINK_ECO_DIR)/tb SIM_RTL="$$(grep -v '^[-+]' $(LINK_ECO_LIST) | xargs)" \
	  SIM_MODELS="$(call link_eco_copy,$(SIM_MODELS))" SIM_BENCH="$(call link_eco_copy,$(SIM_BENCH))" \
	  SIM_PROBES="$(call link_eco_copy,$(SIM_PROBES))" BENCH_RUNS="$(strip $(LINK_ECO_RUNS))"
