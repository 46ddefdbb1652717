# Moresca-TRK sign-off, low-power revision in revision B's outline

include = ["signoff/moresca_trk_lp.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml",
           "signoff/moresca_trk_lp_shrink_power.toml"]
design = "designs/moresca_trk_lp.json"

[files]
synth = "build/lp/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/lp_shrink/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/lp_shrink/6_final.gds"

# The revision replaces release 1.1's revision B in the chip, so it keeps that
# layout's ports, pins and outline. Placement and tree are new.
[frozen]
start = "build/handoff/moresca_trk_shrink_eco/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.1's revision B, laid out anew with clock gates"

# Outline raised by the strip, 4 x 55/48 of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 4.33
max = 4.83
