proc inverts {inst} {
    regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} [[$inst getMaster] getName]
}

# the core reset distribution after the test bypass: {net level}, the level being the net's while the core reset
# is high. From the register's output, through repair buffers and inverters, the first other gate reached is the
# bypass; registers on the way (the scan chain) are left aside.
proc core_reset_levels {register_pattern} {
    set block [ord::get_db_block]
    set register [lsearch -inline -regexp [lmap inst [$block getInsts] { $inst getName }] $register_pattern]
    if {$register eq ""} {
        error "no core reset register matches $register_pattern"
    }
    set before [dict create [[[$block findInst $register] findITerm QN] getNet] 0]
    set queue [dict keys $before]
    set gates {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set level [dict get $before $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_sequential $inst]} {
                continue
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst getFirstOutput] getNet]
                dict set before $next [expr {[inverts $inst] ? 1 - $level : $level}]
                lappend queue $next
            } else {
                dict set gates $inst $level
            }
        }
    }
    if {[dict size $gates] != 1} {
        error "$register reaches [dict size $gates] gates; the test bypass alone was expected"
    }
    lassign $gates bypass level
    puts "test bypass: [$bypass getName] ([[$bypass getMaster] getName])"

    # QN is low while the core reset is high; with test_mode low the bypass passes the level on, inverted or not
    set levels [dict create]
    set queue [list [[$bypass getFirstOutput] getNet] [expr {[inverts $bypass] ? 1 - $level : $level}]]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        dict set levels $net $level
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend queue [[$inst getFirstOutput] getNet] [expr {[inverts $inst] ? 1 - $level : $level}]
        }
    }
    return $levels
}

# the clock gate in front of each SRAM clock pin
proc sram_clock_gates {} {
    set gates {}
    foreach {iterm net} [macro_clock_pins] {
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[pin_name $iterm] is not driven by a clock gate"
        }
        lappend gates $gate
    }
    return $gates
}

# the gate's enable becomes ce and the active-low reset through an AND2 (inputs A and B), whose output net takes
# the RTL's name; the AND2's inputs must be free
proc mask_gate_enable {gate and2 reset} {
    set enable_pin [$gate findITerm ENA]
    set ce [$enable_pin getNet]
    regsub {\.u_gate\..*$} [$gate getName] {} wrapper
    set protected [$and2 isDoNotTouch]
    $and2 setDoNotTouch 0
    foreach pin {A B} {
        set old [[$and2 findITerm $pin] getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            [$and2 findITerm $pin] disconnect
            $old setDoNotTouch $held
        }
    }
    [$and2 findITerm A] connect $ce
    [$and2 findITerm B] connect $reset
    set enable [odb::dbNet_create [ord::get_db_block] $wrapper.clock_enable]
    $enable_pin disconnect
    $enable_pin connect $enable
    [$and2 findITerm Y] connect $enable
    $and2 setDoNotTouch $protected
    return $enable
}
