# Moresca-TRK sign-off, speed grade at 138.24 MHz in revision B's outline

include = ["signoff/moresca_trk_fast.limits.toml", "signoff/moresca_trk_common.toml",
           "signoff/moresca_trk_fast_modes.toml", "signoff/moresca_trk_fast_shrink_power.toml"]
design = "designs/moresca_trk_fast.json"

[files]
synth = "build/fast/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/fast_shrink/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/fast_shrink/6_final.gds"

# The speed grade is a drop-in footprint for release 2.1's revision B, so it
# keeps that layout's ports, pins and outline. Placement and tree are new.
[frozen]
start = "build/handoff/moresca_trk_lp_shrink_eco/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in footprint for release 2.1's revision B, laid out anew at 7.233 ns"

# Outline raised by the strip, 4 x 55/48 of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 4.33
max = 4.83
