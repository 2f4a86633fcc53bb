include = "signoff/algenib.limits.toml"
design = "designs/algenib.json"

[files]
synth = "build/algenib/1_synth.v"
odb = "build/algenib/6_final.odb"
gds = "build/algenib/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/algenib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/algenib_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "beam_channel"
lef = "build/beam_channel/views/beam_channel.lef"
gds = "build/beam_channel/6_final.gds"
lib = { slow = "build/beam_channel/views/beam_channel_slow.lib", typical = "build/beam_channel/views/beam_channel_typ.lib", fast = "build/beam_channel/views/beam_channel_fast.lib" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
