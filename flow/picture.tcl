set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(LAYOUT_DIR)/6_final.def

# cells and signal wires, without the supply mesh over them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# placement alone, where the SRAMs and the standard-cell rows can be told apart; cells under a pixel are not drawn.
# It shows exactly the die, so that marks can be placed on it by coordinates
if {[info exists ::env(PLACEMENT_PICTURE)]} {
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 3200 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PLACEMENT_PICTURE)
}
