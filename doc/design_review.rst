Design review
=============

The plan was reviewed against the requirements before design work, in passes
that each hunted one kind of fault (ordinary operation, limits and mode
changes, budgets), and again later in a second reading of the plan. Each row
is a fault that a concrete case showed, with the fix that the specification
now carries, the bench run or flow run that covers it, and the faults planted
to show that the cover works. Bench runs are named by their ``+test=``
argument.

First review
------------

===== ======== ================================================= ================================================= ========================== ================================
id    severity failing case                                      fix                                               covered by                 planted fault
===== ======== ================================================= ================================================= ========================== ================================
DR-1  high     The IBC valid bit was computed a group early, two The reconstructed term is taken at group issue    ``dr1_recon``              ``dr1_tile_frontier``
               lanes a cycle, and per 16x16 tile. A sample       from a row frontier per word column, advanced
               became usable 17 to 30 cycles after its beat,     when the write lands in its bank. Rows of a
               and a fully written reference block across a      word column arrive in increasing order within a
               partly written tile stayed masked.                CTU row (interface rule).
DR-2  high     Temporal reads used the same SRAMs every cycle,   Row-rotated window mapping, a four-entry fill     ``dr2_window``,            ``dr2_tv_before_fill``
               so fills had no write slot; a block could score   buffer, one fill packet a block, TV and pair      ``workload``
               an unfilled window; untagged fills could          groups wait for their own packet, fills of later
               deadlock.                                         blocks wait only on earlier blocks' read areas,
                                                                 BV groups first.
DR-3  high     The reconstructed map was cleared only at reset,  The frontier clears a CTU's eight columns when    ``dr3_ctu``                ``dr3_no_ctu_clear``
               so at the third CTU of a row a BV hit columns     its first block's snapshot is taken, and all      (``stale_ctu``)
               still marked from two CTUs earlier.               sixteen at a new CTU row.
DR-4  medium   A beat could be accepted and lost at reset, and   Ready outputs and ``res_valid`` are low from the  ``dr4_resets``             ``dr4_gate_off_in_reset``
               a clock gate that was off kept the register file  first edge of the synchronized reset; a domain's
               from being reset.                                 reset forces its clock gates on. Assertion is
                                                                 synchronized too (second review, case 3).
DR-5  medium   Lists without a group in a block kept the         Key {invalid, cost}; all fifteen registers are    ``dr5_lists``,             ``dr5_winners_kept``
               previous block's winners; a masked lane tied a    copied and invalidated when the block's last      ``backpressure``           ``dr5_later_tie``
               saturated cost; the last block before a pause was group result is registered; a two-block result    reduction testbench        ``dr5_no_result_credit``
               never reported; ``res_ready`` low overran the     buffer with issue held by credit.                                            ``dr5_cost_wraps``
               result buffer.
DR-6  low      Vector costs of a block's first group were        The snapshot is taken when the first group's      ``dr6_regs``
               computed before its snapshot, so a lambda write   preparation starts and travels with the block.
               just before a block mixed two lambdas.
DR-7  medium   About 650 ps of logic a stage was planned; scan   Budget restated as 550 to 580 ps; one reduction   placement run record       ``dr7_no_ocv_derate``
               flops, uncertainty and OCV leave 550 to 580 ps,   level a stage, the top level alone.               early sign-off
               and two reduction levels need more.
DR-8  medium   Hold buffers at 2,424 SRAM inputs, scan shift and SRAM clock pins tapped early on the register      hold-buffer area script    none (see below)
               the register clock could pass 7% of cell area.    tree, both trees to one insertion delay, chains   (after clock tree)
                                                                 stitched within clock clusters.
DR-9  low      "Each bank is free every other cycle" is false    The write deadline allows a two-cycle wait.       ``dr9_banks``,
               where a group boundary repeats a row parity.                                                        ``claims``
DR-10 low      Status counters in the register domain missed or  Counters are kept in the core domain and read as  ``dr10_axil``
               merged one-cycle core events.                     timed paths through the register read data.
DR-11 low      Power straps on M3 to M7, which the requirements  M1/M2 rails and an M8/M9 mesh joined by via       floorplan check, IR drop
               give to signals.                                  stacks; no straps on M3 to M7.                    run
===== ======== ================================================= ================================================= ========================== ================================

Second review
-------------

===== ======== ================================================= ================================================= ========================== ================================
case  severity failing case                                      fix                                               covered by                 planted fault
===== ======== ================================================= ================================================= ========================== ================================
R2-1  high     In a picture 15 CTUs wide, late beats of the old  A row tag in the seed packet and in               ``dr3_ctu``                ``r2_1_frontier_ignores_tag``
               row's last CTU advance the frontier of the new    ``rec_addr[11]``; a beat with the other tag is    (``late_rec_old_row``)
               row's first CTU, which shares its word columns.   written but leaves the frontier alone.
R2-2  high     A fill that runs ahead overwrites window words    A fill beat of packet k waits until every block   ``dr2_window``             ``r2_2_fill_ahead_of_snapshot``
               of a queued block that has no snapshot yet.       before k has its snapshot, then checks their      (``fill_ahead``)
                                                                 read areas.
R2-3  medium   Asynchronous reset assertion reaches ready        Both edges of each reset are synchronized; every  ``dr4_resets``             ``r2_3_async_reset_assert``
               outputs and register bits at arbitrary times.     reset, enable and ready is a timed path from the
                                                                 synchronizer.
