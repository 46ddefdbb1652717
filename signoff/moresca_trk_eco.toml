# Moresca-TRK sign-off, first revision after the zero-prompt ECO

include = ["signoff/moresca_trk.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_power.toml",
           "signoff/moresca_trk_eco_frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/base_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/base_eco/6_final.gds"

# The ECO starts from release 1.0's routed database, in the form that OpenROAD
# reads. The cells that it removes, the old fan-in cones of the changed
# registers, are listed in the included frozen table.
[frozen]
start = "build/handoff/moresca_trk/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the zero-prompt change replaces the fan-in cones of the CORDIC's angle and step registers in both lanes"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25

# Size of the change: 488 cells of the new cones and their buffers, and the
# nets of the new cells, the cone leaves and the swept cones' inputs (about
# 670) with as many neighbours again that the detailed router moves
[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "nets_rerouted"
max = 1400
