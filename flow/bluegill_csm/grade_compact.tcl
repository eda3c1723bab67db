# floorplan
# the outline is fixed from the frozen netlist, whatever this level's own synthesis gives (doc/plan.rst, Compact derivative)
# sites and rows of the core, 263.304 x 186.840 um
set fixed_core {4876 692}
set core_utilization 0.70
set utilization_tolerance 1.5
# the rotator, point input and search controller read and write the point SRAMs, and are sized into the point channel
set point_channel_units {^u_(rotator|point_input|search)\W}
# the derivative places pins of its own
unset pin_table
# the 102 point and result pins need more than the band's 14.84 um
set west_pin_span 46.0
# the grid pins take the north slots nearest the east bank channel, east of bank 2. Wires from pins over that bank
# turned round its north-east corner into the channel, where the byte selects and crossbar wires from the west bank
# channel also come down, and the global route overflowed there (R25).
set grid_pins_east_of_bank 2
# packed against the bank's edge they left the channel's mouth 2 to 5 tracks over; 5 um clear of it, none (R27)
set grid_pin_gap 5.0

# spares
# 48 islands on the smaller core, near the released grades' count per area; 4,876 sites and 692 rows are no
# whole number of half pitches of that grid
set spare_columns 12
set spare_rows 4
set spare_lattice_round_up 1
