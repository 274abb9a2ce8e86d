# Memory derivative F0: D0's patched copy of the RTL and bench with the
# accumulator on four 256x256 (eco/f0_*.patch), its own synthesis and
# constraints, built at 1.0 GHz in E0's die with E0's pins, each memory
# clocked through its own gate
include = ["signoff/nbu_f0.limits.toml", "signoff/nbu_common.toml"]
name = "nbu_f0"
design = "$f0/src/design.json"

# the build folder of F0; others serve a trial build
[vars]
f0 = "build/f0"

[[mode]]
name = "func"
sdc = ["$f0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$f0/constraints/shift.sdc"]

[files]
synth = "$f0/synth/nbu.v"
def = "$f0/flow/final.def"
gds = "$f0/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"
