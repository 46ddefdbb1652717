# Moresca-TRK low-power layout settings

# Netlist with inferred clock gates
export SYNTH_NETLIST_FILES = $(abspath $(dir $(DESIGN_CONFIG))/..)/build/lp/synth/moresca_trk.v

# Floorplan
# The outlines are release 1.1's, so the core size and the strip stay the
# two-lane block's.

# Placement
# The gated netlist fills the kept outline to less than the freeze's 48 % and
# 55 %, so the density follows the free rows' fill, to spread the cells over
# the whole band.
ifeq ($(FLOW_VARIANT),lp_shrink)
  export PLACE_DENSITY = 0.50
else
  export PLACE_DENSITY = 0.45
endif

# Clock tree
# The chip's tree is balanced against release 1.1's insertion, so each clock's
# root is delayed until its port registers reach release 1.1's mean arrival at
# the slow corner, as make clocks measures it on that layout.
ifeq ($(FLOW_VARIANT),lp_shrink)
  export CLOCK_INSERTION = clk 1.688 pclk 0.376
else
  export CLOCK_INSERTION = clk 1.681 pclk 0.597
endif

# Routing
# Revision B's band is 106 um lower, so the channels in front of its SRAM pins
# are more crowded, and only its layout needed the buffers and margin of this
# hook. Revision A's routed layout met every slew and load limit without it.
ifeq ($(FLOW_VARIANT),lp_shrink)
  export PRE_GLOBAL_ROUTE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/sram_input_buffers.tcl
endif

# Spare cells, one group a grid point over the logic band
export POST_GLOBAL_PLACE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/spare_cells.tcl
export SPARE_COLUMNS = 16
export SPARE_ROWS = 2

include $(dir $(DESIGN_CONFIG))config.mk
