# Layout settings of release 1.3, the 1,500 MHz grade's production base layers

# Power grid of release 1.2
# The M9 straps, the supply pins, stay as release 1.1 has them, and each rail
# keeps its M8 strap of its own net with single-cut stacks down to it.
set settings(m8_pitch) 162.0 ;# one pair of mesh straps on M8, as release 1.2
set settings(rail_strap_width) 0.144 ;# an M8 strap over every rail, as release 1.2
set settings(rail_stack_pitch) 4.32 ;# one rail stack midway between the mesh's stacks, as release 1.2

# Rail stacks moved to where the drop is (base stage)
# Release 1.2's worst drop lay on the rail segments of the IBC channels and
# the queue channel, 5.5 um from the segment's only stack, and its overflow on
# M6 at the window channel's mouth, where the rail stacks take the crossings.
# Boxes are x0 y0 x1 y1 in um.
set settings(rail_stack_keepout) {35.424 2.16 66.096 60.0} ;# the window channel's mouth and column 2's west edge, from the strip to the top of the lower window SRAMs
set settings(rail_stack_fill) {
  97.2 12.96 113.184 59.76
  165.456 12.96 174.096 96.96
  209.952 12.96 218.592 96.96
  254.448 12.96 263.088 96.96
  298.944 12.96 307.584 96.96
} ;# the queue channel and the four IBC channels
set settings(rail_stack_gap) 2.2 ;# no point of a channel rail further than 1.1 um from a stack

# Clock tree
# Build the reg_clk delay from a copy of the clk trunk, as release 1.2.
set settings(reg_clk_delay) clk_path