R2-4  medium   A block with no groups never returns a result.    Such a block takes one empty group slot whose     ``dr5_lists``              ``r2_4_empty_block_no_result``
                                                                 lanes are all invalid, and returns fifteen beats  (``empty_block``)
                                                                 with found clear.
R2-5  medium   Skew between the ``clk`` and ``reg_clk`` pins     The integration notes allow 20 ps; the            timing sign-off            ``r2_5_no_pin_skew``
               outside the macro fails hold on crossings.        constraints add it to the uncertainty of paths    constraints check
                                                                 between the two clocks.
R2-6  medium   Results depend on group issue times that no port  The output ``res_issue`` marks every issue; the   ``dr1_recon``              ``r2_6_late_visibility``
               shows, so the 7-cycle rule cannot be verified.    7-cycle rule is stated against it, with the       (``deadline_race``)        ``r2_6_deadline_write_late``
                                                                 undecided window given.
===== ======== ================================================= ================================================= ========================== ================================

Release 1.1 ECO review
----------------------

The counter clear of release 1.1 was reviewed against the requirements, the
specification and the ECO plan by a reviewer outside the change, who worked
each phase of the ``reg_clk`` to ``clk`` crossing, each reset alone and in the
middle of a clear, back-to-back clears, a clear beside a counting burst and a
clear beside a read through the RTL and small simulations of its own. It
found no fault in the RTL. Its findings in the specification and the ECO plan
follow, with three more that the testbench's author met while writing
``clear``. Edges are numbered as in the interface description (``h`` is the
``reg_clk`` edge of the write's last handshake, ``t`` the clear's ``clk``
edge).

===== ======== ================================================= ================================================= ========================== ================================
id    severity failing case                                      fix                                               covered by                 planted fault
===== ======== ================================================= ================================================= ========================== ================================
E-1   low      Only GROUPS had a stated counting edge. A block   The specification gives the counting edge of      ``clear`` (sweeps of a     ``eco1_blocks_drops_event``,
               whose last beat is taken at ``h + 1`` counts at   BLOCKS and STALLS, and checks STALLS against the  block end and a stall      ``eco1_stalls_drops_event``
               ``t``, so a testbench that counted it at the      reference model.                                  across the clear)
               beat would expect it cleared.
E-2   low      "The reset holds the counters at zero from its    The specification says the counters read zero     ``clear`` (``rst_n`` at    ``eco1_clear_ack_reset``
               first edge" was two edges early: the counters     from the second edge after the ready outputs      each edge from 8 before
               take the unit's copy of the core reset, so a read fall.                                             to 16 after the clear)
               captured one edge after the ready outputs fall
               still sees the last count.
E-3   medium   The plan joined a new flop to "the nearest flop   The ECO stage joins a new flop only to a flop     ECO stage log, ``clear``   none (layout; see below)
               of its clock". For ``clr_wait_q`` that could be a whose clock traces to the same port or clock      on the routed netlist by
               flop behind the register file's clock gate, which gate through buffers, which the synthesized       the equivalence proof
               is enabled only by a write, and B then returned   netlist names. ``clr_wait_q`` joins the ungated
               every cycle while ``axil_wready`` stayed low.     leaf of ``w_data_q[0]``.
E-4   medium   Random simulation found ``bresp_q[1]`` changed in Registers that read a rare new net are also       ECO stage                  none (flow)
               none of two seeds, since it differs only for a    compared on every value of up to 16 leaves, and   (``eco-compare``) and
               write to 0x054 (1 in 16,384 states).              the routed netlist is compared again after the    ``equiv-final``
                                                                 stage.
E-5   medium   Reusing database nets by equal simulated values   Nets whose values are near a constant are never   ``eco-compare``,           none (flow)
               matched the constant-0 decode of 0x054 to an      reused, changes found only by the exhaustive      ``equiv-final``
               unrelated AND5 of the reduction unit.             compare reuse only nets proved on every leaf
                                                                 value, and the result is proved equal to the RTL.
E-6   note     The chain lengths in the integration notes change ``clr_seen_q`` joins chain 6 (1,333 flops) and    ``scan-sim`` on the ECO,   none
               with the two new flops.                           ``clr_wait_q`` chain 15 (218); the integration    floorplan check
                                                                 notes give release 1.1's lengths.
E-7   low      A write accepted at the edge at which the         The specification says such a write clears        ``clear`` (``reg_rst_n``
               register file's synchronized reset is asserted    nothing and gets no response.                     from 6 before to 14 after
               completes its handshake, though "Resets" says no                                                    the clear)
               transfer takes place from that edge.
E-8   note     The earliest acceptance of a second clear was     The bench requires the bound and the RTL meets    ``clear`` (back to back)   ``eco1_wready_open``
               given as a bound only.                            it at the edge after the first's B handshake.
E-9   medium   The B response must leave only after the clear    B rises at ``h + 2`` from the core's              ``clear`` (B seen at       ``eco1_clear_response_early``
               has acted. An answer at ``h + 1``, as for other   acknowledgement; the bench checks the edge of     exactly ``h + 2``)
               writes, is one ``clk`` cycle ahead of the clear.  every CLEAR response.
===== ======== ================================================= ================================================= ========================== ================================

