# Moresca-TRK sign-off, low-power revision in revision A's outline

include = ["signoff/moresca_trk_lp.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_lp_power.toml"]
design = "designs/moresca_trk_lp.json"

[files]
synth = "build/lp/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/lp/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/lp/6_final.gds"

# The revision replaces release 1.1's revision A in the chip, so it keeps that
# layout's ports, pins and outline. Placement and tree are new.
[frozen]
start = "build/handoff/moresca_trk_eco/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for release 1.1's revision A, laid out anew with clock gates"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25
