source [file join [file dirname [info script]] config.tcl]

# the change of release 1.2 on the base's synthesized netlist, with a new AND2 in front of each SRAM clock gate:
# the reference that the changed layout is proved equal to, itself proved equal to the changed RTL
load_libraries
read_verilog $::env(BASE_NETLIST)
link_design $design
set block [ord::get_db_block]

set levels [core_reset_levels $eco_reset_register]
set reset {}
dict for {net level} $levels {
    if {$level == 0} {
        set reset $net
        break
    }
}
if {$reset eq {}} {
    error "no net of the core reset distribution is low in a core reset"
}
puts "active-low core reset: [$reset getName]"

set and2_master [[ord::get_db] findMaster $eco_netlist_and2]
foreach gate [sram_clock_gates] {
    regsub {\.u_gate\..*$} [$gate getName] {} wrapper
    set and2 [odb::dbInst_create $block $and2_master $wrapper.u_reset_mask]
    mask_gate_enable $gate $and2 $reset
    puts "[$gate getName]: enable through [$and2 getName]"
}
write_verilog $::env(ECO_NETLIST)
