# Moresca-TRK layout settings

# The three-lane settings set the design, outline and density first and then
# include this file, so those lines here are defaults.

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Design and kit
export DESIGN_NAME ?= moresca_trk
export DESIGN_NICKNAME ?= moresca_trk
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base
export NUM_CORES ?= 8
export OR_SEED = 1

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/moresca_trk.v
export SDC_FILE = $(PROJECT_DIR)/constraints/moresca_trk_func.sdc
export TRK_SDC_FILE = $(SDC_FILE)

# Macro views
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Floorplan
# The outline is the one that scripts/utilization.py --outline derives from the
# synthesized netlist for 48 % utilization at about 4:1. The second revision
# removes a strip of SHRINK_UM from the south edge and keeps the north edge in
# place. The strip is a whole number of rows, and each row is nine horizontal
# tracks of 0.42 um, so the kept west and east pins stay on their tracks.
export CORE_WIDTH_UM ?= 3366.24
export CORE_HEIGHT_UM ?= 835.38
export SHRINK_UM ?= 105.84
export MARGIN_X_UM = 4.80
export MARGIN_Y_UM = 7.56
ifneq ($(filter %shrink,$(FLOW_VARIANT)),)
  CORE_HEIGHT_NOW := $(shell echo "$(CORE_HEIGHT_UM) - $(SHRINK_UM)" | bc)
else
  CORE_HEIGHT_NOW := $(CORE_HEIGHT_UM)
endif
DIE_WIDTH := $(shell echo "$(CORE_WIDTH_UM) + 2 * $(MARGIN_X_UM)" | bc)
DIE_HEIGHT := $(shell echo "$(CORE_HEIGHT_NOW) + 2 * $(MARGIN_Y_UM)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
CORE_X1 := $(shell echo "$(CORE_WIDTH_UM) + $(MARGIN_X_UM)" | bc)
CORE_Y1 := $(shell echo "$(CORE_HEIGHT_NOW) + $(MARGIN_Y_UM)" | bc)
export CORE_AREA = $(MARGIN_X_UM) $(MARGIN_Y_UM) $(CORE_X1) $(CORE_Y1)
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL ?= $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.10

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
