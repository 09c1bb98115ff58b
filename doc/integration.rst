Integration notes
=================

``jaleo_me`` is delivered as a flat ASAP7 hard macro with its GDS, LEF,
Liberty timing models at SS and FF, the routed netlist, SPEF and the SDC of
each mode. This page lists what the encoder pipe around it must provide.

Clocks
------

``clk`` and ``reg_clk`` must come from one source, ``reg_clk`` divided by two
and phase-aligned, so that every rising edge of ``reg_clk`` coincides with a
rising edge of ``clk``. Paths between the two clocks inside the macro are
ordinary single-cycle paths timed on that assumption.

The skew between the ``clk`` and ``reg_clk`` pins, as built in the chip, must
stay within 20 ps at every corner. The block's constraints add these 20 ps to
the setup and hold uncertainty of every path between the two clocks, and
hold is repaired against that. The Liberty model leaves out register-to-register
paths inside the macro, so chip-level timing does not show a larger skew:
check it when the chip's clock tree is built.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and are synchronized
inside the macro with synchronous assertion and release. Each must be held low
for at least eight cycles of its own clock, with the clock running. Transfers
that complete between the pin falling and the reset taking effect inside are
discarded; the neighbour is expected to be reset from the same source.

Ports
-----

All five wide buses are on the south edge in the order written in the
interface description (section South-edge pin order), which is the order of
the neighbouring encoder pipe block. Every port is registered next to its pin.
The timing budgets outside the macro are 300 ps for source, reconstruction and
result ports, 370 ps for the reference fill, 330 ps for the predictor seeds,
and 740 ps each way for AXI4-Lite, measured from the mean clock arrival at
the port registers.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. The macro uses M1 to
M7 for signals and M8 and M9 for its power mesh; the chip's grid must not route
signals over it on M8 or M9 except on its own straps.

Scan
----

There are 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 on
``reg_clk``. Shift at 200 MHz with ``scan_en`` high on both clocks.

The two clock trees are built to one insertion delay. On the signed-off
layout the mean arrival at the ``reg_clk`` registers is 8.3 ps later than at
the ``clk`` registers at SS and 1.4 ps later at FF (run signoff4). The
timing models carry each clock's own latency, so balance the pins from the
models rather than assuming equal insertion.

Hand-off views
--------------

``make handoff`` rebuilds the views from a clean checkout and collects them
in ``build/handoff``:

====================== ==========================================================
file                   contents
====================== ==========================================================
``jaleo_me.gds``       merged layout: the routed design with the cell layouts;
                       the SRAMs are empty cells, as the kit has no layout of
                       them
``jaleo_me.lef``       abstract with pins and obstructions on M1 to M9
``jaleo_me_ss.lib``    timing model at SS, written in a session of its own
``jaleo_me_ff.lib``    timing model at FF, written in a session of its own
``jaleo_me.v``         routed netlist, with tap cells and without fillers
``jaleo_me_ss.spef``   parasitics of the routed design
``jaleo_me_ff.spef``   the same extraction, since the kit has one set of rules
``jaleo_me_func.sdc``  functional constraints as the layout tool writes them
``jaleo_me_shift.sdc`` scan shift constraints as written in the project
====================== ==========================================================

The timing models are written from the functional constraints without the
port driving cell, so that no driver delay is counted into their arcs. They
leave out path exceptions with ``-through`` or ``-to``, which here is only the
false path to ``scan_out``. The shift constraints call the sign-off tool's
helper for the mean clock arrival at the port registers. Read the functional
file if you do not have it.
