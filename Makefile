# radio_trigger build

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

export DESIGN ORDER THREADS RTL_FILES BUILD
export TECH_LEF CELL_LEF CELL_SLOW_LIB CELL_FAST_LIB RC_SETTINGS
export MACROS MACRO_LEF MACRO_SLOW_LIB MACRO_FAST_LIB DONT_USE
export SYNTH_PERIOD_PS SYNTH_DONT_USE ABC_DRIVER ABC_LOAD_FF
export CORE_ASPECT CORE_UTILIZATION CORE_MARGIN MACRO_HALO MACRO_GAP MIDDLE_ROW_GAP
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS
export FLOW_SDC PLACE_DENSITY SETUP_MARGIN

SDC := $(wildcard constraints/*.sdc)
KIT_SCRIPT := flow/kit.tcl

.PHONY: all synth floorplan pdn place check-floorplan early trial-order model ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb

# Write a stamp only when the hash of its inputs changes
# Stages then follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Run one stage with its log and run time
define run_stage
	@mkdir -p $(BUILD)/reports $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,$(ORDER) $(SYNTH_PERIOD_PS) $(SYNTH_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF) $(CELL_SLOW_LIB) $(MACRO_SLOW_LIB))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,yosys -q -l $(LOGS)/1_synth.yosys.log -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

# Floorplan
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(KIT_SCRIPT),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(DONT_USE) $(CORE_ASPECT) $(CORE_UTILIZATION) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_GAP) $(MIDDLE_ROW_GAP) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl,)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
$(STAMPS)/place: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_2_pdn.odb flow/place.tcl $(KIT_SCRIPT) $(SDC),$(RC_SETTINGS) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(FLOW_SDC) $(PLACE_DENSITY) $(SETUP_MARGIN))

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

# Floorplan and layer check
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# Cell counts for the predictor order
# Mapping buffers are left out, since the floorplan removes them.
TRIAL_ORDERS := 3 4 5

trial-order: $(foreach order,$(TRIAL_ORDERS),trial-order-$(order))
	@printf "%-6s %8s %8s %12s\n" ORDER cells buffers "area um2"
	@for order in $(TRIAL_ORDERS); do \
	  awk -v order=$$order '/^=== $(DESIGN) ===/ { top = 1 } \
	    top && $$3 ~ /^sg13g2_/ { cells += $$1; area += $$2; if ($$3 ~ /^sg13g2_buf_/) { buffers += $$1; buffer_area += $$2 } } \
	    END { printf "%-6s %8d %8d %12.0f\n", order, cells - buffers, buffers, area - buffer_area }' \
	    build/$(DESIGN)/order$$order/reports/synth_stat.txt; \
	done

trial-order-%:
	@$(MAKE) --no-print-directory synth ORDER=$* BUILD=build/$(DESIGN)/order$*

# Test cases from the reference model
model:
	python3 model/make_cases.py

# Continuous integration
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(BUILD)

FORCE:
