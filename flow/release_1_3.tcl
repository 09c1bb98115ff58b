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
set settings(rail_stack_keepout_VDD) {
  35.424 2.16 97.2 71.28
  35.424 71.28 66.096 90.0
} ;# the window channel's mouth, column 2's gap and pin edge
set settings(rail_stack_keepout_VSS) {
  63.936 59.76 97.2 71.28
  35.424 60.0 66.096 90.0
} ;# column 2's gap and pin edge only, since VSS's allowance is the tighter (6.6 against 10.2 mV)
set settings(rail_stack_fill) {
  97.2 11.5 113.184 61.2
  165.456 11.5 174.096 98.5
  209.952 11.5 218.592 98.5
  254.448 11.5 263.088 98.5
  298.944 11.5 307.584 98.5
} ;# the queue channel and the four IBC channels, with the rows that the halos add at both ends
set settings(rail_stack_gap) 2.2 ;# no point of a channel rail further than 1.1 um from a stack

# Placement limits (base stage)
# Boxes x0 y0 x1 y1 with the largest density that global placement may put in
# them. Run r13a, without limits, packed the window gap of column 2 with 951
# cells and read 770 tracks over; limits on the gaps alone left 428 (r13b),
# and these, with the lower window channel and column 2's pin edge at the
# gap's height, 193 (r13p).
set settings(place_limits) {
  2.16 59.76 35.424 71.28 0.3
  63.936 59.76 97.2 71.28 0.3
  35.424 12.96 63.936 50.0 0.5
  61.776 12.96 63.936 118.08 0.25
  58.32 45.0 63.936 95.0 0.2
} ;# the window gaps of both columns, the lower window channel, and the strips beside column 2's pin edge

# Clock tree
# Build the reg_clk delay from a copy of the clk trunk, as release 1.2.
set settings(reg_clk_delay) clk_path

# Timing ECO on the routed design
# The sign-off reads the south-edge input ports about 6 ps worse than the
# flow's extraction (run signoff15: +0.7 ps on ref_data[119] against +6.8 ps),
# and hold repair on those paths spends setup, so setup is repaired to a
# wider margin first.
set settings(eco_setup_margin) 12.0
