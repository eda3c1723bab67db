# the clock check extracts in the open timer from the DEF; the same extraction here keeps the figures equal
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set platform [required TREE_PLATFORM]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_def [required TREE_DEF]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [required TREE_SPEF]
