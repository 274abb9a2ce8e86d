# Speed grade C0: the patched copy of the RTL and bench (the B1 change and
# C0's timing changes), built at 1.2 GHz in A0's die with A0's pins
include = ["signoff/nbu_c0.limits.toml", "signoff/nbu_common.toml"]
name = "nbu_c0"
design = "build/c0/src/design.json"

[[mode]]
name = "func"
sdc = ["build/c0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/c0/constraints/shift.sdc"]

[files]
synth = "build/c0/synth/nbu.v"
def = "build/c0/flow/final.def"
gds = "build/c0/flow/final.gds"
