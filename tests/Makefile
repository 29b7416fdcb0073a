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
