# integration views of the routed top
HANDOFF := $(TOP)/handoff
HANDOFF_TOP_DATABASE ?= $(TOP)/8_final.odb
HANDOFF_TOP_SPEF ?= $(TOP)/8_final.spef
HANDOFF_TOP_GDS ?= $(TOP)/ccu_top.gds
HANDOFF_BANK_DATABASE ?= $(BANK)/8_final.odb
HANDOFF_BANK_SPEF ?= $(BANK)/8_final.spef
HANDOFF_BANK_VIEWS ?= $(TOP_VIEWS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := eight_bank four_bank scan_shift

HANDOFF_COMMON := TOP_PLATFORM_DIR=$(TOP_PLATFORM) HANDOFF_DIR=$(HANDOFF) HANDOFF_NETLIST= HANDOFF_ABSTRACT= HANDOFF_CORNER=

.PHONY: views views-readback views-readback-bad

views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for file in $(HANDOFF_TOP_DATABASE) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_GDS) $(HANDOFF_BANK_DATABASE) $(HANDOFF_BANK_SPEF) \
	  $(HANDOFF_BANK_VIEWS)/ccu_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/ccu_bank_$(corner).lib); do \
	  test -f $$file || { echo "views: missing $$file"; exit 1; }; done
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/ccu_top.gds
	cp $(HANDOFF_TOP_SPEF) $(HANDOFF)/ccu_top.spef
	cp $(HANDOFF_BANK_SPEF) $(HANDOFF)/ccu_bank.spef
	cp $(HANDOFF_BANK_VIEWS)/ccu_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/ccu_bank_$(corner).lib) $(HANDOFF)/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/ccu_top.$(mode).sdc) $(HANDOFF)/
	cp flow/ccu_top/bumps.csv $(HANDOFF)/ccu_top.bumps.csv
	cp upf/ccu_top.upf $(HANDOFF)/ccu_top.upf
	grep -v set_driving_cell constraints/ccu_top.eight_bank.sdc > $(HANDOFF)/logs/ccu_top.model.sdc
	env $(HANDOFF_COMMON) HANDOFF_LIBS= HANDOFF_DATABASE=$(HANDOFF_BANK_DATABASE) HANDOFF_NETLIST=1 \
	  $(OPENROAD) -log $(HANDOFF)/logs/ccu_bank.log flow/ccu_top/handoff.tcl > /dev/null
	$(foreach corner,$(HANDOFF_CORNERS),env $(HANDOFF_COMMON) HANDOFF_DATABASE=$(HANDOFF_TOP_DATABASE) \
	  HANDOFF_LIBS="$(call top_libs,$(corner)) $(HANDOFF_BANK_VIEWS)/ccu_bank_$(corner).lib" \
	  HANDOFF_SDC=$(HANDOFF)/logs/ccu_top.model.sdc HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) HANDOFF_CORNER=$(corner) \
	  $(if $(filter SS,$(corner)),HANDOFF_NETLIST=1 HANDOFF_ABSTRACT=1) \
	  $(OPENROAD) -log $(HANDOFF)/logs/ccu_top_$(corner).log flow/ccu_top/handoff.tcl > /dev/null &&) true
	ls -l $(HANDOFF)

