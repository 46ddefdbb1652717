# Moresca-TRK sign-off, compact derivative with one wide ring SRAM a lane

include = ["signoff/moresca_trk_compact.limits.toml", "signoff/moresca_trk_common.toml",
           "signoff/moresca_trk_modes.toml", "signoff/moresca_trk_compact_power.toml"]
design = "designs/moresca_trk_compact.json"

[files]
synth = "build/compact/synth/moresca_trk.v"
def = "build/flow/results/ihp-sg13g2/moresca_trk/compact/6_final.def"
gds = "build/flow/results/ihp-sg13g2/moresca_trk/compact/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Outline of about 4:1
[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 3.75
max = 4.25
