SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
export FLOW_HOME NUM_CORES
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

include flow/common/orfs.mk
include flow/ccu_bank/sources.mk

STAGE := flow/common/stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
PLATFORM_VARIABLES := PLATFORM_DIR PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES \
  BC_NLDM_LIB_FILES ADDITIONAL_LIBS TAP_CELL_NAME DONT_USE_CELLS MAKE_TRACKS

.PHONY: all bank lint-bank platform-bank synth-bank floorplan-bank pdn-bank scan-bank place-bank \
  check-bank early-bank image-bank clean-bank do-platform-bank do-synth-bank cts-bank route-grt-bank route-bank eco-bank gds-bank

all: bank

bank: place-bank check-bank image-bank

# ccu_bank
BANK ?= build/ccu_bank
BANK_SDC ?= constraints/ccu_bank.functional.sdc
BANK_TOML ?= signoff/ccu_bank.toml
BANK_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/ccu_bank/config.mk \
  WORK_HOME=$(BANK)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"
BANK_ENV := PLATFORM_SETTINGS=$(BANK)/platform.tcl BANK_DIR=$(BANK) BANK_SDC=$(BANK_SDC) REPORT_DIR=$(BANK)/reports
BANK_TCL := flow/common/setup.tcl flow/common/checks.tcl flow/ccu_bank/settings.tcl

lint-bank:
	@mkdir -p $(BANK)/logs
	yosys -q -l $(BANK)/logs/lint.log -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib; \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top ccu_bank $(BANK_RTL); \
	  hierarchy -check -top ccu_bank"

platform-bank:
	@mkdir -p $(BANK)/logs
	$(STAGE) $(BANK)/platform.tcl flow/common/orfs.mk flow/ccu_bank/config.mk flow/ccu_bank/sources.mk Makefile -- \
	  $(MAKE) --no-print-directory do-platform-bank

do-platform-bank:
	$(BANK_ORFS) $(addprefix print-,$(PLATFORM_VARIABLES)) \
	  | sed -nE 's/^([A-Z_]+): *(.*[^ ]) *$$/set ::env(\1) {\2}/p' > $(BANK)/platform.tcl.new
	mv $(BANK)/platform.tcl.new $(BANK)/platform.tcl

synth-bank: platform-bank
	$(STAGE) $(BANK)/1_synth.v $(BANK_RTL) $(BANK_SDC) flow/common/orfs.mk flow/ccu_bank/config.mk \
	  flow/common/netlist_report.tcl -- $(MAKE) --no-print-directory do-synth-bank

do-synth-bank: lint-bank
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth
	cp $(BANK)/orfs/results/asap7/ccu_bank/base/1_2_yosys.v $(BANK)/1_synth.v
	$(BANK_ENV) NETLIST=$(BANK)/1_synth.v DESIGN=ccu_bank \
	  $(OPENROAD) -log $(BANK)/logs/1_synth_report.log flow/common/netlist_report.tcl

floorplan-bank: synth-bank
	$(STAGE) $(BANK)/2_floorplan.odb $(BANK)/1_synth.v $(BANK)/platform.tcl $(BANK_TCL) $(BANK_SDC) \
	  flow/common/scan.tcl flow/ccu_bank/floorplan.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/2_floorplan.log flow/ccu_bank/floorplan.tcl

pdn-bank: floorplan-bank
	$(STAGE) $(BANK)/3_pdn.odb $(BANK)/2_floorplan.odb $(BANK_TCL) $(BANK_SDC) flow/ccu_bank/pdn.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/3_pdn.log flow/ccu_bank/pdn.tcl

scan-bank: pdn-bank
	$(STAGE) $(BANK)/4_scan.odb $(BANK)/3_pdn.odb $(BANK_TCL) $(BANK_SDC) flow/common/scan.tcl flow/ccu_bank/scan.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/4_scan.log flow/ccu_bank/scan.tcl

place-bank: scan-bank
	$(STAGE) $(BANK)/5_place.odb $(BANK)/4_scan.odb $(BANK_TCL) $(BANK_SDC) flow/common/netlist_report.tcl \
	  flow/ccu_bank/place.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/5_place.log flow/ccu_bank/place.tcl

