# Low-power stepping D0: the patched copy of the RTL and bench (the B1 change
# and D0's power changes), built at 1.0 GHz in A0's die with A0's pins, each
# memory clocked through its own gate
include = ["signoff/nbu_d0.limits.toml", "signoff/nbu_common.toml", "signoff/nbu_memories.toml"]
name = "nbu_d0"
design = "$d0/src/design.json"

# the build folder of D0; another one serves a trial build
[vars]
d0 = "build/d0"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$d0/synth/nbu.v"
def = "$d0/flow/final.def"
gds = "$d0/flow/final.gds"
