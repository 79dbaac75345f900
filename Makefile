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
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_GAP MIDDLE_ROW_GAP PDN_METAL4_PITCH
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS
export FLOW_SDC PLACE_DENSITY SETUP_MARGIN ECO_ESTIMATES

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
# A third argument names another build folder.
define run_stage
	@mkdir -p $(or $(3),$(BUILD))/reports $(or $(3),$(BUILD))/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(or $(3),$(BUILD))/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(or $(3),$(BUILD))/stage_times.txt
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,design.json $(RTL_FILES) flow/synth.tcl,$(ORDER) $(SYNTH_PERIOD_PS) $(SYNTH_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF) $(CELL_SLOW_LIB) $(MACRO_SLOW_LIB))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,yosys -q -l $(LOGS)/1_synth.yosys.log -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

# Floorplan
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(KIT_SCRIPT),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(DONT_USE) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_GAP) $(MIDDLE_ROW_GAP) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_1_floorplan.odb flow/pdn.tcl,$(PDN_METAL4_PITCH))

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

# Placement
$(STAMPS)/place: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$(BUILD)/2_2_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(KIT_SCRIPT) $(SDC),$(RC_SETTINGS) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(FLOW_SDC) $(PLACE_DENSITY) $(SETUP_MARGIN))

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

# Later stages
.PHONY: cts route eco gds views finish signoff
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS := $(BUILD)/views
export CELL_GDS MACRO_GDS RCX_RULES

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(VIEWS)/$(DESIGN).lef
finish: gds views

# Clock tree
$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_tree.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(KIT_SCRIPT) $(SDC),$(RC_SETTINGS) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(FLOW_SDC) $(MACRO_HALO))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

# Routing
$(STAMPS)/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/route.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/macro_loads.tcl flow/parasitics.tcl $(KIT_SCRIPT) $(SDC),$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(FLOW_SDC))

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(OPENROAD) flow/route.tcl)
	@$(MAKE) --no-print-directory clock-report FINAL_ODB=$(BUILD)/5_1_grt.odb CLOCK_SPEF=$(BUILD)/5_1_grt_ \
	  CHECKS=$(BUILD)/reports/5_1_grt LOAD_BOUNDS=1 2>&1 | tee $(LOGS)/5_1_grt_clock.log \
	  || echo "route: the clock tree misses its targets on global routes (reports/5_1_grt/clock_report.txt)"

# Timing ECO on extracted parasitics
$(STAMPS)/eco: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb flow/extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/macro_loads.tcl flow/parasitics.tcl $(KIT_SCRIPT) $(SDC),$(RCX_RULES) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(DONT_USE) $(ECO_ESTIMATES))

$(BUILD)/6_final.odb: $(STAMPS)/eco
	$(call run_stage,5_extract,STAGE=5_route $(OPENROAD) flow/extract.tcl)
	$(call run_stage,6_eco,$(OPENROAD) flow/eco.tcl)

# Final fixes on the routed database
# The fix reads the ECO's result with the ECO's last parasitics in every mode, repairs what the
# ECO's round limit left and writes the result back as 6_final, so it runs again only when the
# ECO or the fix changes. The result must pass sign-off's routing check before anything is built
# on it, since the router reports neither open nets nor minimum-area shapes. A failed result is
# kept aside.
$(STAMPS)/fix: $(STAMPS)/eco FORCE
	$(call stamp,$(STAMPS)/eco flow/eco_fix.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(SDC),$(ECO_ESTIMATES))

$(BUILD)/6_fix.done: $(STAMPS)/fix $(BUILD)/6_final.odb
	$(call fix_stage,$(BUILD),$(DESIGN))

# Fix, routing check, GDS and views of a build folder
# Arguments: the build folder and the sign-off configuration's name.
define fix_stage
	$(call run_stage,6_fix,BUILD=$(1) $(OPENROAD) flow/eco_fix.tcl,$(1))
	mv $(1)/6_fix.odb $(1)/6_final.odb
	mv $(1)/6_fix.def $(1)/6_final.def
	@echo "== 6_fix_routing"
	@signoff run signoff/$(2).toml -D build=$(1) --only routing -j $(THREADS) --out $(1)/fix_routing \
	  2>&1 | tee $(1)/logs/6_fix_routing.log \
	  || { cp $(1)/6_final.odb $(1)/6_final_failed.odb; echo "fix: sign-off's routing check failed on the result"; exit 1; }
	touch $@
endef

# Antenna stage: the strict antenna check on the fixed layout, a diode beside each gate that it
# finds over the limit, and sign-off's routing check on the result, as after the fix
define antenna_stage
	$(call run_stage,6_antenna,BUILD=$(1) flow/antenna_fix.sh,$(1))
	@if [ -f $(1)/6_antenna.odb ]; then \
	  mv $(1)/6_antenna.odb $(1)/6_final.odb; mv $(1)/6_antenna.def $(1)/6_final.def; \
	  echo "== 6_antenna_routing"; \
	  signoff run signoff/$(2).toml -D build=$(1) --only routing -j $(THREADS) --out $(1)/antenna_routing \
	    2>&1 | tee $(1)/logs/6_antenna_routing.log \
	    || { cp $(1)/6_final.odb $(1)/6_final_failed.odb; echo "antenna: sign-off's routing check failed on the result"; exit 1; }; \
	fi
	touch $@
endef

define gds_stage
	$(call run_stage,6_gds,BUILD=$(1) klayout -zz -r flow/stream.py,$(1))
endef

define views_stage
	@mkdir -p $(1)/views
	$(call run_stage,6_finish,BUILD=$(1) $(OPENROAD) flow/finish.tcl,$(1))
	$(call run_stage,6_extract,BUILD=$(1) STAGE=6_final $(OPENROAD) flow/extract.tcl,$(1))
	$(call run_stage,6_view_slow,BUILD=$(1) CORNER=slow MODE=func $(OPENROAD) flow/timing_view.tcl,$(1))
	$(call run_stage,6_view_fast,BUILD=$(1) CORNER=fast MODE=func $(OPENROAD) flow/timing_view.tcl,$(1))
	$(call run_stage,6_view_mbist,BUILD=$(1) CORNER=slow MODE=mbist $(OPENROAD) flow/timing_view.tcl,$(1))
	$(call run_stage,6_view_shift,BUILD=$(1) CORNER=slow MODE=shift $(OPENROAD) flow/timing_view.tcl,$(1))
	cp $(1)/6_final_slow.spef $(1)/views/$(DESIGN)_slow.spef
	cp $(1)/6_final_fast.spef $(1)/views/$(DESIGN)_fast.spef
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
endef

# Antenna stage
ANTENNA_SCRIPTS := flow/antenna_fix.sh flow/antenna_fix.tcl flow/stream.py scripts/antenna_strict.sh scripts/antenna_strict.py
$(STAMPS)/antenna: $(BUILD)/6_fix.done FORCE
	$(call stamp,$(STAMPS)/fix $(ANTENNA_SCRIPTS) flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(SDC),$(CELL_GDS) $(MACRO_GDS))

$(BUILD)/6_antenna.done: $(STAMPS)/antenna $(BUILD)/6_fix.done
	$(call antenna_stage,$(BUILD),$(DESIGN))

# GDS
$(STAMPS)/gds: $(BUILD)/6_antenna.done FORCE
	$(call stamp,$(BUILD)/6_final.def flow/stream.py,$(CELL_GDS) $(MACRO_GDS))

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(call gds_stage,$(BUILD))

# Hand-off views
# Each Liberty view comes from a session that holds its own corner only.
$(STAMPS)/views: $(BUILD)/6_antenna.done FORCE
	$(call stamp,$(BUILD)/6_final.odb flow/finish.tcl flow/extract.tcl flow/timing_view.tcl $(KIT_SCRIPT) $(SDC),$(RCX_RULES) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB))

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views $(BUILD)/6_final.gds
	$(call views_stage,$(BUILD))

# Functional ECO, a late change on the routed layout
# ECO=eco/NAME names the ECO's folder: design.json lists the patched copy's files under
# build/$(DESIGN)_NAME/src, registers.txt maps the registers that synthesis names after another
# net to the base release's names, and each *.patch changes rtl/ or tb/ (patch -p1). The ECO's
# sign-off configuration is signoff/$(DESIGN)_NAME.toml, with [vars] build and base. The patches
# are applied to a copy in the ECO's build folder. The edit works on the routed database of
# $(BUILD), the release that make builds from rtl/, and writes its routed result as 5_route.odb
# of the ECO's folder, so that the timing ECO, the final fix, the GDS and the views run there
# with the release's scripts. Without ECO every one of these targets stops.
ECO ?=
ECO_SIGNOFF_ARGS ?=
ECO_RECORD_CHECKS ?=
ECO_TARGETS := eco-src eco-synth eco-edit eco-fix eco-gds eco-views eco-frozen eco-signoff eco-own-checks

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO)),)
$(ECO_TARGETS):
	@echo "$@: FAIL: no ECO folder given; call make $@ ECO=eco/NAME (README, Late changes)"; exit 1
else
ECO_DIR := $(patsubst %/,%,$(strip $(ECO)))
ECO_NAME := $(notdir $(ECO_DIR))
ECO_BUILD := build/$(DESIGN)_$(ECO_NAME)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SRC := $(ECO_BUILD)/src
ECO_VIEWS := $(ECO_BUILD)/views
ECO_CONFIG := signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL = $(shell jq -r '.files[]' $(ECO_DIR)/design.json)

$(if $(wildcard $(ECO_DIR)/design.json),,$(error ECO=$(ECO): $(ECO_DIR)/design.json does not exist; an ECO folder holds design.json, registers.txt and its patches))
$(if $(wildcard $(ECO_DIR)/registers.txt),,$(error ECO=$(ECO): $(ECO_DIR)/registers.txt does not exist; it may hold comments alone))
$(if $(ECO_PATCHES),,$(error ECO=$(ECO): $(ECO_DIR) holds no *.patch))

# Stop without the ECO's configuration, before the edit and before each stage that runs sign-off
define eco_config_check
	@test -f $(ECO_CONFIG) || { echo "$(ECO_NAME): FAIL: $(ECO_CONFIG), the ECO's sign-off configuration, does not exist"; exit 1; }
endef

# Patched copy of rtl/ and tb/
$(ECO_STAMPS)/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*),$(ECO_DIR))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do echo "$(ECO_NAME): applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesize the patched copy with the release's script
$(ECO_STAMPS)/synth: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL) flow/synth.tcl,$(ORDER) $(SYNTH_PERIOD_PS) $(SYNTH_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF) $(CELL_SLOW_LIB) $(MACRO_SLOW_LIB))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth
	$(call run_stage,1_synth,BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" yosys -q -l $(ECO_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl,$(ECO_BUILD))

eco-synth: $(ECO_BUILD)/1_synth.v

# Edit the release's routed database
# The edit starts from the release's final database and its extracted parasitics, which the views
# stage writes after the final fix and the antenna stage, copied beside it as 6_base.
$(ECO_STAMPS)/edit: $(ECO_BUILD)/1_synth.v $(BUILD)/6_antenna.done $(VIEWS)/$(DESIGN).lef FORCE
	$(call stamp,$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef scripts/eco_cones.py $(ECO_DIR)/design.json $(ECO_DIR)/registers.txt flow/eco_edit.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(KIT_SCRIPT) $(SDC),$(ECO_NAME) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(DONT_USE))

$(ECO_BUILD)/5_route.odb: $(ECO_STAMPS)/edit
	$(call eco_config_check)
	cp $(BUILD)/6_final_slow.spef $(ECO_BUILD)/6_base_slow.spef
	cp $(BUILD)/6_final_fast.spef $(ECO_BUILD)/6_base_fast.spef
	$(call run_stage,6_eco_edit,BUILD=$(ECO_BUILD) BASE=$(BUILD) ECO_NAME=$(ECO_NAME) ECO_DESIGN=$(ECO_DIR)/design.json ECO_REGISTERS=$(ECO_DIR)/registers.txt $(OPENROAD) flow/eco_edit.tcl,$(ECO_BUILD))

eco-edit: $(ECO_BUILD)/5_route.odb

# Repair timing on the edit
$(ECO_STAMPS)/eco: $(ECO_BUILD)/5_route.odb FORCE
	$(call stamp,$(ECO_BUILD)/5_route.odb flow/extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/macro_loads.tcl flow/parasitics.tcl $(KIT_SCRIPT) $(SDC),$(RCX_RULES) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB) $(DONT_USE) $(ECO_ESTIMATES))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco
	$(call run_stage,5_extract,BUILD=$(ECO_BUILD) STAGE=5_route $(OPENROAD) flow/extract.tcl,$(ECO_BUILD))
	$(call run_stage,6_eco,BUILD=$(ECO_BUILD) $(OPENROAD) flow/eco.tcl,$(ECO_BUILD))

