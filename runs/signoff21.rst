Sign-off run signoff21: ``make signoff``, releases 1.1 and 1.4
================================================================

Run signoff21 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of commit 7a333f1, with an empty build folder, from 13:52 to 15:41 UTC
(6,531 s, nothing else running beside it): the whole sign-off and every
own check of release 1.1 (layout eco1e), then of release 1.4 (layout
r14b). It is the first run of ``make signoff`` in its current form, and the
first read-back of release 1.1's hand-off views on every port. It rebuilt
route18, eco1e, release 1.3 and release 1.4 from the repository, with the
final DEF digests as recorded: ``d515643a...`` (route18), ``8d291746...``
(eco1e), ``2161f1cb...`` (release 1.3, layout r13x4) and ``dfbb8234...``
(release 1.4, layout r14b). Release 1.4's patch at this commit deletes the
uninstantiated data synchronizer ``jme_sync`` from its patched copy.
``make signoff`` does not build release 1.2: ``make final RELEASE=1.2`` in
main's build folder at 4f97e97 rebuilt g3 with its final DEF ``10efc0b9...``
as recorded (run table row g3-digest), and CI run ci18 compared its stage
digests.

The sign-off gave, for release 1.1::

    PASS  frozen       7 of 7 items passed, 260 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 1511 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 357 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaleo_me_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and for release 1.4::

    PASS  frozen       11 of 11 items passed, 319 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       36 of 36 items passed, 901 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaleo_me_1500_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and then::

    signoff: releases 1.1 and 1.4, every own check passed; each sign-off's verdict is its last line above

Release 1.1 reads setup +24.5 ps at SS and hold +7.3 ps at FF, release 1.4
+19.5 and +8.9 ps, on the sign-off's extraction.

The lock check was not applicable in the clone, which had no lock beside
it. Run on the same clone at 7a333f1 with the lock beside it,
``signoff run --only lock`` passed for both configurations (2 of 2 items
each). The 16 figures that ``--record`` wrote for each release are equal to
the committed ones in ``runs/signoff.csv`` (signoff10's for release 1.1,
signoff19's for release 1.4): the file was unchanged.

Release 1.1's hand-off read-back on every port
-----------------------------------------------

``make handoff-check-release RELEASE=1.1`` compared the timing models with
the flat timing of the routed netlist on every input and output port, at SS
and FF, with the bound of 5 ps either way::

    PASS every port SS: 882 ports of the netlist: 859 compared on 1716 checks, 25 ports or checks listed as not compared
    PASS every port FF: 882 ports of the netlist: 859 compared on 1716 checks, 25 ports or checks listed as not compared
    worst difference: -4.27 ps at axil_wvalid hold at SS (model slack -277.25 ps against flat -272.98 ps)
    port timing check passed

Compared: the setup and hold of every input against its clock pin and the
latest and earliest clock-to-output of every output: ``src_data``,
``ref_data``, ``rec_data``, ``seed_data``, ``ref_addr``, ``rec_addr``,
``axil_awaddr``, ``axil_araddr``, ``axil_wdata[27:0]``, ``axil_wstrb``,
``scan_in``, the single-bit inputs, ``res_data``, ``axil_rdata``,
``axil_bresp``, ``axil_rresp`` and the single-bit outputs; ``rst_n`` and
``reg_rst_n`` as a setup to their synchronizers. Not compared: ``clk`` and
``reg_clk`` (the clock pins), the hold of both resets (a false path),
``scan_en`` (held at 0), ``axil_wdata[31:28]`` (connected to nothing) and
``scan_out[15:0]`` (a false path).

The worst port is the hold of ``axil_wvalid`` at SS, where the model reads
4.27 ps less slack than the flat timing, 0.73 ps inside the bound; the
model errs on the safe side there. Every other port agrees within 0.82 ps
(hold of ``rec_data[94]`` at SS), and every port at FF within 0.58 ps
(setup of ``scan_in[11]``). The input buffer of ``axil_wvalid``
(``input10027``) stands 2.6 um from its pin, so this is not S-2's long
port wire; the run did not find the cause. No port misses the bound, so
release 1.1's layout is not changed.

Release 1.4
-----------

Every own check of release 1.4 passed as in signoff19: the hand-off
read-back within 0.87 ps on every port (``scan_in[8]`` hold at SS), the
routed netlist EQUIVALENT to the patched RTL, the pin table, the supply
pins against eco1e's, all 463,881 supply shapes equal to release 1.3's, the
drop (VDD 5.908 mV against 10.179 mV, VSS 4.905 mV against 6.529 mV), the
spare check with the fix's 16 spares, and the fresh global route at 220
tracks on 216 edges against release 1.3's 209 on 205. Release 1.1's routed
netlist is EQUIVALENT to its patched RTL and its pin table equal too.

Mutants, with the file list of release 1.4 at this commit: 28 of 30 and 20
of 20, the survivors 16 and 24 as before, for both releases. The figures
did not move, since the deleted module was never part of the elaborated
design.
