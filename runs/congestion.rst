Global-route congestion
=======================

Route15 (385f144) reached detailed routing with 794 tracks over the adjusted
capacity on 728 gcell edges, none short of physical tracks. Each attempt
below was judged at global route on its own clock-tree database
(``make congestion``, which routes ``3_cts.odb`` globally and maps the
crowded gcells), with the flow's thread counts unless noted.

.. image:: congestion_route15.png

Route15: crowded gcells (yellow to magenta by overflow) over the window
SRAMs (blue), at the queue SRAM's pins and along the port strip.

Cause
-----

The global route's report of route15 put 729 of the 794 tracks on M6, the
only horizontal layer over the macros, which block M1 to M4. The nets behind
the crowded gcells were traced to their pins in the clock-tree DEF:

- 256 fill-data nets (``u_fill.fill_data_q`` to ``wd_in`` of all four window
  SRAMs) ran from registers at x = 100 to 130 um, under the queue SRAM, to
  the window channel at x = 41 um, because the fill pins (x = 8 to 118 um)
  spread past the SRAMs that they feed.
- The port strip under the band held 8,444 cells, of which about 740 are port
  registers. The rest was alignment logic (``tw_half``, ``ibc_word``,
  ``rotate_span``, ``rotate_bvrow`` and their multiplexers) that joins the
  window, queue and IBC channels along the strip.
- The window channel (12.1 um) faced 2,048 SRAM pins and held the fill buffer
  and the window read registers, so the tree of multiplexers behind them
  spread into the queue channel, and 1,024 read nets crossed window column 2
  on M6.

Attempts
--------

============ ======================================================== ============ =========
run          change                                                   overflow     setup at
                                                                      (tracks)     CTS (ps)
============ ======================================================== ============ =========
route15      starting point                                           794          +4.4
cong1        fill pins under the window channel, source pins under    603          +0.4
             the queue channel, at 0.192 um; order unchanged
cong2        cong1 and a 25% density limit on the port strip during    236          +1.6
             global placement
cong3        cong2 and a gap of five rows (10.8 um) between the        180          +4.2
             stacked window SRAMs, so that window data cross the
             columns on M2 and M4
cong4        cong3 with a 28.5 um window channel and 8.6 um IBC        103          +5.1
             channels (16.0 um queue channel)
cong5        cong4 with the strip limit at 40%                         90           +2.0
cong5b       cong4 and a 35% density limit on the window channel       512          +12.6
             (four threads at the clock tree)
cong6        cong5 with window column 2 moved 0.432 um east, to put    100          +12.2
             its pin edge on a gcell boundary
============ ======================================================== ============ =========

Cong5 is the flow from f8e2e28 on (route18). Cong5b and cong6 were rejected:
pushing cells out of the window channel moved the multiplexers further from
the read registers, and the crowding at column 2 stayed at the pin edge
wherever the gcell grid fell.

.. image:: congestion_route18.png

Route18: 90 tracks over the adjusted capacity on 75 gcell edges (85 on 70
after repair at global route), none short of physical tracks. Detailed
routing ends with no violation.

What still limits it
--------------------

Of the 90 tracks, 69 lie in the two gcell columns at the west pin edge of
window column 2 (x = 63.8 to 65.0 um), over the SRAMs' read and write pins.
The two stacked SRAMs there present 1,042 connected pins on M4 along 105 um,
and every net that reaches them from the east or from above must enter the
edge gcells on M6. Five more lie over the same column at x = 68.4 um, and the
rest are single gcells, most of them in the lane area above the IBC banks. Zero overflow at the adjusted capacity was not reached in these
attempts; the best figure is 90 tracks (route18).