$(ECO_STAMPS)/fix: $(ECO_STAMPS)/eco FORCE
	$(call stamp,$(ECO_STAMPS)/eco flow/eco_fix.tcl flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(SDC),$(ECO_ESTIMATES))

$(ECO_BUILD)/6_fix.done: $(ECO_STAMPS)/fix $(ECO_BUILD)/6_final.odb
	$(call eco_config_check)
	$(call fix_stage,$(ECO_BUILD),$(DESIGN)_$(ECO_NAME))

eco-fix: $(ECO_BUILD)/6_fix.done

$(ECO_STAMPS)/antenna: $(ECO_BUILD)/6_fix.done FORCE
	$(call stamp,$(ECO_STAMPS)/fix $(ANTENNA_SCRIPTS) flow/eco_procs.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(SDC),$(CELL_GDS) $(MACRO_GDS))

$(ECO_BUILD)/6_antenna.done: $(ECO_STAMPS)/antenna $(ECO_BUILD)/6_fix.done
	$(call antenna_stage,$(ECO_BUILD),$(DESIGN)_$(ECO_NAME))

# GDS and views of the ECO
$(ECO_STAMPS)/gds: $(ECO_BUILD)/6_antenna.done FORCE
	$(call stamp,$(ECO_BUILD)/6_final.def flow/stream.py,$(CELL_GDS) $(MACRO_GDS))

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds
	$(call gds_stage,$(ECO_BUILD))

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_STAMPS)/views: $(ECO_BUILD)/6_antenna.done FORCE
	$(call stamp,$(ECO_BUILD)/6_final.odb flow/finish.tcl flow/extract.tcl flow/timing_view.tcl $(KIT_SCRIPT) $(SDC),$(RCX_RULES) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(MACRO_SLOW_LIB) $(MACRO_FAST_LIB))

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_STAMPS)/views $(ECO_BUILD)/6_final.gds
	$(call views_stage,$(ECO_BUILD))

# The ECO keeps the abstract
eco-views: $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef
	@cmp $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef \
	  && echo "eco-views: PASS, the LEF of ECO $(ECO_NAME) equals the release's" \
	  || { echo "eco-views: FAIL, the LEF of ECO $(ECO_NAME) differs from the release's"; exit 1; }

# Exceptions of the frozen check
# The list of the release's cells that the ECO removes or moves is committed, so that sign-off
# holds a rebuild to the same change. The ECO's configuration includes it once it is written.
eco-frozen: $(ECO_BUILD)/6_antenna.done
	python3 scripts/eco_frozen.py $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
	  signoff/$(DESIGN)_$(ECO_NAME)_frozen.toml "ECO $(ECO_NAME)"

# Sign-off of the ECO
# The ECO's configuration runs on its layout against the release's, then the own checks run on
# its layout, each even when one before it fails. SIGNOFF_ARGS and ECO_SIGNOFF_ARGS go to the
# sign-off run, and ECO_RECORD_CHECKS records those checks' figures in a run of their own first,
# so that the sign-off run after it may be a release run.
eco-signoff: $(ECO_BUILD)/6_final.gds eco-views
	$(call eco_config_check)
	@rm -f $(ECO_BUILD)/signoff_failed.txt
	$(if $(ECO_RECORD_CHECKS),signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(BUILD) -j $(THREADS) \
	  --record --only $(ECO_RECORD_CHECKS) --out $(ECO_BUILD)/record || echo record >> $(ECO_BUILD)/signoff_failed.txt)
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) $(ECO_SIGNOFF_ARGS) \
	  || echo signoff >> $(ECO_BUILD)/signoff_failed.txt
	@$(MAKE) --no-print-directory eco-own-checks || echo own-checks >> $(ECO_BUILD)/signoff_failed.txt
	@if [ -s $(ECO_BUILD)/signoff_failed.txt ]; then echo "eco-signoff: FAIL:" $$(cat $(ECO_BUILD)/signoff_failed.txt); exit 1; fi; \
	echo "eco-signoff: PASS"

