# Ananas-TRG sign-off configuration

include = "signoff/ananas_trg.limits.toml"
name = "ananas_trg-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/ananas_trg.v"
def = "build/$variant/final/ananas_trg.def"
gds = "build/$variant/final/ananas_trg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ananas_trg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ananas_trg.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