cts-bank: place-bank
	$(STAGE) $(BANK)/6_cts.odb $(BANK)/5_place.odb $(BANK_TCL) $(BANK_SDC) flow/common/netlist_report.tcl \
	  flow/ccu_bank/corners.tcl flow/ccu_bank/cts.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/6_cts.log flow/ccu_bank/cts.tcl

route-grt-bank: cts-bank
	$(STAGE) $(BANK)/7_1_grt.odb $(BANK)/6_cts.odb $(BANK_TCL) $(BANK_SDC) flow/common/netlist_report.tcl \
	  flow/ccu_bank/corners.tcl flow/ccu_bank/route.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/7_1_grt.log flow/ccu_bank/route.tcl

# the fakeram has no layout, so it stays an empty cell in the GDS
BANK_GDS_LIBS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Detailed routing and the ECO after it run in one session, since the router routes again only the
# changes made in the session that routed the design. The ECO repairs hold at three corners and slew
# on the extracted partition where they are missed. The routed database is saved before the ECO.
# The top waits for the partition's views, so the partition routes on fourteen threads, pinned.
BANK_ROUTE_CORES := 14

route-bank: route-grt-bank
	STAGE_SETTINGS="threads $(BANK_ROUTE_CORES)" $(STAGE) $(BANK)/7_2_eco.odb $(BANK)/7_1_grt.odb $(BANK_TCL) $(BANK_SDC) \
	  flow/common/netlist_report.tcl flow/ccu_bank/corners.tcl flow/ccu_bank/detail.tcl flow/ccu_bank/eco.tcl -- \
	  env $(BANK_ENV) BANK_TYPICAL_LIBS="$(call top_libs,TT) $(TOP_LIB_DIR)/fakeram_256x64.lib" \
	  openroad -exit -no_init -threads $(BANK_ROUTE_CORES) -log $(BANK)/logs/7_route.log flow/ccu_bank/detail.tcl

eco-bank: route-bank

gds-bank: eco-bank
	$(STAGE) $(BANK)/8_final.odb $(BANK)/7_2_eco.odb $(BANK_TCL) $(BANK_SDC) flow/common/netlist_report.tcl \
	  flow/ccu_bank/corners.tcl flow/ccu_bank/finish.tcl -- \
	  env $(BANK_ENV) $(OPENROAD) -log $(BANK)/logs/8_final.log flow/ccu_bank/finish.tcl
	$(STAGE) $(BANK)/ccu_bank.gds $(BANK)/8_final.def $(BANK)/klayout.lyt $(BANK_GDS_LIBS) -- \
	  env GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=ccu_bank -rd in_def=$(BANK)/8_final.def \
	  -rd in_files="$(BANK_GDS_LIBS)" -rd seal_file= -rd out_file=$(BANK)/ccu_bank.gds \
	  -rd tech_file=$(BANK)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(BANK)/logs/8_gds.log

check-bank: place-bank
	env $(BANK_ENV) CHECK_DB=$(BANK)/5_place.odb CHECK_SETTINGS=flow/ccu_bank/settings.tcl \
	  $(OPENROAD) -log $(BANK)/logs/check_floorplan.log scripts/check_floorplan.tcl

image-bank: place-bank
	env $(BANK_ENV) IMAGE_DB=$(BANK)/5_place.odb IMAGE_FILE=$(BANK)/ccu_bank_placed.png IMAGE_WIDTH=1200 \
	  $(OPENROAD) -log $(BANK)/logs/image.log flow/common/image.tcl
	env $(BANK_ENV) IMAGE_DB=$(BANK)/5_place.odb IMAGE_FILE=$(BANK)/ccu_bank_placed_small.png IMAGE_WIDTH=480 \
	  $(OPENROAD) -log $(BANK)/logs/image_small.log flow/common/image.tcl

early-bank: place-bank
	signoff run $(BANK_TOML) -j $(NUM_CORES) --early $(BANK)/5_place.odb --out $(BANK)/early

clean-bank:
	rm -rf $(BANK)

-include flow/ccu_top/ccu_top.mk
-include flow/ccu_top/handoff.mk

