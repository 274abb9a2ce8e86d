# Area derivative E0: D0's patched copy of the RTL and bench and D0's
# netlist, built at 1.0 GHz in E0's smaller outline with A0's pins scaled to
# its edges, each memory clocked through its own gate
include = ["signoff/nbu_e0.limits.toml", "signoff/nbu_common.toml", "signoff/nbu_memories.toml"]
name = "nbu_e0"
design = "$e0/src/design.json"

# the build folders of E0 and of D0, whose synthesis E0 takes; others serve
# a trial build
[vars]
e0 = "build/e0"
d0 = "build/d0"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$d0/synth/nbu.v"
def = "$e0/flow/final.def"
gds = "$e0/flow/final.gds"
