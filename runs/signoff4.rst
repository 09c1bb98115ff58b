Signed-off layout
=================

Run signoff4 was the whole ``signoff run signoff/jaleo_me.toml`` on route15
(commit 385f144, with the layout-check command line of bbc30a7). It took
63 minutes at ``-j 6`` and ended::

  SIGNOFF PASS jaleo_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A CI run of ``.ci/run`` on a fresh clone of bbc30a7 with an empty HOME passed
beside it in 62 minutes, with the layout checks of the same layout.

================================= ==========================================
figure                            value
================================= ==========================================
setup, func, SS                   +23.1 ps (``u_lane.quad[28]`` of lane 2 to
                                  ``u_reduce.lane_sad[47]``)
hold, func and shift, FF          +8.4 ps (``region_src[88]`` to the scan
                                  input of ``u_lane.predictor[121]``)
setup, shift, SS                  +3,535 ps
clock port skew, clk, SS          10.2 ps (limit 37.0 ps)
clock slew, TT                    36.2 ps (limit 60 ps)
mean clock arrival, SS            clk 327.7 ps, reg_clk 336.0 ps
mean clock arrival, FF            clk 207.1 ps, reg_clk 208.5 ps
power, workload at TT             170.0 mW (106.3 mW SRAMs, 12.2 mW clock,
                                  1.75 mW leakage)
IR drop                           1.47% on VDD, 1.76% on VSS (limit 3%)
DRC                               0 markers beyond the stock blocks' (258
                                  rules, 113 of 561 windows)
LVS, router check                 clean; 0 violations, opens or shorts
placed cells, utilisation         83,322, 64.80%
RTL against the final netlist     176 outputs and 20,092 of 20,201 register
                                  inputs proved; 109 compare points rest on
                                  64 random runs of 20,000 cycles
mutants                           28 of 30, 17 of 20 in control
coverage                          100% of lines, 99.2% of branches
================================= ==========================================

The project's equivalence check proves the same routed netlist equal to the
RTL in full (``make equiv-final``, 36 s). Its own checks passed on route15
in that CI run: the floorplan and scan check, the layout targets, the scan
shift through all 16 chains and the reset simulation on the final netlist and
the RTL.

Not judged by this run: the SRAMs have typical timing views only, so the
paths through them are estimates; they have no layout, so DRC and LVS see
their LEF pins only; and the kit has one set of RC rules for both corners.

Loop report
-----------

Excerpt of ``build/layout/loop_report.txt`` (``make check-layout``, flow
extraction), in ps::

  
  ======================  ========  =======  =======  ========  =======  =======  ========  =========  ========  =======
  register                setup SS  loop SS  hold SS  setup FF  hold FF  loop FF  clock SS  offset SS  clock FF  offset 
  ======================  ========  =======  =======  ========  =======  =======  ========  =========  ========  =======
  best_key[0][0] BV P0    117.4     122.4    65.9     389.9     23.0     52.5     347.3     -2.5       189.1     0.4    
  best_key[0][1] BV P1    68.8      93.2     69.8     364.9     22.6     48.1     347.1     -2.8       189.3     0.6    
  best_key[0][2] BV P2    69.0      129.9    63.8     354.4     21.9     49.3     346.7     -3.1       189.1     0.4    
  best_key[0][3] BV P3    93.1      128.5    81.7     376.9     28.1     45.8     347.1     -2.8       188.8     0.1    
  best_key[0][4] BV P4    103.5     116.7    64.4     375.9     21.4     54.6     346.2     -3.6       188.1     -0.6   
  best_key[1][0] TV P0    62.4      94.7     64.1     348.3     19.5     43.4     347.3     -2.5       189.1     0.4    
  best_key[1][1] TV P1    82.6      112.0    68.1     368.0     21.6     45.9     347.2     -2.6       189.3     0.6    
  best_key[1][2] TV P2    57.7      90.1     67.7     351.3     22.6     46.6     346.7     -3.2       189.1     0.4    
  best_key[1][3] TV P3    101.6     107.8    79.0     369.9     27.4     51.5     346.9     -2.9       188.6     -0.1   
  best_key[1][4] TV P4    84.4      123.8    73.5     373.9     23.4     53.0     346.6     -3.2       188.5     -0.2   
  best_key[2][0] pair P0  87.1      143.3    63.9     363.5     19.9     45.2     347.4     -2.4       189.2     0.5    
  best_key[2][1] pair P1  101.5     127.3    65.9     371.1     22.3     48.4     347.3     -2.6       189.3     0.6    
  best_key[2][2] pair P2  66.1      132.2    69.0     357.2     22.1     47.7     346.9     -2.9       189.3     0.6    
  best_key[2][3] pair P3  87.6      87.6     68.5     369.3     21.4     45.9     347.2     -2.6       188.8     0.1    
  best_key[2][4] pair P4  81.0      96.1     80.6     379.2     26.9     54.9     346.1     -3.7       188.1     -0.6   

No exception covers a best-candidate register in either mode, and no skew
is scheduled on them.
