# static drop
# each SRAM read every cycle at 1.2 GHz, at the 1.06 GHz grade's energy a read
set macro_power_w 0.0034

# floorplan
# a drop-in replacement keeps the 1.06 GHz grade's core and channels, and so its SRAM places and pins,
# whatever this netlist's area
# sites and rows of the core, 305.640 x 217.080 um
set fixed_core {5660 804}
set fixed_bank_channel 18.0
# the pins of release 1.3's layout (scripts/pin_table.py)
set pin_table [file join [file dirname [info script]] pins_release13.txt]
# the width that the shared channel rule gave the point channel at release 1.4
set fixed_point_channel 46.46
