# Respin B1: the patched copy of the RTL and bench, and the metal-only change
# of the routed A0 database
include = ["signoff/nbu.limits.toml", "signoff/nbu_common.toml", "signoff/nbu_memories.toml"]
name = "nbu_b1"
design = "build/b1/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/b1/synth/nbu.v"
def = "build/b1/flow/final.def"
gds = "build/b1/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
layers = ["M1", "V0"]
reason = "B1 is a metal-only change from spares: the device layers, M1 and V0 of A0 stay, and the clock tree is frozen"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
