First whole sign-off
====================

Run signoff1 was the first whole ``signoff run signoff/jaleo_me.toml`` on a
routed layout: the final DEF and merged GDS of route12b (commit 1aca15a), in
both modes at SS, TT and FF, with the sign-off's own extraction. It took
87 minutes at ``-j 4``, most of it in the exception audit of the functional
mode at SS (72 minutes on one thread) and in the mutants. The bench files of
commit 6907d87 were written into the tree while the run went on, after its
bench check had compiled, so the mutant and gate-level runs may have used
them.

Every check passed except three items; every other failure was a pending row
that nothing failed under any longer.

============== ====================================================================
item           result
============== ====================================================================
structure      ``axil_wdata[31:28]`` unread, not listed under ``[[allow]]``
slack          hold in the shift mode, -39.2 ps at SS, -35.2 ps at FF:
               ``reg_rst_n`` to ``u_reg_reset.stage``, and ``rst_n`` likewise
electrical     38 ports (``axil_araddr[*]`` first) meet a flop with no buffer
============== ====================================================================

Figures of the run:

================================= ==========================================
figure                            value
================================= ==========================================
setup, func, SS                   +14.7 ps (``u_regs.oy_q[1]`` to
                                  ``u_candgen.c_sum_y[6]``)
hold, func, FF                    +0.8 ps (``ref_addr[0]`` to
                                  ``ref_in_addr[0]``)
setup and hold, shift             +3,580 ps setup, hold as above
clock port skew, clk, SS          11.6 ps (limit 37.0 ps)
clock slew, TT                    33.5 ps (limit 60 ps)
power, workload at TT             169.8 mW, 106.3 mW of it in the SRAMs
IR drop                           1.49% on VDD, 1.90% on VSS (limit 3%)
DRC                               0 markers beyond the stock blocks' (258 rules)
LVS                               clean (metal traced to every pin)
router check                      0 violations, 0 opens, 0 shorts
gate-level simulation             10 runs on the synthesized and the final
                                  netlist, from three random starts and ones
mutants                           28 of 30, 17 of 20 in control
coverage                          100% of lines, 99.2% of branches
================================= ==========================================

Fixes for the next run:

- The register map leaves bits 31 to 28 of every register unused, so the
  four write-data pins are listed under ``[[allow]]`` with that reason.
- The shift mode now has no hold check from the reset pins, as the
  functional mode already had. The synchronizers' first stages sample the
  pins at any time, and while shifting their data pins are not selected.
- Placement puts a buffer on every port before repairing the design. On
  the layout alone (run route13a) this added 639 input and 192 output
  buffers, and setup on the flow's extraction rose from +4.5 to +8.0 ps.

The own reset simulation, run beside it on the same netlist, found
``res_last`` unknown after reset until the first result beat, because the
register had no reset. The RTL now resets it with the other result-port
controls.