# Every own check on the ECO's layout
# The ECO keeps the release's scan chains, and the reset check reads the patched RTL.
eco-own-checks:
	@$(MAKE) --no-print-directory own-checks ECO= BUILD=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks \
	  SIGNOFF_IR=build/signoff/$(DESIGN)_$(ECO_NAME)/ir SCAN_CHAINS=$(BUILD)/reports/3_place_scan_chains.txt \
	  XCHECK_DESIGN=$(ECO_DIR)/design.json XCHECK_DIR=$(ECO_BUILD)/checks/xcheck
endif

# Sign-off from the committed files
# Every stage is built first, then the sign-off command and the project's own checks run on the
# layout, the own checks even when sign-off fails. SIGNOFF_ARGS go to the sign-off run, and
# RECORD_CHECKS records those checks' figures in a run of their own first, so that the sign-off
# run after it may be a release run. Each step that fails is written to signoff_failed.txt, so
# that make -n prints the sign-off commands and the own checks' commands without running them.
SIGNOFF_ARGS ?=
RECORD_CHECKS ?=

.PHONY: signoff

signoff: $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).lef
	@rm -f $(BUILD)/signoff_failed.txt
	$(if $(RECORD_CHECKS),signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) \
	  --record --only $(RECORD_CHECKS) --out $(BUILD)/record || echo record >> $(BUILD)/signoff_failed.txt)
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) \
	  || echo signoff >> $(BUILD)/signoff_failed.txt
	@$(MAKE) --no-print-directory own-checks || echo own-checks >> $(BUILD)/signoff_failed.txt
	@if [ -s $(BUILD)/signoff_failed.txt ]; then echo "make signoff: FAIL:" $$(cat $(BUILD)/signoff_failed.txt); exit 1; fi; \
	echo "make signoff: PASS"

# Floorplan and layer check
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# Scan shift through every chain
# The final netlist carries the clock tree, hold and repair buffers. The chains keep the order
# that placement stitched.
.PHONY: scan-sim
SCAN_CHAINS ?= $(BUILD)/reports/3_place_scan_chains.txt

scan-sim:
	scripts/scan_shift_sim --netlist $(VIEWS)/$(DESIGN).v --chains $(SCAN_CHAINS) --out $(BUILD)/scan_sim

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

# Register writes while the path runs
# The testbench writes THRESH, WINDOW, DEADTIME, CTRL and MU while crossings arrive, and every
# trigger, event header and traced word is compared with the model, in which each write acts from
# the pair after the one it arrives with. DELAY and PRETRIG are written too, and the model keeps
# their values from the start.
# CONFIG_WRITE_ARGS go to the test, for example --acts-from window=-4 to expect WINDOW from pair
# t-4 after its arrival t.
.PHONY: config-write-sim config-write-check config-write-patches
CONFIG_WRITE := $(BUILD)/config_write
CONFIG_WRITE_ARGS ?=

config-write-sim:
	scripts/config_write_sim --out $(CONFIG_WRITE)/rtl --jobs $(THREADS) $(CONFIG_WRITE_ARGS)

# Gate enables and the dead time one clock late, and copies that follow DELAY and PRETRIG
# Each patch in tests/cases/config_write/ is applied to a copy of rtl/ in the build folder, and
# the test must fail on every copy and pass on rtl/ itself.
config-write-check:
	OUT=$(CONFIG_WRITE) JOBS=$(THREADS) ARGS="$(CONFIG_WRITE_ARGS)" tests/cases/config_write/run.sh

# Write the generated mutants again from rtl/coincidence.sv and rtl/run_control.sv
config-write-patches:
	tests/cases/config_write/make_deadtime_late.py
	tests/cases/config_write/make_copies_follow.py

# Edge detectors after a sample reset
# The testbench raises pps_in and test_mbist_en around sample resets of the minimum length and
# reads from the events' time stamps and PPS flags, STATUS and the MBIST outputs which rising
# edges count.
.PHONY: reset-edge-sim reset-edge-check
RESET_EDGE := $(BUILD)/reset_edge

reset-edge-sim:
	scripts/reset_edge_sim --out $(RESET_EDGE)/rtl --jobs $(THREADS)

# The test must pass on rtl/ and fail on a copy with the edge detectors as they were before their mend.
reset-edge-check:
	OUT=$(RESET_EDGE) JOBS=$(THREADS) tests/cases/reset_edge/run.sh

