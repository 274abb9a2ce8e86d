include = ["signoff/nbu.limits.toml", "signoff/nbu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/nbu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
