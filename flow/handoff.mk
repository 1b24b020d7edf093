# hand-off views for chip integration, from the final database and its extraction
# set here, not taken from the environment, since the reduced outline's make runs inside the base's, which exports its own
HANDOFF_LEVEL = $(if $(filter reduced,$(OUTLINE)),$(DESIGN)_reduced,$(DESIGN))
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_NAME := $(HANDOFF)/$(HANDOFF_LEVEL)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_$(mode)_%.sdc))
HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v \
  $(HANDOFF_NAME)_pins.csv $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib) \
  $(HANDOFF_SDCS)
export HANDOFF_LEVEL

# The corner SPEFs are made here from final.spef with the sign-off corners' capacitance scale, as
# flow/common.tcl writes them, so that all three always come from the extraction of this database.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typical := 1
SPEF_SCALE_fast := 0.88

.PHONY: handoff check-handoff pin-order check-pin-order

HANDOFF_JOBS ?= $(THREADS)
HANDOFF_CHECK = openroad -python -exit scripts/check_handoff.py --handoff $(HANDOFF) --level $(HANDOFF_LEVEL) \
  --database $(BUILD_DIR)/final.odb --threads $(HANDOFF_JOBS) --output $(HANDOFF)/checks.txt

handoff: $(HANDOFF)/checks.txt

$(HANDOFF)/checks.txt: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(HANDOFF_CHECK)

check-handoff: $(HANDOFF_VIEWS) scripts/check_handoff.py
	$(HANDOFF_CHECK)

$(HANDOFF_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v &: $(BUILD_DIR)/final.odb flow/handoff_views.tcl flow/handoff_lef.py
	$(call openroad_stage,handoff_views,handoff_views)
	openroad -python -exit flow/handoff_lef.py --database $< --abstract $(HANDOFF)/work/$(HANDOFF_LEVEL)_abstract.lef \
	  --output $(HANDOFF_NAME).lef > $(LOGS)/handoff_lef.log 2>&1 || { tail -20 $(LOGS)/handoff_lef.log; exit 1; }

$(HANDOFF_NAME)_pins.csv: $(BUILD_DIR)/final.odb scripts/pin_order.py
	@mkdir -p $(HANDOFF) $(LOGS)
	openroad -python -exit scripts/pin_order.py write --database $< --level $(HANDOFF_LEVEL) --csv $@ \
	  > $(LOGS)/handoff_pins.log 2>&1 || { tail -20 $(LOGS)/handoff_pins.log; exit 1; }

$(HANDOFF_NAME)_%.spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(HANDOFF)
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.part
	@grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.part || { echo "$< has no C_UNIT of 1 PF"; exit 1; }
	@mv $@.part $@

# SDC of each mode at a corner, then the timing model of each corner from its functional SDC
$(HANDOFF_NAME)_func_%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_NAME)_%.spef flow/handoff_timing.tcl constraints/func.sdc
	$(call openroad_stage,handoff_timing,handoff_func_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_CORNER=$*)

$(HANDOFF_NAME)_shift_%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_NAME)_%.spef flow/handoff_timing.tcl constraints/shift.sdc
	$(call openroad_stage,handoff_timing,handoff_shift_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_CORNER=$*)

$(HANDOFF_NAME)_%.lib: $(HANDOFF_NAME)_func_%.sdc $(HANDOFF_NAME)_%.spef flow/handoff_timing.tcl
	$(call openroad_stage,handoff_timing,handoff_$*_lib,HANDOFF_VIEW=liberty HANDOFF_CORNER=$*)

# the pin order document from this outline's database, and the comparison of the two outlines
pin-order: $(BUILD_DIR)/final.odb scripts/pin_order.py
	openroad -python -exit scripts/pin_order.py write --database $< --level $(HANDOFF_LEVEL) --rst doc/pin_order.rst

PIN_ORDER_BASE ?= build/$(DESIGN)/handoff/$(DESIGN)_pins.csv
PIN_ORDER_REDUCED ?= build/$(DESIGN)_reduced/handoff/$(DESIGN)_reduced_pins.csv

check-pin-order:
	python3 -B scripts/pin_order.py compare $(PIN_ORDER_BASE) $(PIN_ORDER_REDUCED)
