# Test case of make g3-stages-fails: release 1.2's settings (flow/grade_1500.tcl) with the
# rail stack pitch changed, which the stage comparison must reject. Not a layout setting.
# Layout settings of the 1,500 MHz grade

# Power grid
# The grade draws about 11% more current than release 1.1, and its M9 straps,
# the supply pins, stay as release 1.1 has them. The rails carry most of the
# drop, so each rail gets an M8 strap of its own net with single-cut stacks
# down to it between the mesh's stacks.
set settings(m8_pitch) 162.0 ;# one pair of mesh straps on M8, which keeps the channel repair straps on M9 and bars only four rails from rail straps
set settings(rail_strap_width) 0.144 ;# an M8 strap over every rail, 2.8 ohm/um against the rail's 28, and 0.126 um clear of the next net's strap
set settings(rail_stack_pitch) 4.86 ;# half the M9 pitch, so each rail gets a stack near the other net's M9 column; 8.64 and 6.48 left VSS at 9.0 and 8.2 mV

# Clock tree
# Build the reg_clk delay from a copy of the clk trunk, so that the two trees
# keep their difference from SS to FF.
set settings(reg_clk_delay) clk_path
