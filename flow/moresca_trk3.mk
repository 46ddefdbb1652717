# Moresca-TRK three-lane layout settings

# Design
export DESIGN_NAME = moresca_trk3
export DESIGN_NICKNAME = moresca_trk3
export SYNTH_NETLIST_FILES = $(abspath $(dir $(DESIGN_CONFIG))/..)/build/trk3/synth/moresca_trk3.v

# Floorplan
# scripts/utilization.py --outline --shrunk 0 derives the outline from the
# three-lane synthesized netlist for 48 % utilization at about 4:1. It has no
# shrunk revision.
export CORE_WIDTH_UM = 4008.96
export CORE_HEIGHT_UM = 1005.48
export SHRINK_UM = 0

# Placement
export PLACE_DENSITY = 0.45

include $(dir $(DESIGN_CONFIG))config.mk
