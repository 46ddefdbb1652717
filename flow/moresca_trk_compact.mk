# Moresca-TRK compact derivative layout settings

# Netlist with inferred clock gates and one 512x64 ring SRAM a lane
export SYNTH_NETLIST_FILES = $(abspath $(dir $(DESIGN_CONFIG))/..)/build/compact/synth/moresca_trk.v
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Floorplan
# scripts/utilization.py --outline --target 60 --shrunk 0 derives the outline
# from this level's synthesized netlist for 60 % utilization at about 4:1. It
# has one outline.
export CORE_WIDTH_UM = 2937.60
export CORE_HEIGHT_UM = 737.10
export SHRINK_UM = 0

# The south strip is 69 % macro, and the only gap left beside the record queue
# that the estimate pins fit in is on its east side.
export ESTIMATE_PIN_SIDE = east

# Placement
# The scan netlist fills about 54 % of the free rows, and about 63 % after
# repair, so the density allows that fill and no more.
export PLACE_DENSITY = 0.62

# Clock tree
# Read-capture registers beyond this distance from their SRAM data pin are
# moved in front of it once the tree is built, as in release 3.0
export CAPTURE_DISTANCE_UM = 50

# SRAM clock lead
# A run of moved capture registers on a buffer of its own arrives about
# 0.3 ns after the record queue's other registers, and eight delay buffers
# then took the SRAM's clock 55 ps behind the earliest of them once routed.
# No delay buffer is added that would take the earliest register's lead
# under 0.1 ns in the tree stage's estimate.
export SRAM_LEAD_FLOOR = 0.10

# Routing
# The band between the strips is about as low as release 2.0's revision B,
# whose SRAM input nets needed the buffers and margin of this hook.
export PRE_GLOBAL_ROUTE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/sram_input_buffers.tcl

# Slew and load ECO after routing
# Sign-off reads 12% more wire capacitance than the layout's own extraction,
# so the ECO buffers the nets within 15% of the library's default limits.
export ELECTRICAL_MARGIN_PCT = 15
export ELECTRICAL_MAX_SLEW_NS = 2.5074
export ELECTRICAL_MAX_CAP_PF = 0.3

# Spare cells, one group a grid point over the logic band
export POST_GLOBAL_PLACE_TCL = $(abspath $(dir $(DESIGN_CONFIG)))/spare_cells.tcl
export SPARE_COLUMNS = 16
export SPARE_ROWS = 2

include $(dir $(DESIGN_CONFIG))config.mk

export CAPTURE_HALO_UM = $(word 2,$(MACRO_PLACE_HALO))
