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

.PHONY: synth floorplan place ci check-floorplan clean-flow

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/6_grid.odb
place: $(BUILD_DIR)/reports/timing_place.txt
ci: $(BUILD_DIR)/reports/checks_global_place.txt check-floorplan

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

$(BUILD_DIR)/7_global_place.odb: $(BUILD_DIR)/6_grid.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call openroad_stage,global_place,7_global_place)

$(BUILD_DIR)/8_repair.odb: $(BUILD_DIR)/7_global_place.odb flow/repair.tcl $(FLOW_COMMON)
	$(call openroad_stage,repair,8_repair)

$(BUILD_DIR)/9_place.odb: $(BUILD_DIR)/8_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call openroad_stage,detail_place,9_place)

$(BUILD_DIR)/reports/timing_place.txt: $(BUILD_DIR)/9_place.odb flow/report.tcl flow/picture.py $(FLOW_COMMON)
	$(call openroad_stage,report,9_report)
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/9_place.def $(BUILD_DIR)/reports/layout_place.png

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

# the project's test: sign-off of the function, the flow through global placement with its
# checks, and sign-off's early checks of constraints and placement on that database
.PHONY: test signoff-function signoff-early
test: signoff-function ci signoff-early

signoff-function:
	signoff lock
	signoff run signoff/busselton_mer.toml --only lock,design,bench,mutants

signoff-early: $(BUILD_DIR)/7_legal.odb
	signoff run signoff/busselton_mer.toml --early $(BUILD_DIR)/7_legal.odb
