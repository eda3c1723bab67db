include = "signoff/bluegill_csm.shared.toml"
design = "build/eco/design.json"

# release 1.2: the base layout with the SRAM clock gates' reset term added in metal alone;
# make eco-source writes the changed sources and their design description
[vars]
layout = "build/bluegill_csm_eco"
base = "build/bluegill_csm"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 changes only connections, wires and vias of the signed-off base layout, through its spare cells"
