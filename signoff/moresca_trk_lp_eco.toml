# Moresca-TRK sign-off, metal-only change of release 2.1 on the low-power revision in revision A's outline

include = ["signoff/moresca_trk_lp.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_lp_power.toml"]
design = "designs/moresca_trk_lp_eco.json"

[files]
synth = "build/lp_eco/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/lp_eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/lp_eco/6_final.gds"

# The change is made in Metal1 to Metal3 on release 2.0's routed database of
# the same outline, with the spare cells. Cells, places, tree and the masks
# from Via3 up stay as release 2.0 has them.
[frozen]
start = "build/handoff/moresca_trk_lp/moresca_trk.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the held flag and ID version 0x02 of release 2.1, a metal-only change with the spare cells"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25
