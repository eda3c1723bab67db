include = "signoff/bluegill_csm.shared.toml"
design = "design.json"

# the base layout of release 1.2: the RTL of release 1.1 with spare cells
# another layout folder can be judged with -D layout=FOLDER
[vars]
layout = "build/bluegill_csm"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
