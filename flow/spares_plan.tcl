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
# its flops. Rows above the macro band on a grid of 24 um by about 21 um,
# five sites on reg_clk over the register block, and none in the port strip,
# the macro channels or the window gap, where routing is crowded.
set spare_plan(sites) {
  14 131 reg_clk   14 152 reg_clk   26 141 reg_clk   38 131 reg_clk   38 152 reg_clk
  62 131 clk       62 152 clk       86 131 clk       86 152 clk
  110 72 clk       110 94 clk       110 116 clk      110 138 clk      110 156 clk
  134 72 clk       134 94 clk       134 116 clk      134 138 clk      134 156 clk
  160 110 clk      160 131 clk      160 152 clk
  184 110 clk      184 131 clk      184 152 clk
  208 110 clk      208 131 clk      208 152 clk
  232 110 clk      232 131 clk      232 152 clk
  256 110 clk      256 131 clk      256 152 clk
  280 110 clk      280 131 clk      280 152 clk
  304 110 clk      304 131 clk      304 152 clk
}

# Rows of a cluster: its cells fill this many rows from the site upwards
set spare_plan(rows) 2

# Largest distance in um from any register to the nearest cluster's site
# The port strip and the macro channels hold no cluster, so their registers
# lie furthest away, up to about 108 um on g3's placement.
set spare_plan(max_distance) 115.0

# Standard-cell area at the start, spares and tie cells included, in um2
# (specification, section Synthesis and area ceiling: 63.0% of the core)
set spare_plan(area_ceiling) 13282.6
