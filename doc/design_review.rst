Design review
=============

The plan was reviewed against the requirements before design work, in passes
that each hunted one kind of fault (ordinary operation, limits and mode
changes, budgets), and again later in a second reading of the plan. Each row
is a fault that a concrete case showed, with the fix that the specification
now carries and the bench run or flow run that covers it. Bench runs are named
by their ``+test=`` argument.

First review
------------

===== ======== ================================================= ================================================= ==========================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================
DR-1  high     The IBC valid bit was computed a group early, two The reconstructed term is taken at group issue    ``dr1_recon``
               lanes a cycle, and per 16x16 tile. A sample       from a row frontier per word column, advanced
               became usable 17 to 30 cycles after its beat,     when the write lands in its bank. Rows of a
               and a fully written reference block across a      word column arrive in increasing order within a
               partly written tile stayed masked.                CTU row (interface rule).
DR-2  high     Temporal reads used the same SRAMs every cycle,   Row-rotated window mapping, a four-entry fill     ``dr2_window``,
               so fills had no write slot; a block could score   buffer, one fill packet a block, TV and pair      ``workload``
               an unfilled window; untagged fills could          groups wait for their own packet, fills of later
               deadlock.                                         blocks wait only on earlier blocks' read areas,
                                                                 BV groups first.
DR-3  high     The reconstructed map was cleared only at reset,  The frontier clears a CTU's eight columns when    ``dr3_ctu``
               so at the third CTU of a row a BV hit columns     its first block's snapshot is taken, and all
               still marked from two CTUs earlier.               sixteen at a new CTU row.
DR-4  medium   A beat could be accepted and lost at reset, and   Ready outputs and ``res_valid`` are low from the  ``dr4_resets``
               a clock gate that was off kept the register file  first edge of the synchronized reset; a domain's
               from being reset.                                 reset forces its clock gates on. Assertion is
                                                                 synchronized too (second review, case 3).
DR-5  medium   Lists without a group in a block kept the         Key {invalid, cost}; all fifteen registers are    ``dr5_lists``,
               previous block's winners; a masked lane tied a    copied and invalidated when the block's last      ``backpressure``
               saturated cost; the last block before a pause was group result is registered; a two-block result
               never reported; ``res_ready`` low overran the     buffer with issue held by credit.
               result buffer.
DR-6  low      Vector costs of a block's first group were        The snapshot is taken when the first group's      ``dr6_regs``
               computed before its snapshot, so a lambda write   preparation starts and travels with the block.
               just before a block mixed two lambdas.
DR-7  medium   About 650 ps of logic a stage was planned; scan   Budget restated as 550 to 580 ps; one reduction   placement run record
               flops, uncertainty and OCV leave 550 to 580 ps,   level a stage, the top level alone.
               and two reduction levels need more.
DR-8  medium   Hold buffers at 2,424 SRAM inputs, scan shift and SRAM clock pins tapped early on the register   hold-buffer area script
               the register clock could pass 7% of cell area.    tree, both trees to one insertion delay, chains   (after clock tree)
                                                                 stitched within clock clusters.
DR-9  low      "Each bank is free every other cycle" is false    The write deadline allows a two-cycle wait.       ``dr9_banks``
               where a group boundary repeats a row parity.
DR-10 low      Status counters in the register domain missed or  Counters are kept in the core domain and read as  ``dr10_axil``
               merged one-cycle core events.                     timed paths through the register read data.
DR-11 low      Power straps on M3 to M7, which the requirements  M1/M2 rails and an M8/M9 mesh joined by via       floorplan check, IR drop
               give to signals.                                  stacks; no straps on M3 to M7.                    run
===== ======== ================================================= ================================================= ==========================

Second review
-------------

===== ======== ================================================= ================================================= ==========================
case  severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================
R2-1  high     In a picture 15 CTUs wide, late beats of the old  A row tag in the seed packet and in              ``dr3_ctu``
               row's last CTU advance the frontier of the new    ``rec_addr[11]``; a beat with the other tag is    (``late_rec_old_row``)
               row's first CTU, which shares its word columns.   written but leaves the frontier alone.
R2-2  high     A fill that runs ahead overwrites window words    A fill beat of packet k waits until every block   ``dr2_window``
               of a queued block that has no snapshot yet.       before k has its snapshot, then checks their      (``fill_ahead``)
                                                                 read areas.
R2-3  medium   Asynchronous reset assertion reaches ready        Both edges of each reset are synchronized; every  ``dr4_resets``
               outputs and register bits at arbitrary times.     reset, enable and ready is a timed path from the
                                                                 synchronizer.
R2-4  medium   A block with no groups never returns a result.    Such a block takes one empty group slot whose     ``dr5_lists``
                                                                 lanes are all invalid, and returns fifteen beats  (``empty_block``)
                                                                 with found clear.
R2-5  medium   Skew between the ``clk`` and ``reg_clk`` pins     The integration notes allow 20 ps; the            timing sign-off
               outside the macro fails hold on crossings.        constraints add it to the uncertainty of paths
                                                                 between the two clocks.
R2-6  medium   Results depend on group issue times that no port  The output ``res_issue`` marks every issue; the   ``dr1_recon``
               shows, so the 7-cycle rule cannot be verified.    7-cycle rule is stated against it, with the
                                                                 undecided window given.
===== ======== ================================================= ================================================= ==========================
