DESIGN := busselton_mer
OUTLINE ?= base
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 8
export BUILD_DIR THREADS OUTLINE

# yosys-abc hangs with a long TMPDIR
export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/common.tcl flow/floorplan.json
LOGS := $(BUILD_DIR)/logs

# one OpenROAD session a stage, its log and run time beside the checkpoint
define openroad_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(3) openroad -no_init -exit -threads $(THREADS) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(2).time
endef

.PHONY: synth floorplan place cts route gds ci check-floorplan clean-flow

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/6_grid.odb
place: $(BUILD_DIR)/reports/timing_place.txt
ci: $(BUILD_DIR)/reports/checks_global_place.txt check-floorplan
cts: $(BUILD_DIR)/12_shift.odb
route: $(BUILD_DIR)/final.odb $(BUILD_DIR)/reports/layout_final.png
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/1_synth.v: design.json $(RTL) flow/synth.tcl
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	yosys -c flow/synth.tcl -q -l $(LOGS)/1_synth.log > /dev/null || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee $(LOGS)/1_synth.time

$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/1_synth.v flow/scan.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,scan,2_scan)

$(BUILD_DIR)/3_floorplan.odb: $(BUILD_DIR)/2_scan.odb flow/floorplan.tcl $(FLOW_COMMON)
	$(call openroad_stage,floorplan,3_floorplan)

$(BUILD_DIR)/4_macros.odb: $(BUILD_DIR)/3_floorplan.odb flow/macros.tcl $(FLOW_COMMON)
	$(call openroad_stage,macros,4_macros)

$(BUILD_DIR)/5_pins.odb: $(BUILD_DIR)/4_macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call openroad_stage,pins,5_pins)

$(BUILD_DIR)/6_grid.odb: $(BUILD_DIR)/5_pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call openroad_stage,pdn,6_grid)

$(BUILD_DIR)/7_global_place.odb: $(BUILD_DIR)/6_grid.odb flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON)
	$(call openroad_stage,global_place,7_global_place)

$(BUILD_DIR)/8_repair.odb: $(BUILD_DIR)/7_global_place.odb flow/repair.tcl scripts/repeater_distance.py $(FLOW_COMMON)
	$(call openroad_stage,repair,8_repair)

$(BUILD_DIR)/9_place.odb: $(BUILD_DIR)/8_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call openroad_stage,detail_place,9_place)

$(BUILD_DIR)/reports/timing_place.txt: $(BUILD_DIR)/9_place.odb flow/report.tcl flow/picture.py $(FLOW_COMMON)
	$(call openroad_stage,report,9_report)
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/9_place.def $(BUILD_DIR)/reports/layout_place.png

# clock trees, then timing repair at both corners, functional first and the chains' hold after
$(BUILD_DIR)/10_cts.odb: $(BUILD_DIR)/9_place.odb flow/cts.tcl flow/clock_procs.tcl scripts/repeater_distance.py constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,cts,10_cts)

$(BUILD_DIR)/11_timing.odb: $(BUILD_DIR)/10_cts.odb flow/cts_repair.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,cts_repair,11_timing)

$(BUILD_DIR)/12_shift.odb: $(BUILD_DIR)/11_timing.odb flow/shift_hold.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,shift_hold,12_shift)

# routing, fill and the final views
# global routes, the clock tuning and timing repair on them, then the chains' hold and antennas
$(BUILD_DIR)/13_global_route.odb: $(BUILD_DIR)/12_shift.odb flow/global_route.tcl flow/clock_procs.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,global_route,13_global_route)

$(BUILD_DIR)/13_repair.odb: $(BUILD_DIR)/13_global_route.odb flow/global_route_repair.tcl flow/clock_procs.tcl scripts/repeater_distance.py constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,global_route_repair,13_repair)

$(BUILD_DIR)/13_shift.odb: $(BUILD_DIR)/13_repair.odb flow/global_route_shift.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,global_route_shift,13_shift)

$(BUILD_DIR)/14_route.odb: $(BUILD_DIR)/13_shift.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call openroad_stage,detail_route,14_route)

# an ECO round on the routed database, timed on its own extraction
$(BUILD_DIR)/15_eco.odb: $(BUILD_DIR)/14_route.odb flow/eco.tcl flow/clock_procs.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,eco,15_eco,ECO_MODE=func)

$(BUILD_DIR)/16_eco.odb: $(BUILD_DIR)/15_eco.odb flow/eco.tcl flow/clock_procs.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,eco,16_eco,ECO_MODE=last)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/16_eco.odb flow/final.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call openroad_stage,final,15_final)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ > $(LOGS)/16_gds.log 2>&1 || { tail -20 $(LOGS)/16_gds.log; exit 1; }

$(BUILD_DIR)/reports/layout_final.png: $(BUILD_DIR)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/final.def $@

# the gate that CI applies after global placement, on a legalized copy: both modes, and no SDC warning
$(BUILD_DIR)/7_legal.odb: $(BUILD_DIR)/7_global_place.odb flow/legalize.tcl $(FLOW_COMMON)
	$(call openroad_stage,legalize,7_legal)

