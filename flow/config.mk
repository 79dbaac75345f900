# radio_trigger flow settings

# Design
DESIGN := radio_trigger
ORDER ?= 3
THREADS := 8
RTL_FILES ?= $(shell jq -r '.files[]' design.json)

# Kit views, read from the installed kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# SRAM macros
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEF := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
MACRO_SLOW_LIB := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIB := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Cells kept out of mapping and repair
# The clock gate and lockup latch stay where the RTL instantiates them.
# Tri-state drivers, the bus holder and the set-reset scan flop serve no logic here.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 \
  sg13g2_sdfbbp_1 sg13g2_antennanp

# Synthesis
SYNTH_PERIOD_PS := 8333
# Delay cells are left to hold repair.
SYNTH_DONT_USE := $(DONT_USE) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
ABC_DRIVER := sg13g2_buf_4
ABC_LOAD_FF := 6

# Floorplan
# The outline was frozen at RTL freeze: 1.5:1 at 56% from the first synthesis at ORDER 3.
CORE_WIDTH := 2010.24
CORE_HEIGHT := 1341.90
CORE_MARGIN := 10
MACRO_HALO := 20
MACRO_GAP := 40
MIDDLE_ROW_GAP := 20
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2
PDN_METAL4_PITCH ?= 18.9

# Routing layers
SIGNAL_LAYERS := Metal2-TopMetal1
CLOCK_LAYERS := Metal2-TopMetal1

# Timing ECO
# 1 gives every net that a repair changed a placement estimate under the extraction of the
# others, stops a round on a changed net without wire and compares the estimates with the next
# extraction (flow/eco_procs.tcl). 0 times changed nets without wire, as releases 1.1 and 1.2
# did, and rebuilds their databases from their own commits.
ECO_ESTIMATES ?= 1

# Placement
FLOW_SDC := constraints/func.sdc
PLACE_DENSITY := 0.60
SETUP_MARGIN := 0.0
