# scan flush and reset simulation of the whole hierarchy
# They run on the final databases, or on the top database named by CHECK_TOP_DATABASE on the command line.
ifneq ($(filter command line environment%,$(origin CHECK_TOP_DATABASE)),)
CHECK_FINAL_TOP_DATABASE ?= $(CHECK_TOP_DATABASE)
endif
CHECK_FINAL_TOP_DATABASE ?= $(TOP)/8_final.odb
CHECK_FINAL_BANK_DATABASE ?= $(BANK)/8_final.odb
CHECK_FINAL_BANK_NETLIST ?= $(BANK)/8_final.v
NETLIST_EDIT ?=

SCAN_TOP_CHAINS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
SCAN_NORTH_CHAINS := 8 9 10 11 12 13 14 15
SCAN_SHIFT_GROUPS := 0 1 2 3 4 5 6 7 16,$(SCAN_NORTH_CHAINS) 17,18 19 20
SCAN_PARTITION = ccu_bank $(CHECK_FINAL_BANK_DATABASE) $(CHECK_FINAL_BANK_NETLIST)
check_edit_suffix = $(if $(1),_$(basename $(notdir $(1))))

scan_flush_full = env PARTITION="$(SCAN_PARTITION)" CLAMPED_CHAINS="$(SCAN_NORTH_CHAINS)" SHIFT_GROUPS="$(2)" \
  scripts/scan_flush.sh $(CHECK_FINAL_TOP_DATABASE) build/checks/scan_flush_full$(call check_edit_suffix,$(1)) \
  "$(SCAN_TOP_CHAINS)" "" $(1)
reset_xsim_top = env TESTBENCH=tests/reset_xsim_top_tb.sv PARTITION_NETLIST=$(CHECK_FINAL_BANK_NETLIST) \
  scripts/reset_xsim.sh $(CHECK_FINAL_TOP_DATABASE) build/checks/reset_xsim_top$(call check_edit_suffix,$(1)) $(1)

.PHONY: scan-flush-full reset-xsim-top scan-flush-full-bad reset-xsim-top-bad

# The chains are shifted in three simulations side by side. Chains 16 and 17 share a simulation with
# the banks, because a bank chain is less than half as long as a chain of the top.
scan-flush-full:
	$(call scan_flush_full,$(NETLIST_EDIT),$(SCAN_SHIFT_GROUPS))

reset-xsim-top:
	$(call reset_xsim_top,$(NETLIST_EDIT))

# bad inputs, each of which must fail its check in the way named
# the broken clamp is shown on the north chains alone, so the run also fails for the chains not shifted
scan-flush-full-bad:
	! $(call scan_flush_full,tests/cases/ccu_top_broken_clamp.sed,$(SCAN_NORTH_CHAINS))
	grep -Eq '^chain 10: .*, [1-9][0-9]* mismatches$$' build/checks/scan_flush_full_ccu_top_broken_clamp/run.log
	grep -Eq '^SCAN FLUSH FAIL: 1 of 8 chains$$' build/checks/scan_flush_full_ccu_top_broken_clamp/run.log

reset-xsim-top-bad:
	! $(call reset_xsim_top,tests/cases/ccu_top_open_ready.sed)
	grep -Eq '^s_axis_tready +unknown' build/checks/reset_xsim_top_ccu_top_open_ready/run.log
