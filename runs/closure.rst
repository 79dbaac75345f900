Closure run
===========

This run rebuilt radio_trigger from a fresh clone with ``build/`` linked to
an empty folder, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. Synthesis
to routing ran at commit 8c83a73. Two fixes found in the run were committed
and pulled into the clone, and the flow resumed from the checkpoint before the
stage they change: the macro load report (commit 8a46a31, from the clock
tree) and the ECO's net split and naming (commits af98d36 and fed8f82, from
the routed database). The pending list of commit a56b946 was in place when
sign-off started. Nothing was edited by hand. The picture was drawn from its
``6_final.gds`` by ``flow/picture.py``.

.. image:: closure.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the ``func`` constraints. Placement, clock tree and global route
rest on estimated wires, the routed stages on extracted ones.

============================  ========  ========  ========  ========  =======  ============
Stage                         Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
============================  ========  ========  ========  ========  =======  ============
Placement                     -0.035    -0.035    -0.517    0                  1,560,905
Clock tree, repaired          +0.081    0.000     +0.049                       1,609,976
Global route, repaired        -0.291    -1.281    +0.017    0                  1,617,108
Detailed route, extracted     -0.962    -33.743   -0.081    0         0        1,617,108
ECO round 1, extracted        -0.093    -0.182    -0.080
ECO round 2, extracted        +0.010    0.000     +0.005                       1,620,534
Sign-off                      met       0.000     met                          1,620,534
============================  ========  ========  ========  ========  =======  ============

Run times on 8 threads: synthesis 86 s, placement 353 s, clock tree 217 s,
routing 2,343 s, ECO 2,947 s in two rounds, views about 3 min.

The first try of this run stopped at global route with -2.35 ns, from the
readout's lane select to the prefetch buffer through a mux that placement
had put in the middle of the die. The lanes' words are now merged by OR, and
the second try reached global route at -0.291 ns. A first ECO of one round
left 11 buffers of the BIST data bus driving 32 or 48 macro pins each, 543 fF
on one net and -0.020 ns setup, which led to the net split and the second
round.

Clock tree
----------

``make clock-report`` on the final database with the extracted parasitics:

.. code-block:: text

   clock        buffers  gates  levels  other loads
   sample_clk      1213      7       7           12
   apb_clk           19      0       3            0
   clock        sinks        pins      min     mean      max     skew     slew
   sample_clk   registers    4219    1.351    1.669    2.543    1.191    0.062   (slow)
   sample_clk   registers    4219    0.577    0.784    1.337    0.760    0.031   (fast)
   FAIL sample_clk register skew 1.191 ns above the target of 0.800 ns at the slow corner

The mean insertion delay (1.669 ns against 2.0) and the clock-pin slew
(62 ps against 250, 31 ps against 120) meet the targets, and sign-off's
``clocks`` check passed every item, with clock-pin slew at typical under
150 ps. The register skew misses its target. At the clock tree stage, on
estimated wires, it was 0.742 ns. The late registers are free registers, up to
2.543 ns, on the two Metal4-level nets that were routed open (below).

Shift mode
----------

