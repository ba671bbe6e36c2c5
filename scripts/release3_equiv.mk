# RELEASE 3.0 EQUIVALENCE
$(if $(R3_DIR),,$(error scripts/release3_equiv.mk must be included after scripts/release3.mk))
$(if $(R2_RTL_FILES),,$(error scripts/release3_equiv.mk must be included after scripts/release2_equiv.mk))

R3_EQUIV_DIR    := $(R3_DIR)/equiv
R3_RTL_FILES     = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(R3_RTL_LIST))
R3_EQUIV_WALL_S ?= 1200

.PHONY: release3-rtl-equiv release3-rtl-equiv-bad release3-equiv release3-equiv-bad

# RTL AGAINST RELEASE 2.0
# Release 3.0 copies the init unit's clear flags and row for each lane, loads
# the cool mask (live AND NOT hot) from the inputs of the live and hot
# registers, and replays the two older usage bypass entries in L1. These
# registers pair with nothing in release 2.0, so the releases are proved
# alike from reset, with the SRAM outputs as the same free inputs in both
# and every output and SRAM input compared. Release 3.0 is the golden. With
# release 2.0 as the golden the search found no relation in 15 minutes, so
# that side is not run.
R3_RTL_VARS      = EQUIV_RTL_JOB=tools/equiv_rtl3.yaml EQUIV_RTL_JOBS=old_against_new EQUIV_WALL_S=$(R3_EQUIV_WALL_S) \
                   EQUIV_OLD_FILES="$(R2_RTL_FILES)" EQUIV_OLD_NAME="release 2.0"

release3-rtl-equiv:
	@$(MAKE) -s --no-print-directory equiv-rtl $(R3_RTL_VARS) EQUIV_DIR=$(R3_EQUIV_DIR)/rtl \
	  EQUIV_NEW_FILES="$(R3_RTL_FILES)" EQUIV_NEW_NAME="release 3.0"

# Broken copies of rtl3, made in the build folder. In valid_copy_reset the
# lane 5 copy of the usage clear flag leaves reset at 1. In row_copy_late the
# lane 2 copy of the clear row loads the row counter itself, one row behind.
# A copy with the L1 replay in the wrong order (replay_order) is not a case,
# because it shows only after the init sweep and the search gave no answer
# in 1,200 s.
R3_BAD_RTL_DIR  := $(R3_EQUIV_DIR)/broken_rtl
R3_BAD_RTL_CASES := valid_copy_reset row_copy_late

R3_BREAK_FILE_valid_copy_reset := mcp_init.sv
R3_BREAK_OLD_valid_copy_reset  := clear_valid_lane[lane] <= 1'b0;
R3_BREAK_NEW_valid_copy_reset  := clear_valid_lane[lane] <= lane == 5;

R3_BREAK_FILE_row_copy_late := mcp_init.sv
R3_BREAK_OLD_row_copy_late  := clear_row_lane[lane]   <= next_row;
R3_BREAK_NEW_row_copy_late  := clear_row_lane[lane]   <= lane == 2 ? clear_row : next_row;

R3_BREAK_FILE_replay_order := mcp_lane.sv
R3_BREAK_OLD_replay_order  := for (int entry = 3; entry >= 2; entry--) begin
R3_BREAK_NEW_replay_order  := for (int entry = 2; entry <= 3; entry++) begin

