# Spare cells of release 1.3
# The plan of doc/plan.rst (section "Release 1.3 base layers"). The base stage
# places these cells, and the spare check reads this file to hold the final
# layout to it. Keep to one "set spare_plan(KEY) VALUE" a line, or a braced
# list over several lines, since the check parses it without Tcl.

# Cells of one cluster: master and count
# RVT, as most of the design's logic. The flops are the design's scan flop,
# which has only QN, so a flop with a true output or a reset is built with a
# spare inverter or gate beside it.
set spare_plan(cluster) {
  SDFHx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx2_ASAP7_75t_R 3
  BUFx4_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 2
  OAI21x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 2
}

# Tie cell of a cluster, which holds every gate input and flop data input low
set spare_plan(tie) TIELOx1_ASAP7_75t_R

# Name prefix of every spare instance and tie net
set spare_plan(prefix) spare_

# Cluster sites: x and y of the cluster's first cell in um, and the clock of
# its flops (both: one on reg_clk and one on clk). Rows above the macro band
# on a grid of 24 um by about 20 um, five sites over the register block and
# its counters, and none in the port strip, the macro channels or the window
# gap, where routing is crowded. Above the IBC banks the lowest row keeps
# 23 um clear of the banks' top, where the channels' wires fan out, and the
# sites stand 6 um east of the grid's columns, where runs r13p, r13v1 and
# r13v2 put single crowded gcells on clusters.
set spare_plan(sites) {
  8 131 both       8 152 both       22 141 both      36 131 reg_clk   36 152 reg_clk
  62 131 clk       62 152 clk       86 131 clk       86 152 clk
  110 72 clk       110 94 clk       110 116 clk      110 138 clk      110 156 clk
  134 72 clk       134 94 clk       134 116 clk      134 138 clk      134 156 clk
  166 120 clk      166 137 clk      166 154 clk
  190 120 clk      190 137 clk      190 154 clk
  214 120 clk      214 137 clk      214 154 clk
  238 120 clk      238 137 clk      238 154 clk
  262 120 clk      262 137 clk      262 154 clk
  286 120 clk      286 137 clk      286 154 clk
  310 120 clk      310 137 clk      310 154 clk
}

# Rows of a cluster: its cells fill this many rows from the site upwards
set spare_plan(rows) 2

# Largest distance in um, along x plus y as the router draws it, from any
# register to the centre of the nearest cluster
# The port strip and the macro channels hold no cluster, so their registers
# lie furthest away, about 140 um in runs r13a to r13c.
set spare_plan(max_distance) 150.0

# Standard-cell area at the start, spares and tie cells included, in um2
# (specification, section Synthesis and area ceiling: 63.0% of the core)
set spare_plan(area_ceiling) 13282.6
