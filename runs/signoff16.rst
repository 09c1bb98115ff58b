Run signoff16: release 1.3, layout r13
======================================

``make signoff-1.3 SIGNOFF_FLAGS=--record`` on a clean clone of 8aaa31e with
an empty build folder and HOME rebuilt route18, eco1e and release 1.3 (final
DEF ``66fa1887...``, equal to main's build) and ran the whole sign-off of
``signoff/jaleo_me_1500_r3.toml``::

    FAIL  faults       26 of 27 items passed
          eco1_blocks_drops_event: no item of bench:run/test=clear went from pass to fail
          (error run: make exited with 2: ... verilated.mk:297: Vbench__pch.h.slow.gch] Error 1)
    SIGNOFF FAIL jaleo_me_1500_r3 (not signed off): 29 passed; failed: faults

Every other check passed: slack (36 of 36), electrical with the restored port
buffers, frozen, power, ir, routing, lvs and drc among them. The failed fault
is the simulator's build of the testbench in the planted copy, which stopped
on a precompiled header, so the fault was not judged; the same fault was
caught in runs signoff12 and signoff15. It was not rerun in this session.

Of the own checks, the clock report, the floorplan and layout checks, the
scan and reset simulations, the equivalence of the routed netlist, the pin
table, the supply pins, the drop within 90% of the allowance and the spare
check passed. The hand-off read-back failed::

    FAIL flat timing func SS: worst setup slack -0.12 ps, hold 25.18 ps with build/r13/handoff/jaleo_me_func.sdc
    FAIL ref_data hold SS: worst difference +5.77 ps at ref_data[253] (slack flat -208.98, model -203.21), within 5 ps

The south-edge input paths (``ref_data`` into ``ref_in_data``) are the
release's setup limit: +0.1 ps on the sign-off's extraction in the trial run
on the same layout, and -0.12 ps in the stand-alone timer with the hand-off
constraints. Release 1.3 is therefore not signed off. The next step is more
setup margin on those paths in the timing ECO (their capture clocks arrive
about 45 ps before the port's reference register), then a repeat of the
whole sign-off.