# Each edit must replace exactly one line, with the new text.
release3-rtl-equiv-bad:
	@failed=0; \
	for case in $(R3_BAD_RTL_CASES); do \
	  copy=$(R3_BAD_RTL_DIR)/$$case; \
	  rm -rf $$copy && mkdir -p $$copy/rtl3 && cp $(R3_RTL_FILES) $$copy/rtl3/; \
	  case $$case in \
	    valid_copy_reset) file="$(R3_BREAK_FILE_valid_copy_reset)"; \
	      old="$(R3_BREAK_OLD_valid_copy_reset)"; new="$(R3_BREAK_NEW_valid_copy_reset)";; \
	    row_copy_late) file="$(R3_BREAK_FILE_row_copy_late)"; \
	      old="$(R3_BREAK_OLD_row_copy_late)"; new="$(R3_BREAK_NEW_row_copy_late)";; \
	    replay_order) file="$(R3_BREAK_FILE_replay_order)"; \
	      old="$(R3_BREAK_OLD_replay_order)"; new="$(R3_BREAK_NEW_replay_order)";; \
	  esac; \
	  OLD="$$old" NEW="$$new" perl -pi -e 's/\Q$$ENV{OLD}\E/$$ENV{NEW}/' $$copy/rtl3/$$file; \
	  removed=$$(diff rtl3/$$file $$copy/rtl3/$$file | grep -c '^<'); \
	  added=$$(diff rtl3/$$file $$copy/rtl3/$$file | grep '^>' | grep -cF "$$new"); \
	  if [ "$$removed" != 1 ] || [ "$$added" != 1 ] || [ "$$(diff rtl3/$$file $$copy/rtl3/$$file | grep -c '^>')" != 1 ]; then \
	    echo "FAIL release 3.0 broken $$case: $$removed lines of rtl3/$$file replaced, $$added with the new text," \
	      "expected 1"; failed=1; continue; \
	  fi; \
	  echo "release 3.0 broken $$case: rtl3/$$file line $$(diff rtl3/$$file $$copy/rtl3/$$file | sed -n 's/^\([0-9]*\)c.*/\1/p')" \
	    "reads \"$$(grep -F "$$new" $$copy/rtl3/$$file | sed 's/^ *//')\""; \
	  $(MAKE) -s --no-print-directory equiv-rtl $(R3_RTL_VARS) EQUIV_DIR=$(R3_EQUIV_DIR)/rtl_$$case EQUIV_EXPECT=1 \
	    EQUIV_NEW_FILES="$(addprefix $$copy/,$(R3_RTL_FILES))" EQUIV_NEW_NAME="release 3.0 broken $$case" \
	    || failed=1; \
	done; \
	exit $$failed

# FINAL NETLIST AGAINST THE RTL
# The job of release 1.0, with the release 3.0 RTL and netlist. R3_FINAL_V can
# name an earlier netlist of the flow on the command line, such as the
# synthesized one.
release3-equiv:
	@$(MAKE) -s --no-print-directory equiv EQUIV_NETLIST=$(R3_FINAL_V) EQUIV_DIR=$(R3_EQUIV_DIR)/final \
	  EQUIV_RTL_FILES="$(R3_RTL_FILES)"

# Broken copies of the netlist. In valid_copy_tied the flop of the lane 5
# copy of the usage clear flag loads a constant 1, and in write_tied_on the
# write gate of the reach SRAM of lane 0 is always enabled.
R3_BAD_NET_DIR  := $(R3_EQUIV_DIR)/broken_netlist
R3_BREAK_NET_valid_copy_tied = s/([\]u_init\.clear_valid_lane\[5\][$$]_[A-Z0-9_]+ +\([^;]*\.D\()[^)]*/\11'b1/
R3_BREAK_NET_write_tied_on   = s/([\]g_lane\[0\]\.u_lane\.g_bank\[0\]\.u_reach\.u_write_gate\.u_icg +\([^;]*\.ENA\()[^)]*/\11'b1/

release3-equiv-bad:
	@test -f $(R3_FINAL_V) || { echo "equivalence: no input $(R3_FINAL_V)"; exit 1; }
	@rm -rf $(R3_BAD_NET_DIR) && mkdir -p $(R3_BAD_NET_DIR)
	@failed=0; \
	for case in valid_copy_tied write_tied_on; do \
	  case $$case in \
	    valid_copy_tied) pattern="$(R3_BREAK_NET_valid_copy_tied)";; \
	    write_tied_on) pattern="$(R3_BREAK_NET_write_tied_on)";; \
	  esac; \
	  sed -z -E "$$pattern" $(R3_FINAL_V) > $(R3_BAD_NET_DIR)/$$case.v; \
	  changed=$$(diff $(R3_FINAL_V) $(R3_BAD_NET_DIR)/$$case.v | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then \
	    echo "FAIL release 3.0 broken netlist $$case: $$changed lines changed, expected 1"; failed=1; continue; \
	  fi; \
	  $(MAKE) -s --no-print-directory equiv EQUIV_NETLIST=$(R3_BAD_NET_DIR)/$$case.v \
	    EQUIV_DIR=$(R3_EQUIV_DIR)/final_$$case EQUIV_RTL_FILES="$(R3_RTL_FILES)" EQUIV_EXPECT=1 || failed=1; \
	done; \
	exit $$failed
