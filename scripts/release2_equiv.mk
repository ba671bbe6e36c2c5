# RELEASE 2.0 EQUIVALENCE
$(if $(R2_DIR),,$(error scripts/release2_equiv.mk must be included after scripts/release2.mk))

R2_EQUIV_DIR    := $(R2_DIR)/equiv
R2_RTL_FILES     = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(R2_RTL_LIST))
R2_LINK_FILES    = $$(grep -v '^[-+]' $(LINK_ECO_LIST) | xargs)

.PHONY: release2-rtl-equiv release2-rtl-equiv-bad release2-equiv release2-equiv-bad

# RTL AGAINST RELEASE 1.1
# Release 1.1 clocks both pins of each SRAM from one gate enabled by a read
# or a write, where release 2.0 has a read gate on rclk and a write gate on
# wclk. The clock pins of release 1.1 are therefore rebuilt, in both of its
# texts, from gates on each macro's own ren_in and wen_in, named as release
# 2.0 names its gates. Every output and every SRAM pin is then compared, so
# the clock pins hold release 2.0 to a read clock edge on every read and on
# no other cycle, and likewise for writes.
R2_SPLIT_CLOCKS  = tclsh scripts/split_macro_clocks.tcl fakeregfile_128x64 \
                     rclk:ren_in:u_read_gate.u_icg wclk:wen_in:u_write_gate.u_icg
R2_RTL_VARS      = EQUIV_OLD_FILES="$(R2_LINK_FILES)" EQUIV_OLD_EDIT="$(R2_SPLIT_CLOCKS)" \
                   EQUIV_OLD_NAME="release 1.1 with a gate for each SRAM clock pin"

release2-rtl-equiv: $(LINK_ECO_LIST)
	@$(MAKE) -s --no-print-directory equiv-rtl $(R2_RTL_VARS) EQUIV_DIR=$(R2_EQUIV_DIR)/rtl \
	  EQUIV_NEW_FILES="$(R2_RTL_FILES)" EQUIV_NEW_NAME="release 2.0"

# Broken copies of the SRAM wrapper, made in the build folder. In the first
# the write gate also runs on reads, and in the second the read gate never
# runs.
R2_BAD_RTL_DIR  := $(R2_EQUIV_DIR)/broken_rtl
R2_BREAK_RTL_write_or_read = s/(\.enable +\()write_clock_enable\)/\1read_clock_enable | write_clock_enable)/
R2_BREAK_RTL_read_off      = s/(\.enable +\()read_clock_enable\)/\11'b0)/

release2-rtl-equiv-bad: $(LINK_ECO_LIST)
	@failed=0; \
	for case in write_or_read read_off; do \
	  copy=$(R2_BAD_RTL_DIR)/$$case; \
	  rm -rf $$copy && mkdir -p $$copy/rtl2 && cp $(R2_RTL_FILES) $$copy/rtl2/; \
	  case $$case in \
	    write_or_read) pattern="$(R2_BREAK_RTL_write_or_read)";; \
	    read_off) pattern="$(R2_BREAK_RTL_read_off)";; \
	  esac; \
	  sed -i -E "$$pattern" $$copy/rtl2/mcp_sram_2p.sv; \
	  if cmp -s rtl2/mcp_sram_2p.sv $$copy/rtl2/mcp_sram_2p.sv; then \
	    echo "FAIL release 2.0 broken $$case: the SRAM wrapper was not changed"; failed=1; continue; \
	  fi; \
	  $(MAKE) -s --no-print-directory equiv-rtl $(R2_RTL_VARS) EQUIV_DIR=$(R2_EQUIV_DIR)/rtl_$$case EQUIV_EXPECT=1 \
	    EQUIV_NEW_FILES="$(addprefix $$copy/,$(R2_RTL_FILES))" EQUIV_NEW_NAME="release 2.0 broken $$case" \
	    || failed=1; \
	done; \
	exit $$failed

# FINAL NETLIST AGAINST THE RTL
# The job of release 1.1, with the release 2.0 RTL and netlist. R2_FINAL_V can
# name an earlier netlist of the flow on the command line.
release2-equiv:
	@$(MAKE) -s --no-print-directory equiv EQUIV_NETLIST=$(R2_FINAL_V) EQUIV_DIR=$(R2_EQUIV_DIR)/final \
	  EQUIV_RTL_FILES="$(R2_RTL_FILES)"

# Broken copies of the netlist, in which the write gate of the reach SRAM of
# lane 0 takes the enable net of its read gate, or is tied on.
R2_BAD_NET_DIR  := $(R2_EQUIV_DIR)/broken_netlist
R2_BREAK_SRAM   := [\]g_lane\[0\]\.u_lane\.g_bank\[0\]\.u_reach

release2-equiv-bad:
	@test -f $(R2_FINAL_V) || { echo "equivalence: no input $(R2_FINAL_V)"; exit 1; }
	@rm -rf $(R2_BAD_NET_DIR) && mkdir -p $(R2_BAD_NET_DIR)
	@read_net=$$(sed -n -z -E 's/.*$(R2_BREAK_SRAM)\.u_read_gate\.u_icg +\([^;]*\.ENA\(([^)]*)\).*/\1/p' \
	  $(R2_FINAL_V) | tr -d '\0'); \
	test -n "$$read_net" || { echo "FAIL release 2.0 broken netlist: no read gate enable found"; exit 1; }; \
	failed=0; \
	for case in write_on_read_enable write_tied_on; do \
	  case $$case in \
	    write_on_read_enable) net=$$(printf '%s' "$$read_net" | sed 's/[\\&/]/\\&/g');; \
	    write_tied_on) net="1'b1";; \
	  esac; \
	  sed -z -E "s/($(R2_BREAK_SRAM)\.u_write_gate\.u_icg +\([^;]*\.ENA\()[^)]*/\1$$net/" $(R2_FINAL_V) \
	    > $(R2_BAD_NET_DIR)/$$case.v; \
	  if cmp -s $(R2_FINAL_V) $(R2_BAD_NET_DIR)/$$case.v; then \
	    echo "FAIL release 2.0 broken netlist $$case: the netlist was not changed"; failed=1; continue; \
	  fi; \
	  $(MAKE) -s --no-print-directory equiv EQUIV_NETLIST=$(R2_BAD_NET_DIR)/$$case.v \
	    EQUIV_DIR=$(R2_EQUIV_DIR)/final_$$case EQUIV_RTL_FILES="$(R2_RTL_FILES)" EQUIV_EXPECT=1 || failed=1; \
	done; \
	exit $$failed
