Release 1.1 counter clear ECO
=============================

Release 1.1 adds the CLEAR register (offset 0x054), which lets firmware clear
the event counters BLOCKS, GROUPS and STALLS without a reset. Its behaviour is
given in the jaleo-me interface description, section Counter clear. The
change is made as an ECO on the released layout, so the release 1.0 RTL,
scripts and database stay as they are and the build still rebuilds it
exactly.

Logic change
------------

The register file decodes a write to 0x054 and raises a request flop on
``reg_clk`` (``u_regs.clr_wait_q``) at the edge after the write. The request
stays high for one ``reg_clk`` cycle. Its counter selects are the write data
bits [2:0] gated by byte strobe 0, read straight from the write data flops,
which hold their value because ``axil_wready`` stays low until the B response
has been accepted.

``reg_clk`` is ``clk`` divided by two and in phase with it, and the two are
timed together as related clocks. The request therefore crosses into the core
domain as an ordinary single-cycle path of half a ``reg_clk`` period. On
``clk``, one flop (``u_candgen.clr_seen_q``) samples the request each cycle.
The request high with that flop still low marks the first ``clk`` cycle of the
request, in which the selected counters load the cycle's event instead of
adding it. The same flop is the acknowledgement back to the register file,
which raises ``axil_bvalid`` when it sees the acknowledgement, one ``reg_clk``
cycle later than for any other write. The flop takes no reset, so that a clear
during a core reset still completes.

The write response, the read response of 0x054 and the counter inputs change.
Two flops are added. Nothing in the search changes.

Layout change
-------------

The layout has no spare cells, so the ECO places new cells and uses every
routing layer. The ECO stage works on route18's final database with the
sign-off's parasitics:

1. Synthesize the patched RTL with the release's synthesis script and
   settings.
2. Simulate the released routed netlist and the new netlist from the same
   random register states and inputs, and take every register, macro pin and
   output whose next value differs as changed. New registers are added.
3. Copy each changed cone from the new netlist into the database. A net of the
   new cone whose values equal those of an existing net of the database is
   taken from that net, so only the logic that is really new is added.
   Gates that no longer drive anything are removed.
4. Place the new cells next to their loads with every other cell locked.
5. Join each new flop to the clock net of the nearest flop of its own clock,
   and stitch it into the scan chain of that clock next to that flop.
6. Reroute only the nets whose pins changed, then refill.
7. Time the result on the extracted routes and repair slew, setup and hold
   misses on the touched nets alone, by sizing and buffering.

Equivalence of the routed ECO netlist with the patched RTL is proved, so a
wrong match in step 3 cannot pass unseen.
