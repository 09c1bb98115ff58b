Hand-off views of route15
=========================

Run handoff1 built the hand-off views of route15 with ``make handoff`` and
read each one back with ``make handoff-check`` and ``make handoff-check-fails``
(commit b0e8992, on the databases of route15 as signoff4 signed them off). It
decided how each view is made, and it found three faults of the views as they
were, each fixed before the run ended.

Parasitics
----------

The views session extracted the routes with the layout tool's own extraction,
which is not the one that the sign-off times. The sign-off's timing extracts
the final DEF in OpenROAD with the platform's rules and the via resistances
of the platform's RC settings. ``flow/extract.tcl`` now does the same. Its
SPEF is the sign-off's byte for byte but for the date line::

  cmp <(sed 3d build/views/jaleo_me.spef) <(sed 3d build/signoff/jaleo_me/parasitics/SS.spef)

(no output, in the sign-off folder of signoff4). The timing models are written
on this extraction, and the hand-off gives it under the names of SS, TT and
FF, because the PDK has one set of rules.

Constraints
-----------

The functional SDC of the hand-off was the timer's own dump, and the shift SDC
sourced the sign-off's helper. ``flow/handoff_sdc.tcl`` now writes both from
the source constraints and replaces the helper with the reference registers
that it picks over both corners::

  handoff_sdc: clk reference u_bcast.g_region[1].g_lane[3].u_lane.quad[11]$_DFFE_PP_/CLK, mean 327.7 ps at SS, 207.1 ps at FF
  handoff_sdc: reg_clk reference u_regs.rdata_q[25]$_DFFE_PP_/CLK, mean 336.1 ps at SS, 208.6 ps at FF

The read-back in OpenSTA gives the sign-off's figures:

======================== =============== ==========
figure, ps               handoff1        signoff4
======================== =============== ==========
setup, func, SS          +23.1           +23.1
hold, func, SS           +22.5           +22.5
setup, func, FF          +197.1          +197.7
hold, func, FF           +8.4            +8.4
setup, shift, SS         +3,535.6        +3,535.4
hold, shift, FF          +8.4            +8.4
mean clk arrival, SS, FF 327.7, 207.1    327.7, 207.1
mean reg_clk arrival     336.0, 208.5    336.0, 208.5
loop setup, SS           +61.6           +61.6
loop hold, FF            +19.2           +19.2
======================== =============== ==========

``check_setup`` reports only the two reset pins in both modes, which are
bounded by ``set_max_delay`` to their synchronizers instead of an input delay.

The first read-back of the shift mode failed. It gave +3,590.4 ps setup and
+27.2 ps hold at SS against signoff4's +3,535.4 and +22.5 ps, and
``check_setup`` listed 22,844 unconstrained endpoints, among them
``scan_out[0]`` and the data and scan pins of every register behind a clock
gate. The PDK's clock-gate cells state their falling clock arc under
``(ENA) + (!ENA * SE)``, and under the shift mode's case analysis OpenSTA
blocks the clock there. The read-back now reads copies of the sequential
Liberty without that condition (``scripts/icg_liberty.py``, ten arcs a file),
which gave the figures above. The same run showed that the read-back wrote
the slack of the last loop register as the design's worst, which the check
did not notice because it only asked for a figure. The session now keeps the
two apart, and the check rejects negative slack.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` obstructed M1 to M9 and six
implant layers over the whole die, over the M4, M5 and M9 pins too, where a
chip router finds no access to them. ``scripts/finish_views.py`` cuts each pin
out of its layer's obstruction with one pitch around it and drops the
implants. The pin check rejects the writer's abstract::

  FAIL LEF obstructions clear of pins: overlaps on M4, M5, M9

and passes the finished one: 884 pins with the DEF's names, layers, shapes and
directions, VDD and VSS as 75 M9 straps, and obstructions on M1 to M9 that are
open only within 200 nm of a pin. The GDS has the same 882 signal pin shapes
and 75 straps as the DEF, with each label on its own pin.

Timing models
-------------

The first comparison of the models with the flat timing failed on every
output. The model's clock-to-output arcs were 5% short at both corners,
because the writer derates the setup and hold arcs by the constraints'
on-chip variation but not the delay arcs. The finishing script scales the
delay arcs by the derates (1.05 late, 0.95 early) and adds the outline area and
the leakage, which the writer left out.

================================================ ================= =================
worst difference, model less flat                as written        finished
================================================ ================= =================
``res_data`` clock-to-output, SS                 +28.0 ps          -0.3 ps
``axil_rdata`` clock-to-output, SS               +33.9 ps          -0.7 ps
``res_data`` clock-to-output, FF                 +16.7 ps          -0.2 ps
``axil_rdata`` clock-to-output, FF               +19.2 ps          -0.4 ps
``src_data``, ``ref_data``, ``rec_data`` inputs  within 1.1 ps     within 1.1 ps
``axil_wdata`` setup and hold, FF                -3.9, +4.7 ps     -3.9, +4.7 ps
area                                             32,600.8 um2      53,366.4 um2
leakage, SS and FF                               none              2.23, 1.72 mW
================================================ ================= =================

A positive difference is an optimistic model. The worst difference of the
finished models is +4.7 ps, on the hold of ``axil_wdata[8]`` at FF::

  worst difference: +4.74 ps at axil_wdata[8] hold at FF (model slack -138.91 ps against flat -143.65 ps)

That pin has the largest load of all, 11.1 fF of routed net, which the model
takes as one lumped capacitance on the driver. The check allows 5 ps.

Bad views
---------

``make handoff-check-fails`` rejects five bad views, each for its own fault::

  FAIL LEF pin layers and positions: 1 pins differ, such as src_data[0]: LEF M5 (148.8 0) (148.824 0.084), DEF M5 (148.752 0) (148.776 0.084)
  FAIL GDS pin layers and positions: 1 pins differ, such as res_data[3]: GDS M5 (207.12 0) (207.144 0.084), DEF M5 (207.072 0) (207.096 0.084)
  FAIL LEF obstructions clear of pins: overlaps on M4, M5, M9
  FAIL src_data setup SS: worst difference -29.45 ps at src_data[5] (slack flat 767.70, model 738.25) over 128 ports, within 5 ps
  FAIL port arcs build/handoff_check/cases/retyped_hold_ss.lib: 1 pins without their arcs, such as ref_data[7] (input) lacks hold_rising

The check of each model's area, leakage and port arcs came after the run, so
it and its bad case were run directly on the run's files, with the same
command lines. Both models pass it: 882 pins, each with its arcs.

Not checked
-----------

The abstract was read in KLayout only. No chip router placed the block and
reached its pins, because the project has no chip top. The GDS was read for
its pins; its DRC and LVS are those of signoff4 on the same file. The models
and the SDC were read by OpenSTA alone. The shift mode has no model, and the
comparison covers the six buses named above, not every port.