# readback of every view by a tool, against the routed databases
# The timing model is compared with the top timed on its partitions' Liberty views, from which it was
# written, and with the flat top. Tolerances are in ps, by where a port's paths end or start.
# The model holds the resets as setup arcs that count the clock's insertion delay in, so the bounds that
# ignore clock latency are left out here, and the resets are compared as inputs of their clocks.
READBACK_VIEWS ?= $(HANDOFF)
READBACK ?= $(HANDOFF)/readback
READBACK_CORNERS ?= $(HANDOFF_CORNERS)
# The clock insertion of the model (its least minimum and greatest maximum clock tree path) is compared
# with the timer's latencies on the partition views, within 2 ps.
READBACK_TOLERANCE := all 1.0 top_in 1.0 top_out 1.0 partition_in 50 partition_out 50 insertion 2.0
READBACK_KIT_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
READBACK_VIEW_FILES := ccu_top.bumps.csv ccu_top.upf ccu_top.gds ccu_top.lef ccu_top.v ccu_top.spef ccu_bank.v ccu_bank.spef ccu_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),ccu_top_$(corner).lib ccu_bank_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),ccu_top.$(mode).sdc)
readback_step = { $(1) > $(READBACK)/$(2).log 2>&1 || { echo "views-readback: $(2) failed, see $(READBACK)/$(2).log"; status=1; }; }
readback_timing = env READBACK_DIR=$(READBACK) READBACK_CORNER=$(1) READBACK_SDC=$(READBACK)/comparison.sdc READBACK_KIND=$(2) \
  sta -no_init -exit -threads $(NUM_CORES) flow/ccu_top/handoff_timing.tcl

views-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	status=0; \
	for file in $(READBACK_VIEW_FILES); do \
	  test -s $(READBACK_VIEWS)/$$file || { echo "views-readback: missing view $$file"; status=1; }; done; \
	grep -v 'set_driving_cell\|set_max_delay' $(READBACK_VIEWS)/ccu_top.eight_bank.sdc > $(READBACK)/comparison.sdc; \
	printf '%s\n' 'set_false_path -setup -from [get_clocks clk] -to [get_clocks ring_clk]' \
	  'set_false_path -setup -from [get_clocks ring_clk] -to [get_clocks clk]' 'set_input_delay 0 -clock clk [get_ports rst_n]' \
	  'set_input_delay 0 -clock ring_clk -add_delay [get_ports rst_n]' 'set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]' \
	  >> $(READBACK)/comparison.sdc; \
	$(call readback_step,env READBACK_STEP=reference READBACK_DIR=$(READBACK) READBACK_DATABASE=$(HANDOFF_TOP_DATABASE) \
	  $(OPENROAD) flow/ccu_top/handoff_readback.tcl,reference_ccu_top); \
	$(call readback_step,env READBACK_STEP=reference READBACK_DIR=$(READBACK) READBACK_DATABASE=$(HANDOFF_BANK_DATABASE) \
	  $(OPENROAD) flow/ccu_top/handoff_readback.tcl,reference_ccu_bank); \
	cat $(READBACK)/reference_ccu_top.tcl $(READBACK)/reference_ccu_bank.tcl > $(READBACK)/reference.tcl; \
	$(call readback_step,env READBACK_STEP=netlist READBACK_DIR=$(READBACK) READBACK_REFERENCE=$(READBACK)/reference.tcl \
	  READBACK_LEFS="$(READBACK_KIT_LEFS) $(TOP_PLATFORM)/lef/fakeram_256x64.lef" READBACK_DESIGN=ccu_bank \
	  READBACK_NETLIST=$(READBACK_VIEWS)/ccu_bank.v $(OPENROAD) flow/ccu_top/handoff_readback.tcl,netlist_ccu_bank); \
	$(call readback_step,env READBACK_STEP=netlist READBACK_DIR=$(READBACK) READBACK_REFERENCE=$(READBACK)/reference.tcl \
	  READBACK_LEFS="$(READBACK_KIT_LEFS) $(READBACK_VIEWS)/ccu_bank.lef" READBACK_DESIGN=ccu_top \
	  READBACK_NETLIST=$(READBACK_VIEWS)/ccu_top.v $(OPENROAD) flow/ccu_top/handoff_readback.tcl,netlist_ccu_top); \
	$(call readback_step,env READBACK_STEP=abstract READBACK_DIR=$(READBACK) READBACK_REFERENCE=$(READBACK)/reference.tcl \
	  READBACK_LEFS="$(firstword $(READBACK_KIT_LEFS)) $(READBACK_VIEWS)/ccu_bank.lef $(READBACK_VIEWS)/ccu_top.lef" \
	  READBACK_DESIGNS="ccu_top ccu_bank" READBACK_NETLIST=$(READBACK)/ccu_top_wrapper.v \
	  $(OPENROAD) flow/ccu_top/handoff_readback.tcl,abstract); \
	$(call readback_step,klayout -b -r flow/ccu_top/handoff_gds.py -rd gds=$(READBACK_VIEWS)/ccu_top.gds \
	  -rd reference=$(READBACK)/reference.tcl -rd output=$(READBACK),gds); \
	$(foreach corner,$(READBACK_CORNERS), \
	$(call readback_step,env READBACK_LIBS="$(call top_libs,$(corner)) $(TOP_LIB_DIR)/fakeram_256x64.lib" \
	  READBACK_NETLISTS="$(READBACK_VIEWS)/ccu_bank.v $(READBACK_VIEWS)/ccu_top.v" READBACK_TOP=ccu_top \
	  READBACK_TOP_SPEF=$(READBACK_VIEWS)/ccu_top.spef READBACK_BANK_SPEF=$(READBACK_VIEWS)/ccu_bank.spef \
	  $(call readback_timing,$(corner),flat),flat_$(corner)); \
	$(call readback_step,env READBACK_LIBS="$(call top_libs,$(corner)) $(READBACK_VIEWS)/ccu_bank_$(corner).lib" \
	  READBACK_NETLISTS=$(READBACK_VIEWS)/ccu_top.v READBACK_TOP=ccu_top READBACK_TOP_SPEF=$(READBACK_VIEWS)/ccu_top.spef \
	  $(call readback_timing,$(corner),partition),partition_$(corner)); \
	$(call readback_step,env READBACK_LIBS=$(READBACK_VIEWS)/ccu_top_$(corner).lib READBACK_NETLISTS=$(READBACK)/ccu_top_wrapper.v \
	  READBACK_TOP=ccu_top_wrapper $(call readback_timing,$(corner),model),model_$(corner)); \
	$(call readback_step,env READBACK_TOLERANCE="$(READBACK_TOLERANCE)" $(call readback_timing,$(corner),compare),compare_$(corner));) \
	cat $(READBACK)/summary_*.txt > $(READBACK)/summary.txt; \
	grep -v 'result=\(pass\|info\)' $(READBACK)/summary.txt; \
	if [ $$status -ne 0 ] || grep -q 'result=fail' $(READBACK)/summary.txt; then echo "VIEWS READBACK FAIL: see $(READBACK)"; exit 1; fi
	@echo "VIEWS READBACK PASS"

