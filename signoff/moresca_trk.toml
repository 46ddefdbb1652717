# Moresca-TRK sign-off, first revision

include = ["signoff/moresca_trk.limits.toml", "signoff/moresca_trk_common.toml", "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_power.toml"]
design = "design.json"

[files]
synth = "build/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/base/6_final.gds"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25