The review also worked cases that showed no fault: each ``clk`` phase of the
crossing, a counting burst on consecutive edges, a read meeting the clear at
``h - 2`` to ``h + 3``, ``rst_n`` falling at 19 offsets around the clear,
power-up with the unreset acknowledgement flop in four-state simulation, and
shift mode. It measured the new ``clr_wait_q`` to ``clr_seen_q`` path, which
needs about 78 ps of minimum delay at FF; the ECO stage's hold repair gives it
a delay buffer, and a miss there would lose a clear while B still returns
OKAY.

The ECO's planted faults are nine patches of the patched RTL in
``tests/faults`` named ``eco1_*``, which the ECO's sign-off configuration
plants in the patched copy. Each fails ``clear`` alone, in Verilator and in
Poppy:

- ``eco1_clear_response_early``: B leaves at ``h + 1``, before the clear;
- ``eco1_clear_drops_event``, ``eco1_blocks_drops_event``,
  ``eco1_stalls_drops_event``: the event that meets the clear is lost, in
  every counter or in one;
- ``eco1_clear_late``, ``eco1_clear_twice``: the clear acts a cycle late, or in
  both ``clk`` cycles of its ``reg_clk`` cycle;
- ``eco1_clear_ignores_strobe``: byte strobe 0 is ignored;
- ``eco1_clear_ack_reset``: the acknowledgement flop takes the core reset, so a
  clear during ``rst_n`` hangs its response;
- ``eco1_wready_open``: ``axil_wready`` rises while a clear waits.

E-3 to E-5 are faults of the ECO stage, not of the design, so no RTL fault
plants them. A wrong reuse was seen once: before E-5's fix, the stage wired
``bresp_q[1]`` to a net that agreed with the new decode on every random value,
and the comparison after the stage failed on that register, as did the
equivalence proof.

Release 1.2 grade review
------------------------

Release 1.2 runs release 1.1's function at 1,500 MHz in the same outline and
pins. Its plan was reviewed against the requirements, the specification,
release 1.1's documents and the grade's limits before the first run, hunting
faults in the budgets and at limits and mode changes. The limits themselves
(periods, rounding, SRAM power scaled to the new clock, port budgets at
666.6 ps, shift mode and die area) were found consistent.

===== ======== ================================================= ================================================= ========================== ================================
id    severity failing case                                      fix                                               covered by                 planted fault
===== ======== ================================================= ================================================= ========================== ================================
G-1   high     At about 270 mA the chip grid's drop grows from   The block's drop is held to 21.0 mV less the      ``make grade-drop`` on run none (see below)
               8.6 to 9.5 mV on VDD and from 12.2 to 13.5 mV on  chip's 35.4 and 50.2 milliohms times the grade's  signoff12, ``make
               VSS. With the block's 13.8 and 9.8 mV each net    current (about 11.4 and 7.4 mV at 270 mA). The M9 grade-supply-pins`` (g3
               reaches 23.3 mV (3.33%), while the block alone    straps stay as in release 1.1, and an M8 strap    against eco1e)
               still passes its 3%. The frozen pin check skips   over every rail takes the estimate to 7.9 and 5.9
               supply terminals, so moved straps would pass      mV.
               unseen.
G-2   medium   The release's design description and the ECO      The grade's build writes its own design           power check of run         none
               patch give a 740.7 ps period, and the power check description with periods of 666.6 and 1,333.2 ps, signoff12, bench run
               runs the workload within 1% of the SDC's period,  which its sign-off, bench and power run read.     ``workload``
               so a grade that read them would fail power at
               666.6 ps.
G-3   medium   The floorplan check holds the starting            The specification states the ceiling (13,282.6    trial synthesis, floorplan none
               utilisation to 62% ± 1, so the standard cells may um2) and the trial synthesis (+44 um2, 62.07%),   check (g2)
               grow by only 539 um2 (4.2%), and a resynthesis    counted before the first run. Vt swaps come
               that adds 5% fails.                               before upsizing.
G-4   medium   The budget quoted the loop-alone slack. The worst Figures taken from the register columns of the    loop report of g2 (at      none
               paths into TV P1, BV P1 and BV P2 (+49.4, +62.6   loop report. Skew, sizing, placement or retiming  least +40.2 ps setup at SS
               and +72.3 ps) go to -24.7, -11.5 and -1.8 ps at   inside the reduction are the levers, and any      and +25.7 ps hold at FF)
               666.6 ps, and no stage may sit between the        offset is reported with its hold at FF.
               reduction and the loop.
G-5   medium   Only the release's planted faults were carried    ``make check-constraints`` also reads the grade's ``make check-constraints`` ``g1500_r2_5_no_pin_skew``,
               over, so a grade SDC without the pin skew or the  SDC, and both faults are planted in it.           and the early sign-off of  ``g1500_dr7_no_ocv_derate``
               OCV derate would pass, and the constraints check                                                    the grade's placed DEF
               read only the release's SDC.
===== ======== ================================================= ================================================= ========================== ================================

The timing budget in the specification (section Release 1.2 timing budget)
was then reviewed from the requirements and the specification alone, with
concrete paths worked at SS and FF. The grade closed without scheduled skew,
so the offsets of R3-1 and R3-2 were never used, and the specification states
their fixes as conditions for any later use of skew.