# Verilator lint
# design.json's files are linted with the kit's SRAM models and the bench's clock gate model. A
# SYNCASYNCNET report fails the lint, and so does a lint_off or lint_on pragma for it in rtl/.
.PHONY: lint lint-check
LINT := $(BUILD)/lint

lint:
	scripts/lint --out $(LINT)/rtl

# The lint must pass on rtl/ and fail on the bridge before its mend, with and without its waiver,
# on a waiver added to rtl/, on a syntax error and on a tool that reports nothing.
lint-check:
	OUT=$(LINT) tests/cases/lint/run.sh

# Write the before-mend patches again from the mends' commits
.PHONY: mend-patches
mend-patches:
	scripts/before_mend_patch tests/cases/reset_edge/before_mend.patch "Edge detectors of pps_in and test_mbist_en"
	scripts/before_mend_patch tests/cases/lint/before_mend.patch "APB bridge: the sample reset state" \
	  "APB bridge: synchronizers built"
	scripts/before_mend_patch tests/cases/stop/before_mend.patch "Stop at the first pair captured after ENABLE" \
	  "DELAY and PRETRIG copies also load" "A start of the path waits"
	scripts/before_mend_patch tests/cases/mbist_start/before_mend.patch "A start of the path waits"

# Stopping the path
# The testbench clears CTRL.ENABLE at planned edges around crossings, a post-trigger trace and a
# full queue, and compares trig_out, every event, LOST, NOISE and the coefficients of lane A with the
# model under the rules of Start and stop in the interface specification.
.PHONY: stop-sim stop-check
STOP := $(BUILD)/stop

stop-sim:
	scripts/stop_sim --out $(STOP)/rtl --jobs $(THREADS)

# The test must also fail on a copy of rtl/ with tests/cases/stop/before_mend.patch applied
stop-check:
	OUT=$(STOP) JOBS=$(THREADS) tests/cases/stop/run.sh

# MBIST request and the next start
# The testbench requests MBIST by CTRL.MBIST_START and by test_mbist_en around a write that sets
# ENABLE or a 1PPS edge, and checks that the path stays stopped through the run with NOISE and the
# coefficients held, and starts again at pair T + 2 after test_mbist_done rises at edge T.
.PHONY: mbist-start-sim mbist-start-check
MBIST_START := $(BUILD)/mbist_start

mbist-start-sim:
	scripts/mbist_start_sim --out $(MBIST_START)/rtl --jobs $(THREADS)

# The test must also fail on a copy of rtl/ with tests/cases/mbist_start/before_mend.patch applied
mbist-start-check:
	OUT=$(MBIST_START) JOBS=$(THREADS) tests/cases/mbist_start/run.sh

# Continuous integration
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory config-write-check
	$(MAKE) --no-print-directory reset-edge-check
	$(MAKE) --no-print-directory lint
	$(MAKE) --no-print-directory lint-check
	$(MAKE) --no-print-directory stop-check
	$(MAKE) --no-print-directory mbist-start-check
	$(MAKE) --no-print-directory eco-cones-check
	$(MAKE) --no-print-directory antenna-strict-check
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks
CHECKS ?= build/checks
FINAL_ODB ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
# Extracted parasitics of the final database, one file per corner
CLOCK_SPEF ?= $(BUILD)/6_final_
SIGNOFF_IR ?= build/signoff/$(DESIGN)/ir

.PHONY: xcheck clock-report clock-bounds current-density tm2-spacing own-checks

# Four-state reset check
xcheck:
	XCHECK_DESIGN=$(or $(XCHECK_DESIGN),design.json) XCHECK_DIR=$(or $(XCHECK_DIR),$(CHECKS)/xcheck) \
	  scripts/xcheck.sh $(XCHECK_ARGS)

# Clock tree at both corners
clock-report:
	@mkdir -p $(CHECKS)/clock
	@rm -f $(CHECKS)/clock/clock_slow.txt $(CHECKS)/clock/clock_fast.txt $(CHECKS)/clock_report.txt
	@status=0; \
	for corner in slow fast; do \
	  ODB=$(FINAL_ODB) SPEF=$(CLOCK_SPEF)$${corner}.spef CORNER=$$corner CLOCK_REPORT=$(CHECKS)/clock/clock_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	cat $(CHECKS)/clock/clock_slow.txt $(CHECKS)/clock/clock_fast.txt > $(CHECKS)/clock_report.txt 2> /dev/null \
	  || { rm -f $(CHECKS)/clock_report.txt; status=1; }; \
	exit $$status

