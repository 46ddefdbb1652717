# Moresca-TRK speed grade layout settings

# Netlist with inferred clock gates, synthesized at 7.233 ns
export SYNTH_NETLIST_FILES = $(abspath $(dir $(DESIGN_CONFIG))/..)/build/fast/synth/moresca_trk.v

# Floorplan
# The outlines, macro places and pins are release 2.1's, the drop-in footprint.

# Placement
ifeq ($(FLOW_VARIANT),fast_shrink)
  export PLACE_DENSITY = 0.50
else
  export PLACE_DENSITY = 0.45
endif

# Clock tree
# Each clock's root is delayed until its port registers reach release 1.1's
# mean arrival at the slow corner, as in release 2.0.
ifeq ($(FLOW_VARIANT),fast_shrink)
  export CLOCK_INSERTION = clk 1.688 pclk 0.376
else
  export CLOCK_INSERTION = clk 1.681 pclk 0.597
endif

# SRAM clock lead
# At 7.233 ns the read path needs each SRAM clock 0.3 to 0.8 ns ahead of its
# read-capture registers at the slow corner. The tree's adjustment aims inside
# that window, with room for the change from estimated to extracted wires.
export SRAM_LEAD_CAPTURE = 1
export SRAM_LEAD_RAISE_BELOW = 0.45
export SRAM_LEAD_DELAY_ABOVE = 0.70
export SRAM_LEAD_FLOOR = 0.45

# Routing
ifeq ($(FLOW_VARIANT),fast_shrink)
  export PRE_GLOBAL_ROUTE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/sram_input_buffers.tcl
endif

# Spare cells, one group a grid point over the logic band
export POST_GLOBAL_PLACE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/spare_cells.tcl
export SPARE_COLUMNS = 16
export SPARE_ROWS = 2

include $(dir $(DESIGN_CONFIG))config.mk

# Read-capture registers beyond this distance from their SRAM data pin are
# moved in front of it once the tree is built, and the clock tree stage does
# not keep the floorplan's halo setting
export CAPTURE_DISTANCE_UM = 50
export CAPTURE_HALO_UM = $(word 2,$(MACRO_PLACE_HALO))

# Constraints at 7.233 ns
export SDC_FILE = $(PROJECT_DIR)/constraints/moresca_trk_fast_func.sdc