$(BUILD_DIR)/reports/checks_global_place.txt: export CHECK_STAGE := 7_legal
$(BUILD_DIR)/reports/checks_global_place.txt: $(BUILD_DIR)/7_legal.odb flow/checks.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
	$(call openroad_stage,checks,7_checks_func,CHECK_MODE=func)
	$(call openroad_stage,checks,7_checks_shift,CHECK_MODE=shift)
	@! grep -H "WARNING STA" $(LOGS)/7_checks_func.log $(LOGS)/7_checks_shift.log
	cat $(BUILD_DIR)/reports/checks_7_legal_func.txt $(BUILD_DIR)/reports/checks_7_legal_shift.txt > $@

check-floorplan: $(BUILD_DIR)/7_legal.odb $(BUILD_DIR)/3_floorplan.odb
	openroad -python -exit scripts/check_floorplan.py --design $(BUILD_DIR)/7_legal.odb \
	  --start $(BUILD_DIR)/3_floorplan.odb --outline $(OUTLINE)

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/reduced.mk
include flow/handoff.mk

# the project's test: sign-off of the function, the flow through global placement with its
# checks, and sign-off's early checks of constraints and placement on that database, for the
# base outline and then the reduced one
.PHONY: test signoff-function signoff-early
test: signoff-function ci signoff-early reduced-ci signoff-early-reduced

signoff-function:
	signoff lock
	signoff run signoff/busselton_mer.toml --only lock,design,bench,mutants,coverage

signoff-early: $(BUILD_DIR)/7_legal.odb
	signoff run signoff/busselton_mer.toml --early $(BUILD_DIR)/7_legal.odb

# every stage of both outlines again from clean build folders, then the full sign-off runs and the own
# checks; the reduced outline starts from the base's stitched database and runs beside the base
# The stages through the tree gave the same figures at 8 and at 12 threads (rebuild_03's starts); the two
# outlines together fill the machine's 15 cores.
BASE_THREADS ?= 8
REDUCED_THREADS ?= 7
OUTLINES ?= base reduced
.PHONY: signoff signoff-base signoff-reduced-threads
signoff:
	$(MAKE) clean-flow
	rm -rf $(REDUCED_DIR)
	$(MAKE) THREADS=$(BASE_THREADS) $(BUILD_DIR)/7_global_place.odb
	$(MAKE) -j 2 $(if $(filter base,$(OUTLINES)),signoff-base) $(if $(filter reduced,$(OUTLINES)),signoff-reduced-threads)

signoff-reduced-threads:
	$(MAKE) THREADS=$(REDUCED_THREADS) signoff-reduced

signoff-base:
	$(MAKE) THREADS=$(BASE_THREADS) route gds
	openroad -python -exit scripts/added_cells.py $(BUILD_DIR)/2_scan.odb $(BUILD_DIR)/final.odb \
	  > $(BUILD_DIR)/reports/added_cells.txt
	status=0; \
	signoff run signoff/busselton_mer.toml -j $(BASE_THREADS) --record || status=1; \
	$(MAKE) check-four-state check-scan-shift || status=1; \
	python3 -B scripts/check_clocks.py --database $(BUILD_DIR)/final.odb --spef-slow $(BUILD_DIR)/final_slow.spef \
	  --spef-fast $(BUILD_DIR)/final_fast.spef --threads 4 --build $(OWN_CHECKS)/clocks_final || status=1; \
	exit $$status

# own checks beside sign-off: unknowns after reset, the scan chains in shift, and the clock tree's windows
OWN_CHECKS ?= build/own_checks
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
CLOCK_STAGE ?= 10_cts
.PHONY: check-four-state check-scan-shift check-clocks

check-four-state: $(BUILD_DIR)/1_synth.v
	python3 -B scripts/check_four_state.py --netlist $< --build $(OWN_CHECKS)/four_state

check-scan-shift: $(SCAN_NETLIST)
	python3 -B scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(BUILD_DIR)/reports/scan_chains.txt \
	  --build $(OWN_CHECKS)/scan_shift

check-clocks: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	python3 -B scripts/check_clocks.py --database $< --threads 4 --build $(OWN_CHECKS)/clocks

# the three worst setup paths at slow and the twenty worst hold endpoints at fast of the final database,
# each corner in a session of its own, read with the flow's own extraction (run records, worst paths)
.PHONY: worst-paths
worst-paths: $(BUILD_DIR)/final.odb scripts/worst_paths.tcl
	CORNER=slow CHECK=max COUNT=3 OUT=$(BUILD_DIR)/reports/worst_setup_slow.txt \
	  openroad -no_init -exit -threads $(THREADS) scripts/worst_paths.tcl > $(LOGS)/worst_setup.log 2>&1
	CORNER=fast CHECK=min COUNT=20 OUT=$(BUILD_DIR)/reports/worst_hold_fast.txt \
	  openroad -no_init -exit -threads $(THREADS) scripts/worst_paths.tcl > $(LOGS)/worst_hold.log 2>&1
	cat $(BUILD_DIR)/reports/worst_setup_slow.txt $(BUILD_DIR)/reports/worst_hold_fast.txt

# picture of the routed layout, drawn from the GDS
$(BUILD_DIR)/reports/layout_routed.png: $(BUILD_DIR)/final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $< $@
