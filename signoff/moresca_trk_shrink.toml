# Moresca-TRK sign-off, second revision

include = ["signoff/moresca_trk.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_shrink_power.toml"]
design = "design.json"

[files]
synth = "build/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/shrink/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/shrink/6_final.gds"

# The netlist is the first revision's synthesized one, and the strip leaves the
# ports and the order of the pins along each edge as they were. The logic is not
# compared here, because the scan chains are stitched again by location, which
# changes the scan input of nearly every flip-flop; equiv and rtl prove the
# function against the synthesized netlist and the RTL instead.
[frozen]
start = "build/flow/results/ihp-sg13g2/moresca_trk/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the second revision redoes macros, placement, clock tree, buffering and routing of the frozen netlist in an outline 105.84 um lower"

# Outline raised by the strip, 4 x 55/48 of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 4.33
max = 4.83
