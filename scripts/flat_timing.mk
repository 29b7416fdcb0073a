# flat timing of the top with its eight partitions
FLAT_TOP_NETLIST ?= $(TOP)/8_final.v
FLAT_TOP_SPEF ?= $(TOP)/8_final.spef
FLAT_BANK_NETLIST ?= $(BANK)/8_final.v
FLAT_BANK_SPEF ?= $(BANK)/8_final.spef
FLAT_SDCS ?= $(foreach mode,eight_bank four_bank scan_shift,constraints/ccu_top.$(mode).sdc)
FLAT_OUT ?= build/checks/flat_timing
FLAT_LIBRARIES = FLAT_LIBS_SS="$(call top_libs,SS) $(TOP_LIB_DIR)/fakeram_256x64.lib" \
  FLAT_LIBS_FF="$(call top_libs,FF) $(TOP_LIB_DIR)/fakeram_256x64.lib"

.PHONY: flat-timing level-metrics

flat-timing:
	env FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDCS="$(FLAT_SDCS)" $(FLAT_LIBRARIES) FLAT_CORNERS="SS FF" FLAT_THREADS=$(NUM_CORES) \
	  scripts/flat_timing.sh $(FLAT_OUT)

# utilization, threshold flavours and port register clocks of each level
# The top's port registers and the boundaries are taken from the flat timing, so run flat-timing first.
LEVEL_BANK_DATABASE ?= $(BANK)/8_final.odb
LEVEL_BANK_SPEF ?= $(BANK)/8_final.spef
LEVEL_BANK_SDC ?= constraints/ccu_bank.functional.sdc
LEVEL_TOP_DATABASE ?= $(TOP)/8_final.odb
FLAT_SUMMARY ?= $(FLAT_OUT)/summary.txt
LEVEL_OUT ?= build/checks/level_metrics

level-metrics:
	rm -rf $(LEVEL_OUT)
	mkdir -p $(LEVEL_OUT)
	status=0; \
	env LEVEL_DESIGN=ccu_bank LEVEL_DATABASE=$(LEVEL_BANK_DATABASE) LEVEL_SPEF=$(LEVEL_BANK_SPEF) LEVEL_SDC=$(LEVEL_BANK_SDC) \
	  LEVEL_LIBS_SS="$(call top_libs,SS) $(TOP_LIB_DIR)/fakeram_256x64.lib" \
	  LEVEL_LIBS_FF="$(call top_libs,FF) $(TOP_LIB_DIR)/fakeram_256x64.lib" LEVEL_REPORTS=$(LEVEL_OUT)/ccu_bank \
	  $(OPENROAD) -log $(LEVEL_OUT)/ccu_bank.log scripts/level_metrics.tcl > /dev/null || status=1; \
	env LEVEL_DESIGN=ccu_top LEVEL_DATABASE=$(LEVEL_TOP_DATABASE) LEVEL_PARTITION_SUMMARY=$(LEVEL_OUT)/ccu_bank/summary.txt \
	  LEVEL_FLAT_SUMMARY=$(FLAT_SUMMARY) LEVEL_FLAT_MODE=eight_bank LEVEL_REPORTS=$(LEVEL_OUT)/ccu_top \
	  $(OPENROAD) -log $(LEVEL_OUT)/ccu_top.log scripts/level_metrics.tcl > /dev/null || status=1; \
	cat $(LEVEL_OUT)/*/summary.txt | tee $(LEVEL_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "LEVEL METRICS FAIL: see $(LEVEL_OUT)"; exit 1; fi
	@echo "LEVEL METRICS PASS"

# bad inputs, each of which must fail its check in the way named
# Each runs one mode at SS only. The top's inputs are the same as for flat-timing.
FLAT_CASES := build/checks/flat_timing_cases
flat_timing_case = env FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_NETLIST=$(2) \
  FLAT_BANK_SPEF=$(3) FLAT_SDCS="$(4)" $(FLAT_LIBRARIES) FLAT_CORNERS=SS FLAT_THREADS=$(NUM_CORES) \
  scripts/flat_timing.sh build/checks/flat_timing_$(1)

.PHONY: flat-timing-bad level-metrics-bad

flat-timing-bad:
	rm -rf $(FLAT_CASES)
	mkdir -p $(FLAT_CASES)
	sed -f tests/cases/ccu_bank_renamed_module.sed $(FLAT_BANK_NETLIST) > $(FLAT_CASES)/ccu_bank_renamed_module.v
	! $(call flat_timing_case,renamed_module,$(FLAT_CASES)/ccu_bank_renamed_module.v,$(FLAT_BANK_SPEF),$(TOP_SDC))
	grep -q 'group=link result=fail reason="no Liberty cell or netlist module for ccu_bank"' build/checks/flat_timing_renamed_module/summary.txt
	sed -f tests/cases/ccu_bank_dropped_net.sed $(FLAT_BANK_SPEF) > $(FLAT_CASES)/ccu_bank_dropped_net.spef
	! $(call flat_timing_case,dropped_net,$(FLAT_BANK_NETLIST),$(FLAT_CASES)/ccu_bank_dropped_net.spef,$(TOP_SDC))
	grep -q 'group=annotation result=fail' build/checks/flat_timing_dropped_net/summary.txt
	! $(call flat_timing_case,no_derate,$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),tests/cases/ccu_top_no_derate.sdc)
	grep -q 'group=derate result=fail' build/checks/flat_timing_no_derate/summary.txt
	mkdir -p $(FLAT_CASES)/stopped_reference
	cp constraints/ccu_top.*.sdc tests/cases/ccu_top_stopped_reference.sdc $(FLAT_CASES)/stopped_reference/
	! $(call flat_timing_case,stopped_reference,$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(FLAT_CASES)/stopped_reference/ccu_top_stopped_reference.sdc)
	grep -q 'group=ports result=fail' build/checks/flat_timing_stopped_reference/summary.txt

LEVEL_CASES := build/checks/level_metrics_slvt_swap

level-metrics-bad:
	rm -rf $(LEVEL_CASES)
	mkdir -p $(LEVEL_CASES)
	env CASE_SOURCE=$(LEVEL_BANK_DATABASE) CASE_DB=$(LEVEL_CASES)/ccu_bank.odb \
	  $(OPENROAD) -log $(LEVEL_CASES)/case.log tests/cases/ccu_bank_slvt_swap.tcl > /dev/null
	! env LEVEL_DESIGN=ccu_bank LEVEL_DATABASE=$(LEVEL_CASES)/ccu_bank.odb LEVEL_REPORTS=$(LEVEL_CASES)/ccu_bank \
	  $(OPENROAD) -log $(LEVEL_CASES)/ccu_bank.log scripts/level_metrics.tcl
	grep -Eq 'group=flavours .* result=fail$$' $(LEVEL_CASES)/ccu_bank/summary.txt
