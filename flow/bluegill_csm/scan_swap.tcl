# every flop becomes its scan twin, except the reset synchronizers' own
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
set strange {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_sequential $inst] || [string match ICG* $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $reset_sync_registers $name]} {
        lappend kept $name
        continue
    }
    if {![regexp $scan_plain $master_name]} {
        lappend strange "$name ($master_name)"
        continue
    }
    set scan_master [[ord::get_db] findMaster [regsub $scan_plain $master_name $scan_twin]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $strange]} {
    error "[llength $strange] flops without a scan twin, such as [join [lrange $strange 0 9] {, }]"
}
puts "scan: $swapped flops swapped, [llength $kept] left out: [join $kept {, }]"
global_connect
