# clamp simulation across the north row's power-down and power-up, u_bank_4 to u_bank_7 unpowered in
# the four-bank phases
# Develop against the placed top with CLAMP_TOP_DATABASE=build/ccu_top/5_place.odb.
CLAMP_TOP_DATABASE ?= build/ccu_top/8_final.odb
CLAMP_BANK_NETLIST ?= build/ccu_bank/8_final.v
CLAMP_XSIM := scripts/clamp_xsim.sh $(CLAMP_TOP_DATABASE) $(CLAMP_BANK_NETLIST)

.PHONY: clamp-xsim clamp-xsim-open clamp-xsim-open-counter clamp-xsim-open-scan clamp-xsim-unclamped

clamp-xsim:
	$(CLAMP_XSIM) build/checks/clamp_xsim

# an open clamp must fail in the simulation itself, by the unknown that it lets through
clamp-xsim-open: clamp-xsim-open-counter clamp-xsim-open-scan clamp-xsim-unclamped

clamp-xsim-open-counter:
	! $(CLAMP_XSIM) build/checks/clamp_xsim_open_counter tests/cases/ccu_top_open_clamp.sed
	grep -q '^cycle [0-9]*: flip-flop u_control\.corrected_events\[5\]' build/checks/clamp_xsim_open_counter/run.log

clamp-xsim-open-scan:
	! $(CLAMP_XSIM) build/checks/clamp_xsim_open_scan tests/cases/ccu_top_open_scan_clamp.sed
	grep -q '^cycle [0-9]*: port scan_out unknown' build/checks/clamp_xsim_open_scan/run.log

# a power-down that resets the north row with the clamps off must fail once VDD_SW is removed
clamp-xsim-unclamped:
	! $(CLAMP_XSIM) build/checks/clamp_xsim_unclamped "" tests/cases/ccu_top_power_down_unclamped.hex
	grep -q '^cycle [0-9]*: flip-flop u_control\.corrected_events\[4\]' build/checks/clamp_xsim_unclamped/run.log
