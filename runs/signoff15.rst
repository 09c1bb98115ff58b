Run signoff15: release 1.3, layout r13w2
========================================

``make signoff-1.3 SIGNOFF_FLAGS=--record`` on a clean clone of 385fa7b with
an empty build folder and HOME rebuilt route18, eco1e and release 1.3 and ran
the whole sign-off of ``signoff/jaleo_me_1500_r3.toml`` in about 32 minutes.
It failed one item::

    FAIL  electrical   12 of 13 items passed
          port_buffers: 1 ports meet logic with no buffer or pad between: seed_valid
    SIGNOFF FAIL jaleo_me_1500_r3 (not signed off): 29 passed; failed: electrical

Every other check passed, the 27 planted faults among them, with setup
+0.7 ps at SS on ``ref_data[119]`` into ``ref_in_data[119]`` and hold
+9.9 ps. The flow's extraction had read +6.8 ps for the same layout.

The placement stage buffers every port, and its setup repair then removed
``seed_valid``'s input buffer, whose path was faster without it; release 1.2's
run kept it by chance. Placement is shared with release 1.2, so release 1.3
adds a stage after it (``flow/port_buffers.tcl``) that buffers such a port
again and makes every port net dont_touch, so that no later repair removes a
port buffer. It buffered ``seed_valid`` and ``scan_en``. Since the sign-off
read the south-edge input ports 6 ps worse than the flow, release 1.3's
timing ECO repairs setup to a 12 ps margin. The next layout (r13, commit
8aaa31e) reads setup +7.1 ps and hold +6.0 ps on the flow's extraction.

The run wrote its figures to the clone's ``runs/signoff.csv``; they were not
kept, since the run failed.
