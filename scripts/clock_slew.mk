# clock slew at every pin of each clock tree, on the final layouts, at every corner and mode
SLEW_LIMIT_PS := 60
SLEW_OUT := build/checks/clock_slew
SLEW_CORNERS := SS TT FF
slew_session = env SLEW_PLATFORM_DIR=$(TOP_PLATFORM) SLEW_CORNER=$(1) SLEW_LIBS="$(2)" SLEW_DATABASE=$(3) SLEW_SPEF=$(4) \
  SLEW_SDC=constraints/$(5).$(6).sdc SLEW_MODE=$(6) SLEW_DESIGN=$(5) SLEW_CLOCK_PORTS="$(7)" SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) \
  SLEW_RESULT=$(SLEW_OUT)/summary.txt $(OPENROAD) -log $(SLEW_OUT)/$(5)_$(6)_$(1).log scripts/clock_slew.tcl > /dev/null

.PHONY: clock-slew clock-slew-bad clock-slew-session

clock-slew:
	rm -rf $(SLEW_OUT)
	mkdir -p $(SLEW_OUT)
	status=0; \
	$(foreach corner,$(SLEW_CORNERS),$(foreach mode,functional scan_shift, \
	  $(call slew_session,$(corner),$(call top_libs,$(corner)) $(TOP_LIB_DIR)/fakeram_256x64.lib,$(BANK)/8_final.odb,$(BANK)/8_final.spef,ccu_bank,$(mode),clk) || status=1;)) \
	$(foreach corner,$(SLEW_CORNERS),$(foreach mode,eight_bank four_bank scan_shift, \
	  $(call slew_session,$(corner),$(call top_libs,$(corner)) $(TOP_VIEWS)/ccu_bank_$(corner).lib,$(TOP)/8_final.odb,$(TOP)/8_final.spef,ccu_top,$(mode),clk ring_clk) || status=1;)) \
	cat $(SLEW_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "CLOCK SLEW FAIL: see $(SLEW_OUT)"; exit 1; fi
	@echo "CLOCK SLEW PASS"

# bad input: a leaf buffer of the partition's tree swapped to BUFx2 must fail at SS
SLEW_CASE := build/checks/clock_slew_weak_buffer

clock-slew-bad:
	rm -rf $(SLEW_CASE)
	mkdir -p $(SLEW_CASE)
	env CASE_SOURCE=$(BANK)/8_final.odb CASE_DB=$(SLEW_CASE)/ccu_bank.odb \
	  $(OPENROAD) -log $(SLEW_CASE)/case.log tests/cases/ccu_bank_weak_clock_buffer.tcl > /dev/null
	! $(MAKE) --no-print-directory clock-slew-session SLEW_OUT=$(SLEW_CASE) SLEW_CASE_DB=$(SLEW_CASE)/ccu_bank.odb
	grep -q 'functional SS clk: .* fail$$' $(SLEW_CASE)/summary.txt

clock-slew-session:
	$(call slew_session,SS,$(call top_libs,SS) $(TOP_LIB_DIR)/fakeram_256x64.lib,$(SLEW_CASE_DB),$(BANK)/8_final.spef,ccu_bank,functional,clk)
