include = "signoff/beam_channel.limits.toml"
design = "designs/beam_channel.json"

[files]
synth = "build/beam_channel/1_synth.v"
odb = "build/beam_channel/6_final.odb"
gds = "build/beam_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