# own sign-off checks
include $(wildcard scripts/*.mk)

# verification
SIGNOFF_J := -j 12
CHECKS := scripts/run_checks.sh

.PHONY: model bench test ci

model:
	$(MAKE) -C model

bench:
	$(CHECKS) \
	  "bench-top=signoff run signoff/ccu_top.toml $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/ci/bench_top" \
	  "bench-bank=signoff run signoff/ccu_bank.toml $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/ci/bench_bank" \
	  "ring-chain=$(MAKE) -C tests ring_chain" \
	  "reset-crossing=$(MAKE) -C tests reset_crossing" \
	  "reset-crossing-bad=$(MAKE) -C tests reset_crossing_bad"

test: bench

ci:
	$(CHECKS) \
	  "bench-top=signoff run signoff/ccu_top.toml $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/ci/bench_top" \
	  "bench-bank=signoff run signoff/ccu_bank.toml $(SIGNOFF_J) --only lock,design,bench,mutants,coverage --out build/ci/bench_bank" \
	  "ring-chain=$(MAKE) -C tests ring_chain" \
	  "reset-crossing=$(MAKE) -C tests reset_crossing" \
	  "reset-crossing-bad=$(MAKE) -C tests reset_crossing_bad" \
	  "documents=for f in doc/*.rst runs/*.rst; do /usr/bin/python3 -m docutils --halt=warning $$f > /dev/null || exit 1; done" \
	  "flow-bank=$(MAKE) place-bank" \
	  "floorplan-check-bank=$(MAKE) check-bank" \
	  "scan-flush-bank=$(MAKE) scan-flush-bank" \
	  "early-bank=$(MAKE) early-bank" \
	  "early-top=$(MAKE) early-top-synth BANK_DATABASE=$(BANK)/5_place.odb BANK_SPEF=" \
	  "upf-read=$(MAKE) upf-read" \
	  "upf-read-bad=$(MAKE) upf-read-bad"

# the top's constraints on its synthesized netlist, as CI holds them
.PHONY: early-top-synth
early-top-synth: synth-top
	signoff run signoff/ccu_top.toml $(SIGNOFF_J) --early build/ccu_top/1_synth.v --out build/ccu_top/early_synth

# scan flush and reset simulation
# Each reads its database as it stands and fails when it is missing, so run it after the stage that
# writes the database.
CHECK_BANK_DATABASE ?= $(BANK)/5_place.odb
CHECK_TOP_DATABASE ?= $(TOP)/5_place.odb

.PHONY: scan-flush-bank scan-flush-top reset-xsim-bank

scan-flush-bank: $(CHECK_BANK_DATABASE)
	scripts/scan_flush.sh $(CHECK_BANK_DATABASE) build/checks/scan_flush_bank "0 1"

# chains 16 to 20 only, with the partitions as empty models
scan-flush-top: $(CHECK_TOP_DATABASE)
	scripts/scan_flush.sh $(CHECK_TOP_DATABASE) build/checks/scan_flush_top "16 17 18 19 20" ccu_bank

reset-xsim-bank: $(CHECK_BANK_DATABASE)
	scripts/reset_xsim.sh $(CHECK_BANK_DATABASE) build/checks/reset_xsim_bank

# whole sign-off: both levels to GDS, the sign-off command at each level and the project's own checks
SIGNOFF_RUN_J := -j 10

.PHONY: signoff signoff-bank signoff-top signoff-checks

signoff:
	scripts/signoff_all.sh

# SIGNOFF OPEN exits 0, so only a last line of SIGNOFF PASS counts here
signoff-bank:
	@mkdir -p build/checks
	signoff run $(BANK_TOML) $(SIGNOFF_RUN_J) | tee build/checks/signoff_bank.txt
	tail -n 1 build/checks/signoff_bank.txt | grep -q '^SIGNOFF PASS'

signoff-top:
	@mkdir -p build/checks
	signoff run signoff/ccu_top.toml $(SIGNOFF_RUN_J) | tee build/checks/signoff_top.txt
	tail -n 1 build/checks/signoff_top.txt | grep -q '^SIGNOFF PASS'
