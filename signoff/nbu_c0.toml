# Speed grade C0: the patched copy of the RTL and bench (the B1 change and
# C0's timing changes), built at 1.2 GHz in A0's die with A0's pins
include = ["signoff/nbu_c0.limits.toml", "signoff/nbu_common.toml", "signoff/nbu_memories.toml"]
name = "nbu_c0"
design = "$c0/src/design.json"

# the build folder of C0; another one serves a trial build
[vars]
c0 = "build/c0"

[[mode]]
name = "func"
sdc = ["$c0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$c0/constraints/shift.sdc"]

[files]
synth = "$c0/synth/nbu.v"
def = "$c0/flow/final.def"
gds = "$c0/flow/final.gds"
