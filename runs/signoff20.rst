Sign-off run signoff20: release 1.3 at release 1.4's final build content
=========================================================================

Run signoff20 was ``make signoff-1.3 SIGNOFF_FLAGS=--record`` in main's
build folder at commit f6d5494, the last commit of release 1.4 that changes
what the build reads; the commits after it change documents and records.
Every stage of route18, eco1e and release 1.3 was up to date by its content
stamps, so nothing was rebuilt, and release 1.3's final DEF has the SHA-256
``2161f1cb...`` of run signoff17 (``make r13-digest``). Its stage digests
equal ``tests/r13_stages.txt`` (``make r13-stages``). The run was not made on
a clean clone, for lack of time after run signoff19; CI run ci16 ran beside
it for its first hour. The sign-off gave::

    PASS  bench        16 of 16 items passed, 270 s
    PASS  frozen       4 of 4 items passed, 730 s
    PASS  slack        36 of 36 items passed, 1175 s
    PASS  mutants      2 of 2 items passed, 4136 s
    PASS  faults       27 of 27 items passed, 1930 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaleo_me_1500_r3: 30 passed; not applicable: antenna, rebuilt, levels, record

The 16 figures it wrote for ``jaleo_me_1500_r3`` are those of run signoff17,
so ``runs/signoff.csv`` did not change: setup +22.7 ps at SS, hold +8.9 ps
at FF, 688 / 16 / 43 on the bench. Release 1.4's stages therefore left
release 1.3 as it was signed off.

Every own check of release 1.3 then passed in the same command (6,678 s in
all): the clock report, the hand-off read-back (now on every port), the
floorplan and layout checks, the scan and reset simulations, the final
proof (up to date by its stamp), the pin table, the supply pins against
eco1e, the drop within 90% of the allowance and the spare check::

    signoff: release 1.3, every own check passed; the verdict of the sign-off is its last line above

