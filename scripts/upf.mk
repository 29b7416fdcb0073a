# power intent read by OpenROAD on the top's synthesized netlist
UPF_FILE ?= upf/ccu_top.upf
UPF_NETLIST ?= $(TOP)/1_synth.v
UPF_OUT := build/checks/upf
upf_read = env $(TOP_ENV) UPF_NETLIST=$(UPF_NETLIST) UPF_FILE=$(1) $(OPENROAD) scripts/upf_read.tcl

.PHONY: upf-read upf-read-bad upf-read-missing-bank upf-read-wrong-signal

upf-read: $(UPF_NETLIST)
	@mkdir -p $(UPF_OUT)
	$(call upf_read,$(UPF_FILE)) 2>&1 | tee $(UPF_OUT)/read.log

# bad inputs: a domain element that is no instance, and an isolation signal that the clamps do not take
upf-read-bad: upf-read-missing-bank upf-read-wrong-signal

upf-read-missing-bank: $(UPF_NETLIST)
	@mkdir -p $(UPF_OUT)
	sed -f tests/cases/ccu_top_upf_missing_bank.sed $(UPF_FILE) > $(UPF_OUT)/missing_bank.upf
	! $(call upf_read,$(UPF_OUT)/missing_bank.upf) > $(UPF_OUT)/missing_bank.log 2>&1
	grep -q '^UPF: domain SWITCHED: no instance u_bank_8$$' $(UPF_OUT)/missing_bank.log

upf-read-wrong-signal: $(UPF_NETLIST)
	@mkdir -p $(UPF_OUT)
	sed -f tests/cases/ccu_top_upf_wrong_signal.sed $(UPF_FILE) > $(UPF_OUT)/wrong_signal.upf
	! $(call upf_read,$(UPF_OUT)/wrong_signal.upf) > $(UPF_OUT)/wrong_signal.log 2>&1
	grep -q '^UPF: isolation switched_outputs: .* is not on scan_mode$$' $(UPF_OUT)/wrong_signal.log
