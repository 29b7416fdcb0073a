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

.PHONY: views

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