# bad input: a pin moved to another layer in the abstract, and the fast model standing for the slow one
READBACK_BAD := $(TOP)/handoff_bad

views-readback-bad:
	rm -rf $(READBACK_BAD)
	mkdir -p $(READBACK_BAD)
	for file in $(READBACK_VIEW_FILES); do ln -s $(abspath $(HANDOFF))/$$file $(READBACK_BAD)/$$file; done
	rm $(READBACK_BAD)/ccu_top.lef $(READBACK_BAD)/ccu_top_SS.lib
	sed -f tests/cases/ccu_top_moved_pin.sed $(HANDOFF)/ccu_top.lef > $(READBACK_BAD)/ccu_top.lef
	cp $(HANDOFF)/ccu_top_FF.lib $(READBACK_BAD)/ccu_top_SS.lib
	! $(MAKE) --no-print-directory views-readback READBACK_VIEWS=$(READBACK_BAD) READBACK=$(READBACK_BAD)/readback \
	  READBACK_CORNERS=SS > $(READBACK_BAD)/readback.out 2>&1
	grep -q 'item=ccu_top.pins_differing .*result=fail' $(READBACK_BAD)/readback/summary.txt
	grep -q 'item=SS.partition.all.setup .*result=fail' $(READBACK_BAD)/readback/summary.txt
	@echo "VIEWS READBACK BAD INPUT FAILS AS EXPECTED"
