# reduced outline for stepping B, in a folder of its own
REDUCED_DIR ?= build/$(DESIGN)_reduced
BASE_DIR ?= build/$(DESIGN)
export BASE_DIR

# The reduced flow has no synthesis or scan stage, so its 2_scan.odb is taken as old and never made:
# the floorplan stage reads the base instead. Only the base's own make writes into BASE_DIR.
REDUCED_FLAGS = --no-print-directory OUTLINE=reduced BUILD_DIR=$(REDUCED_DIR) BASE_DIR=$(BASE_DIR) \
  -o $(REDUCED_DIR)/2_scan.odb

ifeq ($(OUTLINE),reduced)

ifeq ($(abspath $(BASE_DIR)),$(abspath $(BUILD_DIR)))
$(error the reduced outline needs a BASE_DIR apart from its BUILD_DIR $(BUILD_DIR))
endif

$(BUILD_DIR)/3_floorplan.odb: $(BASE_DIR)/7_global_place.odb

# starting utilization and pins against the base
OUTLINE_STAGE ?= 7_legal
.PHONY: check-outline
check-outline: $(BUILD_DIR)/$(OUTLINE_STAGE).odb $(BASE_DIR)/7_global_place.odb scripts/check_outline.py
	openroad -python -exit scripts/check_outline.py --design $(BUILD_DIR)/$(OUTLINE_STAGE).odb \
	  --base $(BASE_DIR)/7_global_place.odb

else

.PHONY: reduced-floorplan reduced-legal reduced-place reduced-cts reduced-route reduced-gds reduced-handoff \
  reduced-ci check-outline signoff-early-reduced signoff-reduced

reduced-floorplan reduced-place reduced-cts reduced-route reduced-gds reduced-handoff: $(BASE_DIR)/7_global_place.odb
	$(MAKE) $(REDUCED_FLAGS) $(@:reduced-%=%)

reduced-legal: $(BASE_DIR)/7_global_place.odb
	$(MAKE) $(REDUCED_FLAGS) $(REDUCED_DIR)/7_legal.odb

# the gate after global placement, the floorplan check and the outline's own check
reduced-ci: $(BASE_DIR)/7_global_place.odb
	$(MAKE) $(REDUCED_FLAGS) ci check-outline

check-outline: $(BASE_DIR)/7_global_place.odb
	$(MAKE) $(REDUCED_FLAGS) check-outline

signoff-early-reduced: reduced-legal
	signoff run signoff/busselton_mer_reduced.toml -D base=$(BASE_DIR) -D build=$(REDUCED_DIR) --early $(REDUCED_DIR)/7_legal.odb

# after the base's sign-off: every reduced stage again, the full run, and the own checks on the
# routed database in folders of their own
signoff-reduced: $(BASE_DIR)/7_global_place.odb
	rm -rf $(REDUCED_DIR)
	$(MAKE) $(REDUCED_FLAGS) route gds
	openroad -python -exit scripts/added_cells.py $(REDUCED_DIR)/3_floorplan.odb $(REDUCED_DIR)/final.odb \
	  > $(REDUCED_DIR)/reports/added_cells.txt
	status=0; \
	signoff run signoff/busselton_mer_reduced.toml -j $(THREADS) --record || status=1; \
	$(MAKE) $(REDUCED_FLAGS) OWN_CHECKS=$(OWN_CHECKS)_reduced OUTLINE_STAGE=final check-outline check-scan-shift || status=1; \
	python3 -B scripts/check_clocks.py --database $(REDUCED_DIR)/final.odb --spef-slow $(REDUCED_DIR)/final_slow.spef \
	  --spef-fast $(REDUCED_DIR)/final_fast.spef --threads 4 --build $(OWN_CHECKS)_reduced/clocks_final || status=1; \
	exit $$status

endif
