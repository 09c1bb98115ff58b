Sizing of the lane count
========================

The first synthesis of the full RTL at the planned 24 lanes gave 97,759 cells
and 27,433 registers, against about 78,000 cells planned as placed. Each lane,
with its share of the broadcast registers, costs about 2,500 cells, and the
rest of the design (fill, alignment, candidate generator, reduction, best
stage and registers) about 38,000.

======== ===================== ================== =========== =============
LANES    run                   synthesized cells  registers   placed cells
======== ===================== ================== =========== =============
24       syn24                 97,759             27,433      not placed
16       syn16                 77,632             22,384      not placed
14       syn14, place14d       73,118 / 75,422    21,307      82,799
12       place12               70,159             20,200      76,863
======== ===================== ================== =========== =============

The two figures at 14 lanes come from RTL before and after the fill unit's
pin registers were added. Placement adds about 6,700 cells (setup repair,
buffers and the scan-enable tree) on top of synthesis, so 14 lanes placed
4,800 cells over the plan and 12 lanes 1,100 under it. ``LANES`` is 12, the
bottom of the range that the architecture accepts.

The throughput goals count groups, so the workload figures did not move:
688.0 cycles a block, 16.00 a group and 43.0 groups a block at both 14 and 12
lanes. The candidate rate falls from the planned 1.5 to 0.75 a cycle.

What was not done: 13 lanes was not synthesized, since the step between the
measured points is linear (about 2,500 placed cells a lane) and puts it at
about 79,400 cells, further from the plan than 12 lanes.
