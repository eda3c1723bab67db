proc load_libraries {} {
    global corner_libs tech_lef cell_lefs macro_lefs
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc load_stage {odb} {
    load_libraries
    read_db $odb
}

# an SDC name that matches nothing only warns, so the warnings are counted
proc read_constraints {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set misses [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
    if {$misses > 0} {
        error "$sdc: $misses warnings while reading the constraints"
    }
}

proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # the platform gives M8 and M9 no resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc set_layout_rules {} {
    global dont_use signal_layers trunk_layers
    set_dont_use $dont_use
    # trunk nets reach no register, so this range takes only the trunk and spine
    set_routing_layers -signal $signal_layers -clock $trunk_layers
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
}

proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}
