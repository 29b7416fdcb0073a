# drop maps of both rails and their sum over the two levels against the specification's limit
IR_TOP_DIR ?= build/checks/ir_final
IR_BANK_DIR ?= build/signoff/ccu_bank/ir
IR_BANK_REPORT ?= build/signoff/ccu_bank/report.json
IR_MAPS_OUT ?= build/checks/ir_maps
IR_TOP_LABEL ?= ccu_top
IR_BANK_LABEL ?= ccu_bank
IR_MAPS := /usr/bin/python3 scripts/ir_maps.py
ir_map = $(IR_MAPS) map $(1) $(IR_MAPS_OUT)/$(2).png --rail $(3) --title "$(4)"

.PHONY: ir-maps ir-maps-bad

ir-maps:
	rm -rf $(IR_MAPS_OUT)
	mkdir -p $(IR_MAPS_OUT)
	$(call ir_map,$(IR_TOP_DIR)/ir_eight_bank_VDD.csv,top_eight_bank_VDD,VDD,$(IR_TOP_LABEL): VDD at the eight-bank peak)
	$(call ir_map,$(IR_TOP_DIR)/ir_eight_bank_VDD_SW.csv,top_eight_bank_VDD_SW,VDD_SW,$(IR_TOP_LABEL): VDD_SW at the eight-bank peak)
	$(call ir_map,$(IR_TOP_DIR)/ir_eight_bank_VSS.csv,top_eight_bank_VSS,VSS,$(IR_TOP_LABEL): VSS at the eight-bank peak)
	$(call ir_map,$(IR_TOP_DIR)/ir_four_bank_VDD.csv,top_four_bank_VDD,VDD,$(IR_TOP_LABEL): VDD at the four-bank peak)
	$(call ir_map,$(IR_TOP_DIR)/ir_four_bank_VSS.csv,top_four_bank_VSS,VSS,$(IR_TOP_LABEL): VSS at the four-bank peak)
	$(call ir_map,$(IR_BANK_DIR)/VDD.voltage.csv,bank_VDD,VDD,$(IR_BANK_LABEL): VDD on the workload run)
	$(call ir_map,$(IR_BANK_DIR)/VSS.voltage.csv,bank_VSS,VSS,$(IR_BANK_LABEL): VSS on the workload run)
	$(IR_MAPS) summary $(IR_TOP_DIR) $(IR_BANK_DIR) $(IR_BANK_REPORT) $(IR_MAPS_OUT)/summary.txt

# bad inputs: one top node of VDD far below the supply, and a node line cut short
IR_MAPS_CASES := build/checks/ir_maps_bad
ir_maps_case = rm -rf $(IR_MAPS_CASES)/$(1) && mkdir -p $(IR_MAPS_CASES)/$(1)/top && \
  for file in $(abspath $(IR_TOP_DIR))/*.csv; do ln -s $$file $(IR_MAPS_CASES)/$(1)/top/; done && \
  rm $(IR_MAPS_CASES)/$(1)/top/ir_eight_bank_VDD.csv && \
  sed -f tests/cases/$(2) $(IR_TOP_DIR)/ir_eight_bank_VDD.csv > $(IR_MAPS_CASES)/$(1)/top/ir_eight_bank_VDD.csv && \
  ! $(MAKE) --no-print-directory ir-maps IR_TOP_DIR=$(IR_MAPS_CASES)/$(1)/top IR_MAPS_OUT=$(IR_MAPS_CASES)/$(1)/out \
  > $(IR_MAPS_CASES)/$(1)/run.log 2>&1

ir-maps-bad:
	$(call ir_maps_case,low_node,ccu_top_ir_low_node.sed)
	grep -q '^IR RAILS FAIL: over 3.0% on eight_bank VDD$$' $(IR_MAPS_CASES)/low_node/run.log
	$(call ir_maps_case,cut_line,ccu_top_ir_cut_line.sed)
	grep -q '^IR RAILS FAIL: .*ir_eight_bank_VDD.csv: line 3 does not parse' $(IR_MAPS_CASES)/cut_line/run.log
	@echo "IR MAPS BAD INPUTS FAIL AS EXPECTED"
