# ccu_top
TOP := build/ccu_top
TOP_VIEWS := $(TOP)/views
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM)/lib/NLDM
TOP_SDC := constraints/ccu_top.eight_bank.sdc
TOP_RTL := $(filter-out rtl/ccu_bank.sv rtl/ccu_bank_%.sv rtl/ccu_sram.sv,$(sort $(wildcard rtl/*.sv)))
TOP_NETLIST := $(TOP)/1_synth.v
# AO221x1 carried 47 of the router's violations a 100 cells in top run 10, against 6 for the scan flop
TOP_DONT_USE := $(ORFS_DONT_USE) AO221x1_ASAP7*
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/ccu_top/config.mk \
  WORK_HOME=$(TOP)/orfs NUM_CORES=$(NUM_CORES) BANK_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)"

# the routed partition and its extracted parasitics
BANK_DATABASE ?= $(BANK)/8_final.odb
BANK_SPEF ?= $(BANK)/8_final.spef

# kit views, LVT first as in synthesis
TOP_VT := L R SL
top_libs = $(foreach vt,$(TOP_VT),$(foreach family,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_2*.lib.gz)))) \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
TOP_ENV := TOP_PLATFORM_DIR=$(TOP_PLATFORM) TOP_TAP_CELL=TAPCELL_ASAP7_75t_L \
  TOP_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_VIEWS)/ccu_bank.lef" \
  TOP_SLOW_LIBS="$(call top_libs,SS) $(TOP_VIEWS)/ccu_bank_SS.lib" TOP_FAST_LIBS="$(call top_libs,FF) $(TOP_VIEWS)/ccu_bank_FF.lib" \
  TOP_TYPICAL_LIBS="$(call top_libs,TT) $(TOP_VIEWS)/ccu_bank_TT.lib" \
  TOP_REPORTS=$(TOP)/reports \
  TOP_BANK_POWER=$(TOP_VIEWS)/ccu_bank_power_SS.rpt

.PHONY: views-top synth-top floorplan-top bumps-top pdn-top scan-top place-top cts-top route-grt-top route-top eco-top gds-top route-map-top pins-top-bad ir-top ir-final-top ir-final-top-bad ports-top \
  picture-top image-top early-top clean-top

# partition views, one session a corner, from the bank's SDC less its driving cell
# CI builds them from the placed partition with BANK_SPEF empty, as estimates.
views-top: $(if $(BANK_SPEF),gds-bank,place-bank)
	@mkdir -p $(TOP)/logs
	$(STAGE) $(TOP_VIEWS)/ccu_bank.lef $(BANK_DATABASE) $(BANK_SPEF) $(BANK_SDC) flow/ccu_top/bank_views.tcl -- \
	  $(MAKE) --no-print-directory do-views-top

do-views-top:
	@mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(BANK_SDC) > $(TOP_VIEWS)/ccu_bank.views.sdc
	$(foreach corner,SS TT FF,env $(TOP_ENV) BANK_DATABASE=$(BANK_DATABASE) BANK_SPEF=$(BANK_SPEF) BANK_VIEW_SDC=$(TOP_VIEWS)/ccu_bank.views.sdc \
	  BANK_CORNER=$(corner) BANK_LIBS="$(call top_libs,$(corner)) $(TOP_LIB_DIR)/fakeram_256x64.lib" TOP_VIEWS=$(TOP_VIEWS) \
	  $(OPENROAD) -log $(TOP)/logs/views_$(corner).log flow/ccu_top/bank_views.tcl &&) true

# synthesis
synth-top: views-top
	STAGE_SETTINGS="dont use $(TOP_DONT_USE)" $(STAGE) $(TOP_NETLIST) $(TOP_RTL) $(TOP_SDC) flow/common/orfs.mk flow/ccu_top/config.mk \
	  $(TOP_VIEWS)/ccu_bank.lef $(TOP_VIEWS)/ccu_bank_SS.lib -- $(MAKE) --no-print-directory do-synth-top

do-synth-top:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP)/orfs/results/asap7/ccu_top/base/1_2_yosys.v $(TOP_NETLIST)

# floorplan
floorplan-top: synth-top
	$(STAGE) $(TOP)/2_floorplan.odb $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/ccu_bank.lef flow/ccu_top/floorplan.tcl \
	  flow/ccu_top/pins.tcl -- \
	  env $(TOP_ENV) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/2_floorplan.odb \
	  $(OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/ccu_top/floorplan.tcl

# the committed bump map, rewritten from the floorplan when the outline moves
bumps-top: floorplan-top
	TOP_START=$(TOP)/2_floorplan.odb TOP_BUMPS=flow/ccu_top/bumps.csv $(OPENROAD) -log $(TOP)/logs/bumps.log flow/ccu_top/bumps.tcl

# power grid
pdn-top: floorplan-top
	$(STAGE) $(TOP)/3_pdn.odb $(TOP)/2_floorplan.odb flow/ccu_top/pdn.tcl flow/ccu_top/bumps.csv -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/2_floorplan.odb TOP_BUMPS=flow/ccu_top/bumps.csv TOP_RESULT=$(TOP)/3_pdn.odb \
	  $(OPENROAD) -log $(TOP)/logs/3_pdn.log flow/ccu_top/pdn.tcl

# scan
scan-top: pdn-top
	$(STAGE) $(TOP)/4_scan.odb $(TOP)/3_pdn.odb $(TOP_SDC) flow/ccu_top/scan.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/3_pdn.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/4_scan.odb \
	  $(OPENROAD) -log $(TOP)/logs/4_scan.log flow/ccu_top/scan.tcl

# placement
place-top: scan-top
	$(STAGE) $(TOP)/5_place.odb $(TOP)/4_scan.odb $(TOP_SDC) $(TOP_VIEWS)/ccu_bank_SS.lib flow/ccu_top/place.tcl \
	  flow/ccu_top/pins.tcl flow/ccu_top/clock_split.tcl flow/common/netlist_report.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/4_scan.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/5_place.odb \
	  $(OPENROAD) -log $(TOP)/logs/5_place.log flow/ccu_top/place.tcl

# clock tree, routing and finish, both corners
TOP_CORNER_TCL := flow/common/checks.tcl flow/common/netlist_report.tcl flow/ccu_bank/corners.tcl flow/ccu_top/corners.tcl

cts-top: place-top
	$(STAGE) $(TOP)/6_cts.odb $(TOP)/5_place.odb $(TOP_SDC) $(TOP_VIEWS)/ccu_bank_FF.lib $(TOP_CORNER_TCL) flow/ccu_top/clock_split.tcl flow/ccu_top/cts.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/5_place.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/6_cts.odb \
	  $(OPENROAD) -log $(TOP)/logs/6_cts.log flow/ccu_top/cts.tcl

# global route and repair, then detailed routing on fourteen threads, pinned so that the run repeats
TOP_ROUTE_CORES := 14

route-grt-top: cts-top
	$(STAGE) $(TOP)/7_1_grt.odb $(TOP)/6_cts.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/ccu_top/clock_split.tcl flow/ccu_top/route.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/6_cts.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/7_1_grt.odb \
	  $(OPENROAD) -log $(TOP)/logs/7_1_grt.log flow/ccu_top/route.tcl

# Detailed routing and the ECO after it run in one session, since the router routes again only the
# changes made in the session that routed the design. The routed database is saved before the ECO.
route-top: route-grt-top
	$(STAGE) $(TOP)/7_2_eco.odb $(TOP)/7_1_grt.odb $(TOP_SDC) $(TOP_VIEWS)/ccu_bank_TT.lib $(TOP_CORNER_TCL) \
	  flow/ccu_top/clock_split.tcl flow/common/extract.tcl flow/ccu_top/detail.tcl flow/ccu_top/eco.tcl flow/ccu_top/vt_swap.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/7_1_grt.odb TOP_SDC=$(TOP_SDC) TOP_ROUTED=$(TOP)/7_route.odb \
	  TOP_RESULT=$(TOP)/7_2_eco.odb \
	  openroad -exit -no_init -threads $(TOP_ROUTE_CORES) -log $(TOP)/logs/7_route.log flow/ccu_top/detail.tcl

# ECO on the routed top: clock driver sizing, slew, hold at three corners and setup on the extracted
# layout, routed again where cells or connections changed, then setup margin on the ingress paths for
# the flat timing check by threshold-voltage swaps
ports-top: route-top
	$(STAGE) $(TOP)/7_3_ports.odb $(TOP)/7_2_eco.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/common/extract.tcl \
	  flow/ccu_top/vt_swap.tcl flow/ccu_top/ports.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/7_2_eco.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/7_3_ports.odb \
	  $(OPENROAD) -log $(TOP)/logs/7_3_ports.log flow/ccu_top/ports.tcl

eco-top: ports-top

# the partitions' GDS is merged in, and the fakeram stays an empty cell
TOP_GDS_LIBS := $(BANK_GDS_LIBS) $(BANK)/ccu_bank.gds

gds-top: eco-top
	$(STAGE) $(TOP)/8_final.odb $(TOP)/7_3_ports.odb $(TOP_SDC) $(TOP_CORNER_TCL) flow/ccu_top/finish.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/7_3_ports.odb TOP_SDC=$(TOP_SDC) TOP_RESULT=$(TOP)/8_final.odb TOP_DIR=$(TOP) \
	  $(OPENROAD) -log $(TOP)/logs/8_final.log flow/ccu_top/finish.tcl
	$(STAGE) $(TOP)/ccu_top.gds $(TOP)/8_final.def $(TOP)/klayout.lyt $(TOP_GDS_LIBS) -- \
	  env GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=ccu_top -rd in_def=$(TOP)/8_final.def \
	  -rd in_files="$(TOP_GDS_LIBS)" -rd seal_file= -rd out_file=$(TOP)/ccu_top.gds \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(TOP)/logs/8_gds.log

# early static IR estimate of both rails
ir-top: place-top
	$(STAGE) $(TOP)/reports/ir_estimate.txt $(TOP)/5_place.odb flow/ccu_top/bumps.csv $(TOP_VIEWS)/ccu_bank_power_SS.rpt \
	  scripts/ir_estimate.tcl -- \
	  env $(TOP_ENV) TOP_START=$(TOP)/5_place.odb TOP_BUMPS=flow/ccu_top/bumps.csv \
	  $(OPENROAD) -log $(TOP)/logs/ir_estimate.log scripts/ir_estimate.tcl

# static IR of both rails on the routed top at the eight-bank and four-bank peaks, with the power of
# the partitions and of the top's own cells from their sign-off runs on the workload
TOP_SIGNOFF_POWER ?= build/signoff/ccu_top/power/instances.tsv
ir-final-top:
	@mkdir -p build/checks/ir_final
	env $(TOP_ENV) TOP_START=$(TOP)/8_final.odb TOP_BUMPS=flow/ccu_top/bumps.csv TOP_REPORTS=build/checks/ir_final \
	  BANK_SIGNOFF_REPORT=build/signoff/ccu_bank/report.json TOP_SIGNOFF_POWER=$(TOP_SIGNOFF_POWER) \
	  $(OPENROAD) -log build/checks/ir_final.log scripts/ir_estimate.tcl
	cat build/checks/ir_final/ir_estimate.txt

# layout picture of the placed top
picture-top: place-top
	TOP_START=$(TOP)/5_place.odb TOP_BUMPS=flow/ccu_top/bumps.csv TOP_IMAGE=$(TOP)/5_place.png \
	  $(OPENROAD) -log $(TOP)/logs/picture.log flow/ccu_top/picture.tcl

# layout picture of the routed top, as committed under runs/
image-top:
	IMAGE_DB=$(TOP)/8_final.odb IMAGE_FILE=$(TOP)/ccu_top_routed.png IMAGE_WIDTH=1400 \
	  $(OPENROAD) -log $(TOP)/logs/image.log flow/ccu_top/image.tcl

# constraints and taps of the placed top
early-top: place-top
	signoff run signoff/ccu_top.toml -j $(NUM_CORES) --early $(TOP)/5_place.odb --out $(TOP)/early

clean-top:
	rm -rf $(TOP)

# bad inputs: a bump map with one VDD bump must fail the top's share, and a power table naming a cell
# that the database does not hold must stop the check
ir-final-top-bad:
	@mkdir -p build/checks/ir_final_bad
	! env $(TOP_ENV) TOP_START=$(TOP)/8_final.odb TOP_BUMPS=tests/cases/ccu_top_one_vdd_bump.csv \
	  TOP_REPORTS=build/checks/ir_final_bad BANK_SIGNOFF_REPORT=build/signoff/ccu_bank/report.json \
	  TOP_SIGNOFF_POWER=$(TOP_SIGNOFF_POWER) \
	  $(OPENROAD) -log build/checks/ir_final_bad.log scripts/ir_estimate.tcl > build/checks/ir_final_bad.out 2>&1
	grep -q "static drop over the top's share of 2.1% on .*VDD" build/checks/ir_final_bad.out
	sed -f tests/cases/ccu_top_power_unknown_cell.sed $(TOP_SIGNOFF_POWER) > build/checks/ir_final_bad/instances.tsv
	! env $(TOP_ENV) TOP_START=$(TOP)/8_final.odb TOP_BUMPS=flow/ccu_top/bumps.csv \
	  TOP_REPORTS=build/checks/ir_final_bad BANK_SIGNOFF_REPORT=build/signoff/ccu_bank/report.json \
	  TOP_SIGNOFF_POWER=build/checks/ir_final_bad/instances.tsv \
	  $(OPENROAD) -log build/checks/ir_final_bad_table.log scripts/ir_estimate.tcl > build/checks/ir_final_bad_table.out 2>&1
	grep -q "line not matched to the database: u_front.no_such_cell" build/checks/ir_final_bad_table.out

# map of the detailed router's violations by place, layer and cell master (ROUTE_REPORT, default the
# route stage's last report)
ROUTE_REPORT ?= $(TOP)/reports/7_route_drc.rpt
route-map-top:
	env BOXES_DATABASE=$(TOP)/7_route.odb BOXES_FILE=$(TOP)/reports/instance_boxes.csv \
	  $(OPENROAD) -log $(TOP)/logs/instance_boxes.log scripts/instance_boxes.tcl > /dev/null
	/usr/bin/python3 scripts/route_violation_map.py $(ROUTE_REPORT) $(TOP)/reports/instance_boxes.csv \
	  $(TOP)/reports/route_violations.png $(TOP)/reports/route_violations.txt "$(notdir $(ROUTE_REPORT))"
	cat $(TOP)/reports/route_violations.txt

# bad input: pins placed without the strap bands must fail the pin stage's own check
pins-top-bad: place-top
	@mkdir -p build/checks/pins_on_straps
	sed -f tests/cases/ccu_top_pins_on_straps.sed flow/ccu_top/pins.tcl > build/checks/pins_on_straps/pins.tcl
	! env PINS_SCRIPT=build/checks/pins_on_straps/pins.tcl PINS_DATABASE=$(TOP)/5_place.odb \
	  $(OPENROAD) scripts/pins_check.tcl > build/checks/pins_on_straps/run.log 2>&1
	grep -q "port pins within a supply shape's spacing" build/checks/pins_on_straps/run.log
