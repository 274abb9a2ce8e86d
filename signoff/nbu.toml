include = ["signoff/nbu.limits.toml", "signoff/nbu_common.toml", "signoff/nbu_memories.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/nbu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
