# Moresca-TRK sign-off, speed grade at 138.24 MHz in revision A's outline

include = ["signoff/moresca_trk_fast.limits.toml", "signoff/moresca_trk_common.toml",
           "signoff/moresca_trk_fast_modes.toml", "signoff/moresca_trk_fast_power.toml"]
design = "designs/moresca_trk_fast.json"

[files]
synth = "build/fast/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/fast/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/fast/6_final.gds"

# The speed grade is a drop-in footprint for release 2.1's revision A, so it
# keeps that layout's ports, pins and outline. Placement and tree are new.
[frozen]
start = "build/handoff/moresca_trk_lp_eco/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in footprint for release 2.1's revision A, laid out anew at 7.233 ns"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25
