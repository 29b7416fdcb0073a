ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/tests/ring_chain

.PHONY: ring_chain

ring_chain:
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal --top-module ring_chain_tb --Mdir $(BUILD) -o ring_chain \
		$(ROOT)/rtl/ccu_sync.sv $(ROOT)/rtl/ccu_ring_node.sv $(ROOT)/tests/ring_chain_tb.sv > $(BUILD)/build.log 2>&1 \
		|| (tail -20 $(BUILD)/build.log; false)
	$(BUILD)/ring_chain | tee $(BUILD)/run.log
	grep -qx "RING CHAIN PASS" $(BUILD)/run.log
	! grep -q "RING CHAIN FAIL" $(BUILD)/run.log

# staging front against the frozen RTL
# Both fronts are read side by side, the frozen one from git with every module renamed.
FREEZE := 134538a
FRONT_FILES := ccu_clock_gate.sv ccu_dispatch.sv ccu_front.sv ccu_front_ingress.sv ccu_stage_entries.sv \
	ccu_stage_merge.sv ccu_stage_order.sv ccu_stage_search.sv
EQUIVALENCE := $(ROOT)/build/tests/equivalence

define stage_front
	rm -rf $(1)
	mkdir -p $(1)
	$(foreach file,$(FRONT_FILES),git -C $(ROOT) show $(FREEZE):rtl/$(file) > $(1)/$(file).frozen && \
		sed 's/\bccu_/frozen_ccu_/g' $(1)/$(file).frozen > $(1)/frozen_$(file) &&) true
	cp $(addprefix $(ROOT)/rtl/,$(FRONT_FILES)) $(addprefix $(ROOT)/tests/equivalence/,front.sby front_equivalence.sv icg_model.sv) $(1)
endef

.PHONY: front_equivalence front_equivalence_bad

front_equivalence:
	$(call stage_front,$(EQUIVALENCE)/front)
	cd $(EQUIVALENCE)/front && sby -j 2 -f front.sby

# bad input: one copy of the hit select loses a bit, so the proof must fail on the ports
front_equivalence_bad:
	$(call stage_front,$(EQUIVALENCE)/front_bad)
	sed -i -f $(ROOT)/tests/cases/ccu_front_dropped_hit_copy.sed $(EQUIVALENCE)/front_bad/ccu_front.sv
	! cmp -s $(ROOT)/rtl/ccu_front.sv $(EQUIVALENCE)/front_bad/ccu_front.sv
	! (cd $(EQUIVALENCE)/front_bad && sby -f front.sby entries_20) > $(EQUIVALENCE)/front_bad.log 2>&1
	test -f $(EQUIVALENCE)/front_bad/front_entries_20/FAIL
	grep -q "failed assertion front_equivalence.ports_equal" $(EQUIVALENCE)/front_bad.log

# core reset against the ring_clk edges, on the current RTL and with both parts of its fix undone
FLOW_HOME ?= /opt/orfs/flow
CROSSING := $(ROOT)/build/tests/reset_crossing
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS := SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101
UNHELD := $(ROOT)/tests/cases/ccu_reset_unheld_core_reset.sed

# The kit has simulation models in RVT only, and the flavours differ only in timing, so the models are
# renamed to the LVT cells of the RTL.
define build_crossing
	test -d $(CELLS)
	mkdir -p $(1)/cells
	$(foreach group,$(CELL_GROUPS),sed -E 's/(_ASAP7_75t_)R\b/\1L/g' $(CELLS)/asap7sc7p5t_$(group).v > $(1)/cells/$(group).v &&) true
	verilator --binary --timing -j 4 -Wno-fatal --top-module reset_crossing_tb --Mdir $(1)/obj -o reset_crossing \
		$(2) $(ROOT)/tests/fakeram_256x64.sv $(addprefix $(1)/cells/,$(addsuffix .v,$(CELL_GROUPS))) \
		$(ROOT)/tests/reset_crossing_tb.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
	$(1)/obj/reset_crossing | tee $(1)/run.log
endef

.PHONY: reset_crossing reset_crossing_bad

reset_crossing:
	rm -rf $(CROSSING)/current
	$(call build_crossing,$(CROSSING)/current,$(wildcard $(ROOT)/rtl/*.sv))
	grep -qx "RESET CROSSING PASS" $(CROSSING)/current/run.log
	! grep -q "RESET CROSSING FAIL" $(CROSSING)/current/run.log

# bad input: the ring node samples the core reset straight from its synchronizer and keeps its
# request in reset, so a deposit fires between ring_clk edges and the read after the reset never returns
reset_crossing_bad:
	rm -rf $(CROSSING)/unheld
	mkdir -p $(CROSSING)/unheld/rtl
	cp $(ROOT)/rtl/*.sv $(CROSSING)/unheld/rtl/
	sed -i -f $(UNHELD) $(CROSSING)/unheld/rtl/ccu_reset.sv $(CROSSING)/unheld/rtl/ccu_ring_node.sv
	! cmp -s $(ROOT)/rtl/ccu_reset.sv $(CROSSING)/unheld/rtl/ccu_reset.sv
	! cmp -s $(ROOT)/rtl/ccu_ring_node.sv $(CROSSING)/unheld/rtl/ccu_ring_node.sv
	$(call build_crossing,$(CROSSING)/unheld,$(CROSSING)/unheld/rtl/*.sv)
	grep -q "deposited request 1 and state SEND" $(CROSSING)/unheld/run.log
	grep -q "read of WINDOW after the core reset did not return" $(CROSSING)/unheld/run.log
	grep -q "^RESET CROSSING FAIL" $(CROSSING)/unheld/run.log
	! grep -qx "RESET CROSSING PASS" $(CROSSING)/unheld/run.log