===== ======== ================================================= ================================================= ========================== ================================
id    severity failing case                                      fix                                               covered by                 planted fault
===== ======== ================================================= ================================================= ========================== ================================
R3-1  medium   An offset on the 21 key flops of a best-candidate The layout closed without skew (g2, g3), so the   loop report of g2 (no      none
               register leaves out the 32 ``vx`` and ``vy``      lever was not used. The specification now makes   offset beyond the tree's
               flops that the same compare loads. Their paths    any later offset move all 53 flops of a register, spread)
               from ``red_key`` gain nothing, and the paths from bounds it by the payload's paths into the result
               the key through the compare into them lose the    buffer too, and has the loop report list the
               whole offset.                                     payload endpoints.
R3-2  medium   The hold margins that bound the offsets were      The layout closed without skew, so no offset      hold at FF of g2 (+9.1 ps, ``g1500_r2_5_no_pin_skew`` (hold
               release 1.1's before any swap, and several levers spent the margin. The specification now requires  3.44% hold buffers) and of of the crossings)
               spent the same margin. A flop Vt swap costs at    one hold budget at FF per endpoint group,         run signoff12
               least 10.6 ps of hold at FF, which leaves about   measured after the swaps and shared by swaps and
               8.5 ps into the best-candidate registers for both offsets, with scan inputs and ``red_key`` into
               clocks and 9.3 ps on the ``reg_clk`` to ``clk``   the result buffer included. Hold buffers beyond
               crossing. An earlier ``red_key`` clock also costs it count against the 7%.
               hold into the result buffer and on scan paths.
R3-3  low      ``group_length`` was described as the same for    Section corrected. ``group_length`` is the y      bench runs, whose costs    none
               every lane of a group. The x component of lane i  length and, in a pair group, the fixed BV's       are checked against the
               grows by one from lane to lane, so its x          length. The x length is a lane term and lies on   reference model
               difference and x length differ (1, 3 and 5 bits   no group-term path.
               for differences of 0, 1 and 2).
R3-4  low      Missing case. Static IR drop had no budget,       The grid was strengthened on M8 and in the via    ``make grade-drop`` on run none (see below)
               although the macros' power rises by 11.2%, the    stacks with the M9 straps kept (estimated 7.9 and signoff12
               cells' dynamic current by a factor of 1.111, and  5.9 mV at 270 mA against 13.8 and 9.8 mV), and a
               the SLVT cells add leakage.                       drop check was added.
R3-5  low      Endpoints captured by ``reg_clk`` were counted    Section corrected. The rows are split by          setup of run g2-timing and none
               with the ``clk`` loss. The row of resets and scan capturing clock, with run signoff10's figures at  of run signoff12
               inputs lost 74.1 ps, but ``reg_rst_n`` and        1,333.2 ps (register reset and chain 15 +956.3
               ``scan_in[15]`` lose 148.2 ps, and the paths      ps, ``reg_clk`` domain +532.5 ps).
               inside the ``reg_clk`` domain had no row.
R3-6  low      Missing case. Output port hold at FF had no row,  Section corrected. Rows give the south-edge and   hold at FF of run          none
               although the output lever swaps cells on the      AXI4-Lite outputs (+55.6 ps in run signoff10)     signoff12
               output hold paths.                                beside the inputs, and the grade's figures come
                                                                 from its sign-off.
===== ======== ================================================= ================================================= ========================== ================================

Planted faults
--------------

Each planted fault is a patch in ``tests/faults`` of the same name, whose
first lines say which case it breaks and what must catch it. The sign-off
applies each patch to a copy of the project and requires the run or check
that its ``[[fault]]`` entry in ``signoff/jaleo_me.toml`` names to fail there,
where it passes without the patch. Most faults name a bench run.
``dr7_no_ocv_derate`` is caught by the sdc check of the early sign-off of the
placed design, ``r2_5_no_pin_skew`` by ``make check-constraints``, which holds
both modes' SDC to the project's rule that every path between ``clk`` and
``reg_clk`` carries the 20 ps pin skew on top of the capturing clock's own
uncertainty, and ``dr5_cost_wraps`` by ``make reduce-sim``. To try a fault by hand, apply it with ``patch -p1`` in
a scratch copy and run what its header names. Run faults1 records the result
of every fault.

Three faults were missed by the bench as it stood, and the bench was
sharpened until each was caught:

- ``dr3_no_ctu_clear``: the block at (256,0) in ``dr3_ctu`` searches CTU 1
  only, so no vector reached the columns written two CTUs earlier. The case
  ``stale_ctu`` now starts CTU 2 of a row whose CTU 0 is fully written and
  reads those columns beside the block.
- ``r2_3_async_reset_assert``: no check looked at the edges right after the
  pin falls. Assertion takes effect two to four edges after the pin changes,
  so the bench now requires ``rec_ready`` to be still high at the first edge
  after ``rst_n`` falls.
- ``r2_6_deadline_write_late``: no run raced a beat that waits until its
  write deadline against the group that reads it. The case ``deadline_race``
  in ``dr1_recon`` sends a burst into the beat's bank pair first and puts the
  group issue 7 edges after the beat in most trials.

The cost saturation guards a sum that the ports never reach, because the
specification bounds every cost at the ports under 700,000. No bench run can
therefore see ``dr5_cost_wraps``. The reduction testbench drives
``jme_reduce`` alone with sums past 2^20 - 1, with a masked lane ahead of a
saturated valid lane (the tie of DR-5), with equal keys, and with random
groups against the selection rule.

DR-7 and R2-5 are planted in the constraints. The RTL side of DR-7, one
reduction level a stage, shows only in the timing of a layout, which the
setup slack of the sign-off covers. The pin skew of R2-5 lies outside the
block, so the fault removes the uncertainty that models it.

The grade's configuration (``signoff/jaleo_me_1500.toml``) carries the 22
faults of release 1.1. Because the grade has constraints of its own, it
plants DR-7 and R2-5 again in ``constraints/func_1500.sdc``.
``g1500_r2_5_no_pin_skew`` removes the pin skew from the paths between
``clk`` and ``reg_clk`` and is caught by ``make check-constraints``.
``g1500_dr7_no_ocv_derate`` removes the 5% OCV derate and is caught by the sdc
check of the early sign-off of the grade's placed DEF. The grade's drop check
and supply pin check read a layout, so they have no planted fault.
``make grade-drop-fails`` and ``make grade-supply-pins-fails`` show them
rejecting a higher drop, a missing net and moved or removed M9 straps.

DR-8 has no planted fault. Its fix lies in the clock trees and the scan
stitching, which only a layout run through clock tree synthesis builds, and
every fault copy would have to repeat that run. It is covered by the
hold-buffer share that ``make check-layout`` holds under 7% (2.34% on route18)
and by the hold slack of the sign-off. ``make check-layout-fails`` shows the
layout check rejecting a layout with 8% of its area in hold buffers.

One variant of R2-6 is not caught. With the claim of a waiting write raised at
age 3 instead of 2, a beat that waits until its deadline is written at edge
t + 7 and counts only from t + 8. With it, every result of every run is
still right. In ``deadline_race`` the group issues fall 4, 6 or 8 edges after
the raced beat, never 7, because the claims and their stalls move with the
variant, so ``dr1_recon`` fails only on the test's own check that some trial
fell at exactly 7 edges. That is no catch of the fault, so the variant is not
planted, and it stays listed as a weakness until a test shows it.

Surviving mutants
-----------------

Run signoff4 left five mutants of the sign-off's draw alive. The bench run
``claims`` now fails on three of them. Each was applied by hand to a copy of
the RTL, outside the repository, and the run failed in both simulators. The
mutant check of run mutants5 confirms the three kills and leaves three
survivors, for which no port and no state that the specification defines
shows a difference in either mode. The names are those the sign-off prints.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - mutant
     - what shows it
     - covered by
   * - 93, ``rtl/jme_sad_lane.sv:99: u_bcast.g_region[1].g_lane[5].u_lane.write_bottom
       stuck at 1 as the condition of 'if (write_bottom) begin', in the logic of
       u_bcast.g_region[1].g_lane[5].u_lane.sum_br``
     - A stalled row slot in rows 9 to 15 adds the slot's half-row sum, which pairs
       one row's source with the previous row's reference, to the bottom-right sum
       of lane 11. The run stalls row 9 of a group whose lane 11 copies the source
       exactly, so the cost of partitions 0 and 4 must stay 0.
     - ``claims``
   * - 98, ``rtl/jme_fill.sv:194: bit 2 of 'rec_age_q[i] + 3'd1' stuck at 1, in the
       logic of u_fill.rec_age_q (Yosys's $add, pin Y, bit 2 of 3)``
     - The age of write-buffer entry 0 skips 1 to 3, so a beat that waits there never
       claims its bank from the buffer and claims four edges late from the write
       register. At
       entry 0 neither read phase raises STALLS, and in the one-beat-a-cycle stream a
       beat misses its deadline, the buffer overruns and later copies of the stream
       find wrong samples.
     - ``claims``
   * - 103, ``rtl/jme_fill.sv:213: u_fill.pin_age_q[5] inverted (Yosys's $dff, pin Q,
       bit 2 of 3)``
     - A beat that enters the write register of bank pair 1 at age 1 reaches the claim
       age four edges late, so the claim that the specification requires two edges
       before the deadline is missing and STALLS does not rise in either read phase.
       The write still lands in time, because no bank is read three cycles running,
       so the test rests on STALLS alone.
     - ``claims``
   * - 16, ``rtl/jme_clock_gate.sv:9: u_bcast.g_region[0].u_gate.test_enable inverted
       at pin SE of u_bcast.g_region[0].u_gate.icg``
     - No port in either mode (argued below). The scan simulation of the netlist
       shows it.
     - ``make scan-sim``
   * - 24, ``rtl/jme_reduce.sv:81: 'write_position == COUNT_BITS'(entry)' stuck at 1,
       in the logic of u_reduce.queue_entry[2].load``
     - No port in either mode (argued below).
     - none
   * - 90, ``rtl/jme_fill.sv:394: 'fill_used_q == 3'(i)' stuck at 1, in the logic of
       u_fill.fill_in_stay``
     - No port in either mode (argued below). Runs signoff4 and signoff6 set it
       aside by the sign-off's rule; in run mutants5 that rule's proof did not
       finish within its time limit, so it counted as a survivor.
     - none

Mutant 16 turns the test enable of region 0's clock gate around. With
``scan_en`` low the gate then passes every edge to the region's registers and
lanes 0 to 5, and with ``scan_en`` high it follows its enable, as the real gate
does with ``scan_en`` low. The extra edges only reload registers whose contents
are used under a valid that keeps the gate open: the row and stage valids
reload zeros, and the lane sums and the held quadrant sums load only under
``write_top``, ``write_bottom`` and ``finish``, which are low whenever the gate
is off. The RTL has no scan chains (``scan_out`` is tied low), so the only
thing that shows the fault is a scan shift through the region's flops. With
the same change made by hand to a copy of the routed netlist of route15,
``scripts/scan_sim.sh`` fails chains 9 to 11, whose first differing flops lie
in lanes 0 and 4 of region 0.

Mutant 24 concerns entry 2, the tail of the reduction's metadata queue. The
tail loads the incoming group at every edge of its clock, so the mutant only
adds clock edges, in each cycle in which a group's metadata arrives. With a
write position of 0 or 1, entry 2 holds no group after that edge, and the
group that next fills it is loaded at its own edge. With a write position of
3 the queue would overflow, and the real design would lose a group as well.
That needs the metadata of a fourth group before the result of the first. The
next group issues only after the last row of the current one, so a stall
delays both alike. In every bench run without a core reset (a reset empties
the queue) the fourth group's metadata arrived at least 12 edges after the
first group's result, measured on a scratch copy of the RTL that printed the
queue events. With ``scan_en`` high the real gate passes every edge, as the
mutant's does.

Mutant 90 loads the incoming fill beat into entry 3 of the fill buffer in
every cycle without a write, whatever the buffer count. The count, the beat in
the port register and the ready that is on its way to the pin never add up to
more than four, because the ready is registered from that sum, so a beat
arrives only while the count is 3 or less. At 3, entry 3 is the right place.
Below 3, entry 3 holds no beat after that edge and becomes valid again only by
the load at a count of 3. Entry 3 is read only by the shift into entry 2 at a
write with a count of 4, when no beat can arrive.

Release 1.3 base layers review
------------------------------

Release 1.3 puts spare cells into the grade's base layers and moves rail
stacks to where the drop and the overflow of release 1.2 lie (specification,
section Release 1.3 base layers). The work order was reviewed before the
first run, and its order was corrected for the five faults below.

===== ======== ================================================= ================================================= ==========================================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================================
B-1   high     The routing target was "less overflow than        The target is at most 214 tracks over the         ``make r13-congestion`` (fresh global
               release 1.2", so 549 tracks would have passed,    adjusted capacity, run g2's figure on release     route of the final layout, against
               and a metal-only fix in a crowded gcell could not 1.1's grid, aiming at eco1e's 85, and no          eco1e's), spare check with the
               be routed.                                        over-capacity edge may lie in a gcell that holds  congestion report
                                                                 a spare cluster. One attempt acts on placement.
B-2   high     Spare flops made dont_touch like the gates are    The spare flops are scan flops without            floorplan check (scan chains, domains
               skipped by the tree builder, and a scan flop      dont_touch, clocked from their domain's root net  and coverage), ``make scan-sim``, spare
               outside a chain of its own domain fails the scan  before placement and stitched into that domain's  check (data input tied, flops placed)
               check.                                            chains. Only their data input is tied.
B-3   high     The trial fix was to pass "frozen", which with    The trial's own configuration holds               ``make trial-eco`` (run record trial1),
               the release's keep list (pins, outline) passes a  ``base_layers``, ``placement``, ``pins``,         its bad trial that moves a cell
               fix that moves or adds cells, and it had no       ``pin_order`` and ``outline`` against the new
               timing or equivalence check.                      layout, and the power layers, and also runs
                                                                 ``routing``, ``lvs`` and ``slack``; the trial
                                                                 netlist is proved equal to the trial RTL.
B-4   medium   New grid and spare settings in the shared flow    The new work runs in a stage and settings of its  ``make g3-stages`` in CI, and
               scripts change the stamps of release 1.2's        own, and CI compares the digests of release       ``make signoff-1.2`` on the final commit
               stages, so g3 would be rebuilt from different     1.2's stage inputs with a committed list.
               inputs unseen once its flow leaves CI.
B-5   medium   The spares are created after the floorplan        The spare check adds the spares and ties to the   spare check (start area against
               check's floorplan, so their area escapes the      starting standard-cell area and holds the sum     13,282.6 um2)
               63.0% ceiling.                                    against 13,282.6 um2.
===== ======== ================================================= ================================================= ==========================================

The section was then reviewed by a reviewer who had no part in it, from the
requirements, the specification and the first layout (run r13a), working four
cases through it: a fix that needs a flop beside the register block, a fix at
the register furthest from a cluster, the drop at the IBC channel, and a spare
flop through scan and the clock tree. The area, the multiplexer built from
spares, the spare flops' clocks and chains, and the stacks at release 1.2's
worst drop point were found as stated.

===== ======== ================================================= ================================================= ==========================================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================================
R4-1  high     45 channel rail segments kept their one mesh      The fill boxes take in the channels' halo rows.   drop check of release 1.3's sign-off
               stack, such as ``VDD`` at y 13.23 um in the queue The rail at each channel's foot without an M8     (``make r13-drop``)
               channel (8.6 um from a stack), because the boxes  strap of its own keeps one stack, which the
               stopped at the macros' edges.                     specification states.
R4-2  high     Removing every rail stack at the window channel's Only the ``VDD`` stacks go; ``VSS``, the tighter  drop check of release 1.3's sign-off
               mouth leaves rail points 6.5 to 6.9 um from a     net, keeps its stacks there.
               stack in the densest channel, where release 1.2
               read 5.3 mV on ``VSS`` against a 6.6 mV limit.
R4-3  high     With the stack keep-out alone, run r13a read 770  Placement limits on the window gaps, the          ``make r13-congestion`` (runs r13a to
               tracks over, 409 of them in the window gap of     window channel's mouth and column 2's pin edge    r13g)
               column 2, which held 951 cells.                   (runs r13b and r13c).
R4-4  medium   The counters of the candidate generator (clk)     c00 to c02 hold one flop on each clock. The       spare check (flop clocks), floorplan
               lay among the five ``reg_clk`` clusters, 48 um    fixes are restated for the design's active-high   check (scan domains), ``make scan-sim``
               from a ``clk`` spare flop, and the counter and    synchronous resets.
               reset fixes lacked the reset term.
R4-5  medium   The distance was measured straight, while the     The check measures along x plus y, bound 150 um.  spare check (distance)
               router draws x plus y: ``ref_in_data[1]`` lies    Clusters stay out of the port strip, as the work
               138.5 um from a cluster, whose wire breaks the    order asks, so a fix at a strip register that
               slew limit at SS with no spare at the register's  misses slew or timing needs an all-layer ECO.
               end.                                              This stays open.
R4-6  medium   Clusters c19 and c22 at y 110 um lay within one   The lowest sites above the IBC banks move to      spare check (congestion)
               gcell of the crowding above the IBC banks.        y 120 um.
R4-7  low      The frozen check's layers leave the rail stacks   The supply-shape check compares every ``VDD``     ``make supply-shapes``, ``make
               and rails on M1 to V6 free, so a metal-only fix   and ``VSS`` shape on M1 to M9 with release 1.3's  supply-shapes-fails``
               that removed supply stacks would pass it.         final DEF (release 1.4). ``make trial-eco``
                                                                 makes no such comparison, as this row first said
                                                                 (finding E2-4).
R4-8  low      The register block's extent, the chains that take Corrected in the specification.                   spare check, scan chain report
               the spare flops and the rows of a cluster were
               misstated.
===== ======== ================================================= ================================================= ==========================================

Findings from the sign-off of release 1.3 (runs signoff16 and r13x1 to r13x4,
read from the paths and reports):

===== ======== ================================================= ================================================= ==========================================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================================
S-1   high     The flow's extraction reads the long input wires  A setup ECO times the layout on parasitics        sign-off ``slack`` of release 1.3, hand-off
               of the south edge up to 15 ps faster than the     extracted as the sign-off extracts them and       read-back (flat setup with the hand-off
               sign-off, and the flow's two-corner session takes repairs to 25 ps by flavour swaps alone.          constraints)
               a port reference 5 ps earlier: ``ref_data[66]``
               read +25.1 ps in the flow and +4.2 ps at
               sign-off.
S-2   medium   Placement left 79 inputs' buffers up to 73 um     The port stage adds a buffer beside the pin of    hand-off read-back (model against flat
               from their pins; the model's lumped pin           each input whose nearest load lies over 10 um     timing, within 5 ps)
               capacitance then missed the flat hold timing of   away.
               ``ref_data[253]`` by 5.77 ps.
S-3   medium   The fresh global route is timing-driven, so the   None in the flow: the bound is judged on the      ``make r13-congestion``, run table r13
               overflow figure moves with timing alone (187 and  final layout's own figure, and a change of timing
               219 tracks for runs r13x2 and r13x3, 215 for      is measured again before it is kept.
               r13x1) and sits 5 tracks under the bound.
S-4   low      The hand-off read-back compares the models with   From release 1.4 the read-back compares every     hand-off read-back (every port), ``make
               the flat timing on six buses only; ``seed_data``, input and output port at SS and FF within 5 ps,   handoff-check-fails``
               ``rec_addr``, ``ref_addr`` and the single-bit     and lists the ports that it leaves out with their
               ports, where S-2's long port wires were, are not  reasons.
               compared.
===== ======== ================================================= ================================================= ==========================================

Release 1.4 metal-only fix
--------------------------

The work order of release 1.4 was reviewed with the requirements, the
specification, the interface, the ECO description, the trial's record,
release 1.3's configurations and the testbench before the plan was written.
Its findings fixed the order:

===== ======== ================================================= ================================================= ==========================================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================================
E2-1  high     The event-counter test reads STATUS as zero after Port-level rules with an either-outcome window in dr10_axil; clear,fill_wait (clears at p(g)
               blocks whose temporal groups wait for the first   the interface; the test checks bit 6 by the rule  - 3 and around it); faults
               fill, so it fails once the bit exists. A          and writes CLEAR[3] before that read; exact clear eco2_clear_late, eco2_set_lost_at_clear
               cycle-exact check against the model cannot be     cases on a long wait.
               built, because the model has no clock.
E2-2  medium   The empty slot has its own list code, so a "not   The specification's terms: the snapshot hold sets clear,fill_wait; faults eco2_set_by_empty,
               block-vector" decode sets the bit for a block     the bit and the empty slot never does, and a      eco2_ahead_no_wrap, eco2_snapshot_ignored
               with no groups. Fill-ahead reads 10 to 15 after   packet is missing at a fill-ahead of 0 or 9 to
               block-vector-only blocks, so an equality decode   15.
               misses the wrap. Eight block-vector-only blocks
               without fills stop the search at the snapshot
               hold with the bit and STALLS at zero.
E2-3  medium   The new reg_clk-to-clk paths carry the SDC's hold Setup and hold budgets for the set path and both  metal-only stage timing (run r14b: clear
               uncertainty. Release 1.1's clear needed about 78  crossings (section Release 1.4 metal-only fix).   hold +69.6 ps, read hold +49.4 ps);
               ps of minimum delay at FF, and the spares hold no Release 1.3's trees agree within 2 ps, so the     sign-off slack
               delay cell.                                       clear needs no delay cell.
E2-4  medium   The frozen layers leave the rails and stacks      An own check of every VDD and VSS shape on M1 to  make supply-shapes, make
               below V7 free, and the supply-shape check reads   M9 against release 1.3's final DEF, with a bad    supply-shapes-fails
               M9 alone, so a stage that removes a stack passes. input that removes one stack; R4-7's row
               Finding R4-7 claims a comparison that make        corrected.
               trial-eco does not make.
E2-5  medium   Release 1.3's routing check already ends CI at    CI runs the sign-off's layout checks on release   CI (make r13-digest, make r13-stages and
               35.2 minutes, and a further one after it cannot   1.4's layout in place of release 1.3's, which is  their fail targets)
               end sooner.                                       held by its final DEF digest and its stage
                                                                 digests.
===== ======== ================================================= ================================================= ==========================================


The plan (ECO description, section Release 1.4 metal-only fix) was then
reviewed by a reviewer who had no part in it, from the requirements, the
specification, the interface, the plan and its edit list, and release 1.3's
final netlist and DEF, working five cases through it: a late fill for a
pair-only block, a clear and a set at the same edge, a CLEAR write during a
core reset, the spare flop through scan shift and capture, and the worst
tapped path at SS. Every net of the plan was found to carry the stated
function, over every value of its registers where the cone is small, and the
edit list to implement the logic table. The first four cases came out as the
specification says.

===== ======== ================================================= ================================================= ==========================================
id    severity failing case                                      fix                                               covered by
===== ======== ================================================= ================================================= ==========================================
R5-1  medium   The long-wait paragraph set the bit from p(g') -  The paragraph is limited to a group that is not   interface; clear,fill_wait (exact clears)
               1 for any group. A block's first group whose seed its block's first, or whose seed came by p(g') -
               arrives late, or whose snapshot the fill lag      4 and whose snapshot the lag does not hold; the
               holds, is loaded only later, so a clear after     table's rows decide the others.
               p(g') - 1 and before the load leaves the bit at 0
               where the paragraph said 1.
R5-2  medium   The hold requirement of the set path is 227.3 ps, Plan's table corrected; both paths still pass     run r14b (set hold +68.0 ps, read hold
               not 218 ps (the hold time was subtracted),        with the fix's gates.                             +49.4 ps); sign-off slack
               leaving +6.5 ps before the fix's gates; the read
               path's requirement is about 245 ps, not 230 ps.
R5-3  medium   The read path's required time left out the setup  Plan's table corrected.                           run r14b (setup +122.6 ps or more on every
               time; the set path has five or six stages, not                                                      new net)
               two; the wires are 23, 78 and 72 um, not 15, 45
               and 50 um.
R5-4  low      The plan called _052947_ the inverted borrow into Label corrected in the plan and the edit list.    equiv-final of release 1.4, sign-off equiv
               bit 3 of the fill lag; over every value of its                                                      and rtl
               six registers it is the borrow itself, which the
               XOR needs.
R5-5  low      Two taps lie 15 and 19 um from c05, not within 14 Placement statements corrected, with the reason   plan
               um; c02 lies 10 to 24 um east of its taps, not    for c02 (nearest register-block cluster to c05).
               between them.
R5-6  low      The plan left three inverters of c02 free; the    Corrected to two.                                 spare check of release 1.4 (used and left
               fix uses one of them.                                                                               table)
R5-7  low      The snapshot path is not release 1.3's worst      The plan states the loss allowed. The taps took   run r14b; sign-off slack
               (+17.8 ps on a lane's half_sum), and the plan     the snapshot path to +14.6 ps on the flow's
               gave no estimate of what the taps cost.           extraction, the new worst.
R5-8  low      The plan cited a limit of four clusters that no   The plan states the limit and the configuration's sign-off goals and frozen
               file of the project held.                         goals: no cell added, removed, resized or moved,
                                                                 at most 100 nets rerouted.
R5-9  medium   In capture the spare flop takes the fix's data    Plan and integration notes say that the chip's    integration notes; make scan-sim (shift
               and rdata_q[6] the new read data, so release      patterns must be generated again, or those two    through every chain)
               1.3's capture responses fail on a good release    bits masked.
               1.4 part.
R5-10 low      The interface did not say from which edge after   A row of Where requests meet gives the counters'  clear,fill_wait (rst_n part)
               rst_n the bit reads 0; the flop's reset follows   bound.
               the core synchronizer by one edge, as the
               counters' does.
R5-11 low      The release 1.1 netlist comparison compiles each  None in the flow: the script is an input of       make eco-equiv, equiv-final of release 1.1
               cell's function with the simulation's mask of     release 1.1's ECO stage, whose layout must
               32,768 lanes, so the exhaustive compare of a      rebuild exactly. Every netlist that it matched
               16-leaf cone sees only half its values.           was then proved equivalent, so no wrong match
                                                                 passed.
===== ======== ================================================= ================================================= ==========================================