The hop of chain 0 through the lockup latch is timed for setup and hold at
both corners (sign-off's shift reports of this database):

.. code-block:: text

   slow  setup  24.622 ns  u_lane_a.u_envelope.history[0][95]$_SDFF_PP0_/SCD <- scan_lockup_0/Q
   slow  hold   24.619 ns  u_lane_a.u_envelope.history[0][95]$_SDFF_PP0_/SCD <- scan_lockup_0/Q
   fast  setup  24.775 ns  u_lane_a.u_envelope.history[0][95]$_SDFF_PP0_/SCD <- scan_lockup_0/Q
   fast  hold   24.738 ns  u_lane_a.u_envelope.history[0][95]$_SDFF_PP0_/SCD <- scan_lockup_0/Q
   slow  hold    0.402 ns  scan_lockup_0/D <- access_addr[8]$_DFFE_PP_/Q

Power grid
----------

Sign-off's power run on the ``workload`` test (typical corner) gives 91.76 mW.
``scripts/power_split.py`` divides it by consumer:

=====================  =======  =====
Consumer               mW       Share
=====================  =======  =====
Lane A                 18.123   19.7%
Lane B                 18.273   19.9%
Macros                 28.287   30.8%
Clock tree             18.899   20.6%
Readout and control    8.182    8.9%
Total                  91.764
=====================  =======  =====

The delay lines take 7.151 mW each, the trace banks 1.64 to 1.83 mW each and
the event queue 0.09 mW. Lane and control figures include 23.9 mW of cells
without a module name, assigned by connection, so that split is an estimate.

The static drop at the workload's power is 4.25 mV (0.35%) on VDD, worst at
(1398.72, 627.48) um, and 3.89 mV (0.32%) on VSS, worst at (374.88, 449.82)
um. At 1.25 times the power that is 0.44% and 0.41% against 2%.

.. image:: closure-drop.png
   :width: 600

``scripts/current_density.py`` on the sign-off tables, at 1.25 times the
power, after the fix that counts a stacked via's metal pads as shapes (the
run's own check stopped on 16,670 segments on those pads). These are the
largest lines of its table:

.. code-block:: text

   layer      rail    share  where, density
   Via1       VDD     90.0%  (1413.34, 627.48) 13.00 uA per cut, 6 resistors on 11 cuts
   Via1       VSS     76.1%  (391.61, 449.82) 10.98 uA per cut, 6 resistors on 11 cuts
   Via2       VDD     51.6%  (26.93, 914.76) 7.45 uA per cut, 2 resistors on 11 cuts
   Via3       VDD     51.6%  (26.93, 914.76) 7.45 uA per cut, 2 resistors on 11 cuts
   Metal4     VSS     16.7%  (389.90, 1234.16) 0.334 mA/um on 2.81 um
   Via4       VDD     92.5%  (1666.98, 1338.12) 13.35 uA per cut, 6 resistors on 54 cuts
   Via4       VSS     59.7%  (1729.98, 1251.18) 8.62 uA per cut, 4 resistors on 54 cuts
   TopVia1    VSS     31.0%  (552.40, 69.71) 76.52 uA per cut, 4 resistors on 33 cuts
   TopMetal2  VDD      7.1%  (472.52, 5.00) 1.141 mA/um on 20.00 um
   FAIL: 8 segments or vias above 70% of the DC limit at 1.25 times the power

With the fixed check, ``tests/cases/current_density/run.sh`` on this run's
layout and tables still sees the check fail on every bad input: a missing
table, an unreadable row, a NaN current, and a copy of the layout with one in
twenty of the Via4 arrays on each supply pin of ``u_lane_b.u_delay`` (Via4 at
114.3% on its VDDARRAY! pin).

No via array on a macro supply pin is over: the pin model spreads each pin's
current over all its arrays. The Via1 stacks at the busiest rows (x = 1,413
um in the control area and x = 392 um in lane B) and one Via4 array beside
the north VDD tap at x = 1,643 um are still over 70%.

Hand-off views and MBIST
------------------------

``make view-check`` read the LEF and both Liberty views in OpenROAD and in
OpenSTA and passed: 183 signal pins and VDD and VSS in each view, ``sample_clk``
insertion 0.901 to 2.422 ns (slow) and 0.377 to 1.273 ns (fast), mean arrival
1.565 and 0.731 ns, ``readout_data[0]`` clock to output 3.254 ns at the slow
corner, and both port budgets met for the mean arrival. The outline in the
views is 2,038.08 x 1,368.36 um (see below).

``make mbist-sim`` ran memory BIST on the final netlist (50,448 cells with
1,143 delay cells, and the 11 macros' simulation models) and read the
controller's MBIST register and ``test_mbist_fail``. The clean run finished in
5,217 clocks with the register at 0x000 and every macro passing. The run in
which the model of ``u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro``
has read data bit 17 stuck at 0 reported register 0x100, ``test_mbist_fail``
high, and only that macro (bit 8) failing. ``make scan-sim`` shifted all four
chains of the final netlist, 4,292 scan flops, with no wrong bit.

.. code-block:: text

   macro instance                                             bit  flag  result
   u_lane_a.u_delay.u_memory.u_macro                            0     0  pass
   u_lane_b.u_delay.u_memory.u_macro                            1     0  pass
   u_lane_a.u_trace.g_bank[0].g_stream[0].u_memory.u_macro      2     0  pass
   u_lane_a.u_trace.g_bank[0].g_stream[1].u_memory.u_macro      3     0  pass
   u_lane_b.u_trace.g_bank[0].g_stream[0].u_memory.u_macro      4     0  pass
   u_lane_b.u_trace.g_bank[0].g_stream[1].u_memory.u_macro      5     0  pass
   u_lane_a.u_trace.g_bank[1].g_stream[0].u_memory.u_macro      6     0  pass
   u_lane_a.u_trace.g_bank[1].g_stream[1].u_memory.u_macro      7     0  pass
   u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro      8     0  pass
   u_lane_b.u_trace.g_bank[1].g_stream[1].u_memory.u_macro      9     0  pass
   u_event_queue.u_memory.u_macro                              10     0  pass
   clean: PASS, all 11 macros pass, 26 s
   stuck1: PASS, only u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro fails, 19 s

Sign-off
--------

``signoff run signoff/radio_trigger.toml -j 8 --record`` ended in SIGNOFF
FAIL: 21 checks passed, routing, drc, lvs, parasitics and goals failed, and
antenna and electrical stayed open under their pending rows. It wrote its
figures to runs/signoff.csv.

.. code-block:: text

   FAIL  routing   2 of 50754 signal nets open: sample_clk_tree_level4_0, sample_clk_tree_level4_1
   FAIL  drc       M2.d 1, M3.d 3, M4.d 5, M5.d 1 (minimum area), all on those two nets
   FAIL  lvs       sample_clk_tree_level4_0 is in 7 pieces, sample_clk_tree_level4_1 in 2
   FAIL  parasitics  the same 2 nets have no or partial parasitics
   FAIL  goals     die_area_um2 2.7888e+06 (at most 2.7713e+06)
   OPEN  antenna   lane_bist_addr[5] on Metal4, ratio 200.99 (at most 200)
   OPEN  electrical  slow: slew on 10 pins (2.64 ns, at most 2.507), capacitance on 8 pins
                   (410.6 fF, at most 300)
   figures: synth_cells=38930 die_area_um2=2.7888e+06 power_mw=91.764 setup_slack_ns=0.071117
            hold_slack_ns=0.034861 core_aspect=1.4996

Slack (60 of 60), clocks (24 of 24), crossings, equivalence, the RTL and gate
simulations with MBIST, IR drop, power, coverage and mutants passed.

Misses by class
---------------

* Opens on two clock nets. ``sample_clk_tree_level4_0`` and
  ``sample_clk_tree_level4_1``, which carry the non-default rule of twice the
  width and spacing, came out of the ECO's incremental routing open, with
  minimum-area markers on Metal2 to Metal5. Sign-off's ``routing`` and
  ``parasitics`` checks fail on them. The likely cause is the rule on nets
  that the ECO routes again; the tree then needs the rule only on the trunk,
  or the ECO must keep the tree's wires. Not yet run.
* Outline. The floorplan sized the core from the netlist, which the closure's
  RTL changes had grown, so the die is 2,038.08 x 1,368.36 um (2,788,827 um2)
  against the frozen 2,030.40 x 1,364.58 um. The floorplan now keeps the
  frozen outline (commit 82d27eb), checked through placement (+0.071 ns setup,
  56.4% at the floorplan) but not through routing or sign-off.
* Register skew 1.191 ns against 0.8 ns at the slow corner (above).
* Electrical: 10 pins over the slew limit (2.64 ns against 2.507) and 8 over
  the capacitance limit (410.6 fF against 300) at the slow corner, all on
  repair and diode nets, after two ECO rounds.
* Antenna: one net, ``lane_bist_addr[5]``, at a ratio of 200.99 against 200.
* Current density: Via1 stacks at 90.0% and one Via4 array at 92.5%
  against 70% (above).