# Clock drivers against their load bounds on global routes
# The routing stage keeps its global routes' database and parasitics, on which the plan bounds
# each driver's load.
clock-bounds:
	@mkdir -p $(CHECKS)/clock
	ODB=$(BUILD)/5_1_grt.odb SPEF=$(BUILD)/5_1_grt_slow.spef CORNER=slow LOAD_BOUNDS=1 \
	  CLOCK_REPORT=$(CHECKS)/clock/clock_bounds.txt $(OPENROAD) scripts/clock_report.tcl

# Supply current density from the sign-off IR run
current-density:
	@test -f $(FINAL_ODB) || { echo "current-density: FAIL: $(FINAL_ODB) does not exist"; exit 1; }
	@tables=$$(ls $(SIGNOFF_IR)/*.current.csv 2> /dev/null || true); \
	test -n "$$tables" || { echo "current-density: FAIL: no current tables in $(SIGNOFF_IR)"; exit 1; }; \
	openroad -python -exit scripts/current_density.py $(FINAL_ODB) $(TECH_LEF) $$tables

# Cut share of the current-density check on a small rail stack
# Two cells that draw no power make the solver split the stack into more resistors, and the case
# passes when the check reads a large rise that the solver's own current per cut does not show.
.PHONY: current-density-share
current-density-share:
	OUT=$(CHECKS)/current_density_share tests/cases/current_density_share/run.sh

# TopMetal2 spacing of the final layout
tm2-spacing:
	@test -f $(FINAL_GDS) || { echo "tm2-spacing: FAIL: $(FINAL_GDS) does not exist"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "tm2-spacing: FAIL: PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL_GDS) $(DESIGN)

# Strict antenna check of the final GDS
# The kit's antenna deck, changed at run time so that a diode counts only from the metal that
# joins it, on the whole layout with the metal and gates inside the SRAM macros; ratios up to
# 10% over the limit stand and are listed (scripts/antenna_strict.sh). It takes over half an hour.
.PHONY: antenna-strict antenna-strict-check
antenna-strict:
	PYTHON_EXE=$${PYTHON_EXE:-python3} scripts/antenna_strict.sh $(FINAL_GDS) $(DESIGN) $(CHECKS)/antenna_strict $(THREADS)

# Cases of the strict antenna check: two layouts that must fail, two that must pass and a
# missing one
antenna-strict-check:
	OUT=$(CHECKS)/antenna_strict_cases tests/cases/antenna_strict/run.sh

# Picture of the final layout for a run record
# PICTURE names the file, runs/NAME.png for a run called NAME.
.PHONY: picture
picture:
	@test -n "$(PICTURE)" || { echo "picture: FAIL: give PICTURE=runs/NAME.png"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "picture: FAIL: PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_GDS) $(PICTURE)

# Memory BIST on the final netlist
# The clean run must pass all 11 macros, and the run with one read data bit stuck in the simulation
# model of one macro must fail that macro alone.
.PHONY: mbist-sim
MBIST_NETLIST ?= $(VIEWS)/$(DESIGN).v
MBIST_STUCK ?= u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro:17:0

mbist-sim:
	scripts/mbist_sim --netlist $(MBIST_NETLIST) --stuck '$(MBIST_STUCK)' --out $(BUILD)/mbist_sim

# Workload activity before routing
# The netlist runs the bench's workload test, and OpenSTA must read the SAIF on the database that
# wrote the netlist. For a placement netlist, set NETLIST and ACTIVITY_ODB to 3_place. A database
# copied in from another build folder has no stamps, so make's -o option keeps it as it is
# (make workload-activity BUILD=build/copy -o build/copy/4_cts.odb).
.PHONY: workload-activity workload-activity-check
NETLIST ?= $(BUILD)/4_cts.v
ACTIVITY_ODB ?= $(BUILD)/4_cts.odb
ACTIVITY_OUT ?= $(BUILD)/activity

$(BUILD)/4_cts.v: $(BUILD)/4_cts.odb
	$(OPENROAD) <(echo "read_db $<; write_verilog $@")

workload-activity: $(NETLIST)
	scripts/workload_activity --netlist $(NETLIST) --odb $(ACTIVITY_ODB) --out $(ACTIVITY_OUT) --jobs $(THREADS)

# Activity run stops on bad inputs
workload-activity-check: $(NETLIST)
	NETLIST=$(NETLIST) OUT=$(CHECKS)/workload_activity JOBS=$(THREADS) tests/cases/workload_activity/run.sh

# Hand-off views in a chip session
# Each tool reads the abstract and both Liberty views once and times a wrapper of the block.
.PHONY: view-check pins
VIEW_CHECK := $(BUILD)/view_check

view-check:
	@mkdir -p $(VIEW_CHECK)
	VIEWS=$(VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK) $(OPENROAD) scripts/view_check.tcl
	VIEWS=$(VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK) sta -no_init -no_splash -exit scripts/view_check.tcl

# Clock gate enables in every mode
# Each gate's setup and hold check at both corners, on the stage's extracted parasitics.
.PHONY: gate-slack
GATE_STAGE ?= 6_final

gate-slack:
	GATE_STAGE=$(GATE_STAGE) $(OPENROAD) scripts/gate_slack.tcl

# ECO stops on bad inputs
# The clock-wire and router-marker cases need a routed layout; the antenna case takes a layout
# with a known violation as ANTENNA_ODB and runs in a session of its own.
.PHONY: eco-checks
eco-checks:
	ROUTED_ODB=$(BUILD)/5_route.odb OUT=$(CHECKS)/eco_checks $(OPENROAD) tests/cases/eco_checks/run.tcl

# Cone finder stops on bad inputs
.PHONY: eco-cones-check
eco-cones-check:
	OUT=$(CHECKS)/eco_cones tests/cases/eco_cones/run.sh

# Pin table of the final database
pins:
	openroad -python -exit scripts/pin_table.py $(FINAL_ODB) doc/pins.rst

# Power by class and by unit from the sign-off run
.PHONY: power-table power-split-check
power-table:
	@mkdir -p $(CHECKS)
	python3 scripts/power_split.py build/signoff/$(DESIGN) --rst $(CHECKS)/power_table.rst

# Power estimate before routing
# The workload's activity comes from a simulation of the stage's netlist (make workload-activity
# first). POWER_ACTIVITY takes the activity of registers, macro pins and ports by name from a
# sign-off power run instead and leaves every other pin to propagation.
.PHONY: power-estimate
POWER_STAGE ?= 4_cts
POWER_SAIF ?= $(ACTIVITY_OUT)/workload.saif
POWER_ACTIVITY ?=
power-estimate:
	ODB=$(BUILD)/$(POWER_STAGE).odb POWER_OUT=$(BUILD)/power_estimate/$(POWER_STAGE) \
	  $(if $(POWER_ACTIVITY),POWER_ACTIVITY=$(POWER_ACTIVITY),POWER_SAIF=$(POWER_SAIF)) $(OPENROAD) scripts/power_estimate.tcl
	python3 scripts/power_split.py $(BUILD)/power_estimate/$(POWER_STAGE)

# Power split stops on bad inputs
power-split-check:
	OUT=$(CHECKS)/power_split tests/cases/power_split/run.sh

# Abstract against release 1.2's
# Outline, pins and pin order are frozen, so the abstract must equal release 1.2's, whose
# SHA-256 is kept in tests/fixtures.
.PHONY: lef-check
LEF_REFERENCE ?= tests/fixtures/release-1.2-lef.sha256
lef-check:
	@test -f $(VIEWS)/$(DESIGN).lef || { echo "lef-check: FAIL: $(VIEWS)/$(DESIGN).lef does not exist"; exit 1; }
	@expected=$$(cut -d' ' -f1 $(LEF_REFERENCE)); actual=$$(sha256sum < $(VIEWS)/$(DESIGN).lef | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then echo "lef-check: PASS, the LEF equals release 1.2's"; \
	else echo "lef-check: FAIL, the LEF's SHA-256 is $$actual, release 1.2's $$expected"; exit 1; fi

# Every own check, each run even when one before it fails
OWN_CHECKS := scan-sim mbist-sim xcheck clock-report clock-bounds current-density tm2-spacing antenna-strict view-check lef-check

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
