Placement timing at SS
======================

Each run is the flow through detailed placement (timing-driven global
placement, scan stitching, buffering, detailed placement) on the scan
netlist, with ideal clocks, 22 ps setup uncertainty and the SS libraries.
WNS is over register-to-register, port and SRAM-pin paths.

First placement (place24)
-------------------------

At 24 lanes and without timing repair, WNS was -222.8 ps and TNS -39,472.6 ps
on 770 endpoints. The worst paths were all in the fill unit::

  u_fill.fill_count_q[1] -> u_fill.head_addr_q[4]          -222.8  fill permission
  u_fill.rec_addr_q[24]  -> u_fill.g_ibc[0].sram/wd_in[31] -186.2  IBC write data
  u_best.beat_part[0]    -> u_best.res_out_data[28]        -172.1  result beat select

One 128-bit write-data multiplexer drove the write data pins of all eight IBC
banks, about 200 um of the macro band, at a slew of 470 ps. The fix gave each
bank pair a write register beside its pins and moved the fill permission one
cycle ahead.

Functional-mode scan inputs (place14a)
--------------------------------------

At 14 lanes WNS was -696.8 ps, on paths from ``scan_in`` to the scan data pin
of each chain's first flop: the functional SDC gave the scan inputs the shift
budget of 1,000 ps. The scan data pins are timed in the functional mode too,
so the budget there became 100 ps.

Long paths by unit (place14b, place14c)
---------------------------------------

============================ ============= =============== =========================
unit and stage               place14b (ps) place14c (ps)   fix
============================ ============= =============== =========================
lane half-row sum            -108.7        -59.5           balanced adder tree
candidate generator, lane
cost                         -68.2         -26.4           (placement repair)
alignment, rotate and shift  -18.4         -28.3           (placement repair)
reduction, partition SAD     met           -89.1           a copy of the pass mask
                                                           in every lane
fill, window write data      met           -60.2           (placement repair)
============================ ============= =============== =========================

The reduction's pass mask selected the quadrants of each partition pass and
drove 106 loads across the lane row. Each lane now keeps its own copy.

Repair (place14d, place12)
--------------------------

With the RTL fixes above, the placement stage also runs setup repair after
buffering. WNS and TNS are 0.0 ps at 14 and at 12 lanes; the repair mostly
swapped threshold flavours (SLVT is 5.9% of the cells at 12 lanes, under the
35% limit) and resized cells. Hold is not repaired or judged before the clock
tree. The early sign-off (lock, placement taps, sdc, constrained, exceptions)
passes on the place12 DEF.
