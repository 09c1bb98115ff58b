Hand-off views of route18
=========================

Run handoff2 built the hand-off views of the released layout route18 with
``make handoff`` and read each one back with ``make handoff-check`` and
``make handoff-check-fails``, on the main build of commit 3477243, after the
whole sign-off signoff5 of the same layout. The views are made as run handoff1
decided (run record "Hand-off views of route15"); nothing in their scripts
changed since.

Parasitics
----------

The hand-off SPEF is the sign-off's own extraction of the final DEF, byte for
byte but for the date line::

  cmp <(sed 3d build/views/jaleo_me.spef) <(sed 3d build/signoff/jaleo_me/parasitics/SS.spef)

gave no output against signoff5. The layout tool's own extraction of the same
DEF differs (its SPEF is 125 MB against 161 MB, with other name-map entries),
which is why the extraction runs in OpenROAD.

Abstract and GDS
----------------

::

  PASS LEF pin names: 884 pins, as in the DEF
  PASS LEF pin layers and positions: every shape of 884 pins as in the DEF
  PASS LEF supply pins: VDD and VSS on M9, 77 straps
  PASS LEF obstructions: on M1, M2, M3, M4, M5, M6, M7, M8, M9
  PASS LEF obstructions clear of pins: no obstruction overlaps a pin of its layer
  PASS GDS pin layers and positions: every label of 882 signal pins on its DEF shape
  PASS GDS supply straps: 77 M9 pin shapes, as the DEF's VDD and VSS

Timing
------

The routed netlist, the SPEF and the stand-alone SDC, read in OpenSTA, give
the sign-off's worst slack within 1.6 ps:

============ ============== ============== ==================
mode, corner setup (ps)     hold (ps)      signoff5
============ ============== ============== ==================
func SS      +24.46         +24.72         +24.5, +24.7
func FF      +211.79        +7.41          +212.0, +7.8
shift SS     +3,481.71      +24.72         +3,483.3, +24.7
shift FF     +3,728.53      +7.41          +3,728.3, +7.8
============ ============== ============== ==================

The timing models against the flat timing of the same ports, over the input
setup and hold of ``src_data``, ``ref_data``, ``rec_data`` and ``axil_wdata``
and the clock-to-output of ``res_data`` and ``axil_rdata``::

  worst difference: +0.82 ps at rec_data[94] hold at SS (model slack -230.16 ps against flat -230.98 ps)
  port timing check passed

Route15's worst difference was 4.7 ps, at ``axil_wdata[8]``, whose net is
shorter on route18. Both models have the outline area (53,366.4 um2), the
leakage (2.23 mW at SS, 1.72 mW at FF) and the arcs of all 882 signal pins.

Bad inputs
----------

``make handoff-check-fails`` on the same views rejected all five bad views::

  handoff_cases: rejected as expected: FAIL LEF pin layers and positions: 1 pins differ, such as src_data[0]
  handoff_cases: rejected as expected: FAIL GDS pin layers and positions: 1 pins differ, such as res_data[3]
  handoff_cases: rejected as expected: FAIL LEF obstructions clear of pins: overlaps on M4, M5, M9
  handoff_cases: rejected as expected: FAIL src_data setup SS: worst difference -29.49 ps at src_data[5]
  handoff_cases: rejected as expected: FAIL port arcs ...: ref_data[7] (input) lacks hold_rising
  handoff_cases: all 5 bad views rejected
