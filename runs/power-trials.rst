Power trials
============

Release 2.0's changes were judged on trial runs that stopped at the clock tree stage or at
global routing, each on its own build folder, with 4 or 8 threads. Every trial synthesized
rtl/ with ECO 1 in it. Power figures are ``scripts/power_estimate.tcl`` estimates at the typical
corner on placement estimates. The t0 and t1 figures marked "by name" took registers', macro
pins' and ports' activity from release 1.2's sign-off run and overstate the combinational cells;
the others read the SAIF of the stage's own netlist on the workload (``make workload-activity``).

Baseline, t0
------------

The release flow on the new synthesis, to the clock tree stage. Its estimate of 88.93 mW sits
1.04 mW above release 1.2's sign-off figure on its routed layout, so the estimate's basis reads
a little high.

::

   after repair
   worst slack max 0.210
   worst slack min 0.050
   power_estimate: total 88.928 mW (placement estimates, estimate)

Sized tree, t1
--------------

The first sizing pass chose buf_2 for all 873 buffers, and the tree's mean register arrival rose
to 3.8 ns. ``replace_cell`` leaves the nets of a resized buffer without parasitics, so the slew at
the loads read as if there were no wire. Each resize now estimates both nets again
(``est::estimate_parasitic_net``). With slew targets of 0.14 ns and 0.10 ns the tree had 312
buf_2, 484 buf_4, 66 buf_8 and 52 buf_16, and the clock buffers read 9.95 mW by name against
16.05 mW for t0. On global routes there was no overflow, setup read -0.015 ns and hold +0.033 ns,
and the clock report read a mean insertion of 1.890 ns and a skew of 0.657 ns. The new load bound
check failed on one driver:

::

   FAIL u_mbist_u_engine_gate_u_cell_clock_top_buffer drives 216 fF, above its bound of 200 fF

Slew 0.16 ns, t2
----------------

Targets of 0.18, 0.16 and 0.14 ns at the leaves read 9.07, 9.26 and 9.95 mW of clock buffers by
name, with the largest typical clock-pin slew at 0.113, 0.104 and 0.093 ns. The trial took
0.16 ns. With its own workload simulation the clock tree stage read 81.83 mW in all (t0: 88.93
mW), the clock buffers 9.15 mW (15.87) and the flops 25.32 mW (25.57). After repair setup read
+0.153 ns and hold +0.043 ns with 333 delay cells. On global routes there was no overflow, setup
+0.011 ns, hold +0.031 ns, mean insertion 1.925 ns, skew 0.578 ns and largest clock-pin slew
0.159 ns at the slow corner. The MBIST gate's top buffer still drove 216 fF on global routes and
289 fF on placement estimates after the split, so the gates' top buffers now get two more split
passes.

A rebuild of t1's folder with the delay line's gates and the extra passes reached global routing
at setup +0.004 ns and hold +0.032 ns before it was stopped.

RTL gates, t3
-------------

All of P2 to P6 with the sized tree. The clock tree stage read 79.04 mW, the flops 22.75 mW and
the clock buffers 9.11 mW, with 836 delay cells (0.64 mW), and setup +0.179 ns and hold +0.046 ns
after repair. The tree had grown a seventh level: with the eighteen new gates, 5 to 8 nodes were
left at level 6, and the root took only 4. The mean register arrival read 2.675 ns on placement
estimates, 0.29 ns above t2, which would have put the extracted mean near the target of 2.0 ns.

::

   clock_tree: balance round 2, mean register arrival 2.707 ns, 5 nodes moved
        4    0.377    0.105    0.315    1.237 ^ sample_clk_tree_level7_1_buffer/X (sg13g2_buf_16)

The root now takes up to 8 nodes, and levels 3 and up are sized to 0.08 ns instead of 0.10 ns.
That change went straight into the whole run (runs/release-2.0.rst). Its clock tree stage read
78.80 mW, but its global routes read a register skew of 1.043 ns against the target of 0.8 ns.

Skew after the run, t4 to t6
----------------------------

The next three trials started again from the run's commit and placement, to the global routes.
The register arrivals on global routes, grouped by the clock gate above each register, showed
the MBIST gate's 438 registers at 2.35 to 2.56 ns, 0.55 ns behind the free registers (1.76 to
2.00 ns). The gate's top buffer had three copies from the extra split passes, all on the gate's
weak output:

::

   u_mbist_u_engine_gate_u_cell_clock_top_split_1_1_buffer 1.664 ns 157 fF
   u_mbist.u_engine_gate.u_cell 1.315 ns 100 fF
   sample_clk_root_split_1_buffer 0.667 ns 236 fF

t4 let the balance rounds hang a node on the root up to its 8 loads, and the skew stayed at
1.149 ns. t5 stopped splitting the gates' top buffers and bounded them at 400 fF like the upper
levels: skew 0.711 ns, mean insertion 1.934 ns, setup +0.017 ns and hold +0.030 ns on global
routes, with one copy of the port's buffer still at 408 fF against its bound of 300 fF. t6 split
the port's buffers a third time: that copy fell to 363 fF, still over, while the mean insertion
rose to 1.978 ns, so t6's pass was not kept. t5's change is committed after the run and has not
been through a whole run.

=====  ======  ===========  ==========  =========  ============  ===========  ==============
Trial  Stage   Setup ns     Hold ns     Overflow   Skew ns       Insertion    Bound misses
=====  ======  ===========  ==========  =========  ============  ===========  ==============
run    grt     +0.015       +0.030      0          1.043         1.977        1 (408 fF)
t4     grt     +0.004       +0.030      0          1.149         1.981        1 (409 fF)
t5     grt     +0.017       +0.030      0          0.711         1.934        1 (408 fF)
t6     grt     +0.028       +0.033      0          0.683         1.978        1 (363 fF)
=====  ======  ===========  ==========  =========  ============  ===========  ==============

Skew and insertion are the registers' at the slow corner, the insertion a mean.

=====  ======  ===========  ==========  =========  ==============  ===========
Trial  Stage   Setup ns     Hold ns     Overflow   Clock buf. mW   Total mW
=====  ======  ===========  ==========  =========  ==============  ===========
t0     cts     +0.210       +0.050                 15.87           88.93
t1     grt     -0.015       +0.033      0          9.95 by name
t2     cts     +0.153       +0.043                 9.15            81.83
t2     grt     +0.011       +0.031      0
t3     cts     +0.179       +0.046                 9.11            79.04
=====  ======  ===========  ==========  =========  ==============  ===========

Second round, t7 to t9
----------------------

The next trials took the release-2.0 run's placement (same RTL and synthesis as 4b0ca31) to the
global routes, each on its own build folder with 4 threads, and read the register arrivals by
the clock gate above each register. t7 added the trunk's middle buffer halfway between the
port's buffer and the root and stopped splitting the trunk. The port's copy at 408 fF was gone,
but the middle buffer drove 301 fF against its bound of 300 fF, and the skew of 0.723 ns ran
from the lane A threshold gate's 40 registers at 1.524 ns to the MBIST gate's at 2.247 ns.

t8 tried three changes on top. In t8a the middle buffer took the site along the trunk at which
the larger of the two buffers' loads is least, the MBIST subtree was sized to 0.08 ns at every
level, and clock gates could also take a parent at their own level. Skew fell to 0.478 ns, but
the mean insertion rose to 1.953 ns and the clock tree stage inserted 760 hold buffers. t8b
dropped the own-level parents: skew 0.456 ns, insertion 1.939 ns, 674 hold buffers, and a level
5 buffer at 406 fF against its bound of 400 fF, since the balance had hung the lane A realign
gate on it from 1,300 um away. t8c held a gate's parents within two fifths of the core. That
tree is the one committed (7067da5).

::

   sample_clk   registers    4322    1.706    1.897    2.110    0.404    0.161
   sample_clk drivers above their load bound: 0 of 991; largest loads: sample_clk_root_buffer
   351 fF (bound 400), u_mbist_u_engine_gate_u_cell_clock_top_buffer 326 fF (bound 400),
   sample_clk_macro_buffer 256 fF (bound 400), sample_clk_trunk_middle_buffer 247 fF (bound 300)

t8c's global routes read setup -0.449 ns on one path, from ``u_lane_b.residual0[3]`` to
``u_lane_b.u_envelope.square0[17]``, whose last net joins two cells 60 um apart and held 115 fF,
a detour. Trial rt ran the new routing stage (a1a750d) on t8c's clock tree stage: the same path
read -0.197 ns, and every other endpoint +0.01 ns or better.

t7 went on through detailed routing and the ECO with ``ECO_ESTIMATES=1``, with the routing stage
of the release-2.0 run. Its first extraction read -0.103 ns against +0.007 ns on global routes,
with 25 electrical pins. Round 1 repaired to +0.056 ns and read +0.020 ns extracted, with 166
changed nets at 12.69 pF estimated and 12.83 pF extracted, in 1,791 s. Round 2 read +0.019 ns and
hold +0.009 ns with no electrical pin, 2,880 s for the ECO in all. Its final extraction read mean
insertion 1.958 ns and skew 0.791 ns against 1.909 ns and 0.723 ns on its global routes.

A copy of the release-2.0 run's routed layout took the ECO again with ``ECO_ESTIMATES=1``:

::

   eco: 5_route setup -1.002 ns, hold 0.009 ns, 29 slew, capacitance or fanout pins
   eco: 6_eco_1_repaired1 setup 0.006 ns, hold 0.009 ns, 0 slew, capacitance or fanout pins
   eco: 191 changed nets, wire 15.734 pF estimated and 16.408 pF extracted at the slow corner
   eco: 6_eco_1 setup -0.192 ns, hold 0.002 ns, 2 slew, capacitance or fanout pins
   eco: 6_eco_2_repaired1 setup 0.100 ns, hold 0.002 ns, 0 slew, capacitance or fanout pins
   eco: 6_eco_2 setup 0.098 ns, hold 0.002 ns, 0 slew, capacitance or fanout pins

Trial t9 was the required trial of the head with every fix but the last routing-stage change: a
fresh clone of c764856, ``make build/radio_trigger/6_final.odb THREADS=8`` from synthesis with
``build/`` linked to an empty folder, then ``make signoff`` on the result. It has the designed
trunk, the 18.9 um grid, the new routing stage, ``ECO_ESTIMATES=1`` and the RTL with the window
and dead-time copies (4,453 registers on ``sample_clk``).

::

   clock_tree: trunk's middle buffer at (751.0, 909.0) um, 283 fF, the port's buffer 158 fF
   [INFO RSZ-0032] Inserted 379 hold buffers.
   power_estimate: total 78.596 mW (placement estimates, estimate)
   on global routes
   worst slack max -0.215
   worst slack min 0.031
   sample_clk   registers    4453    1.672    1.929    2.081    0.409    0.161
   sample_clk drivers above their load bound: 0 of 1016; largest loads: sample_clk_root_buffer
   357 fF (bound 400), sample_clk_trunk_middle_buffer 269 fF (bound 300)
   eco: 5_route setup -0.063 ns, hold 0.044 ns, 8 slew, capacitance or fanout pins
   eco: 6_eco_1_repaired1 setup 0.007 ns, hold 0.044 ns, 0 slew, capacitance or fanout pins
   eco: 95 changed nets, wire 5.920 pF estimated and 6.305 pF extracted at the slow corner
   eco: 6_eco_1 setup 0.003 ns, hold 0.056 ns, 1 slew, capacitance or fanout pins
   eco: 6_eco_2_repaired1 setup 0.003 ns, hold 0.056 ns, 0 slew, capacitance or fanout pins
   eco: 6_eco_2 setup -0.004 ns, hold 0.057 ns, 0 slew, capacitance or fanout pins

The power estimate at the clock tree stage read 78.60 mW, under the bar of 79 mW. Global routing
had no overflow. The worst setup paths on global routes ran from ``u_lane_b.residual1[3]`` and
``[1]`` into the envelope's ``square1`` registers (-0.21 and -0.16 ns), the same kind of path as
t8c's. The first extraction read 0.152 ns better than the global routes, and round 1 of the ECO
read +0.003 ns extracted against its own +0.007 ns. Its first extraction read the register skew
at 0.496 ns and the mean insertion at 1.982 ns, 0.087 ns and 0.053 ns above its global routes.

Round 3 ended at +0.040 ns with hold +0.057 ns and no electrical pin, the ECO in 3,627 s, and the
fix stage found nothing to repair. On t9's final extraction the register skew read 0.494 ns and
the mean insertion 1.982 ns at the slow corner (targets 0.8 and 2.0 ns), and ``make gate-slack``
timed the enable of each of the 25 clock gates in func, mbist and shift at both corners. The
table gives each gate's worst over the three modes, in ns.

=========================================================================  ==========  =========  ==========  =========
Gate                                                                       Setup slow  Hold slow  Setup fast  Hold fast
=========================================================================  ==========  =========  ==========  =========
``u_apb_bridge.u_response_gate.u_cell``                                         6.506      1.146       7.479      0.419
``u_coincidence.u_history_gate.u_cell``                                         3.910      1.513       6.527      0.558
``u_coincidence.u_window_gate.u_cell``                                          5.896      1.362       7.200      0.504
``u_event_queue.u_memory.u_capture_gate.u_cell``                                6.512      1.114       7.462      0.379
``u_lane_a.u_delay.u_pipeline_gate.u_cell``                                     3.002      2.316       6.178      0.835
``u_lane_a.u_delay.u_realign_gate.u_cell``                                      2.657      2.589       6.064      0.913
``u_lane_a.u_predictor.u_coefficient_gate.u_cell``                              2.424      2.325       6.027      0.800
``u_lane_a.u_threshold_gate.u_cell``                                            5.869      1.311       7.204      0.471
``u_lane_a.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell``       6.625      1.112       7.491      0.416
``u_lane_a.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell``       6.556      1.222       7.483      0.439
``u_lane_a.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell``       6.520      1.142       7.458      0.397
``u_lane_a.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell``       6.125      1.628       7.349      0.574
``u_lane_a.u_trace.u_delay_gate.u_cell``                                        3.830      2.402       6.437      0.927
``u_lane_b.u_delay.u_pipeline_gate.u_cell``                                     2.014      2.991       5.857      1.022
``u_lane_b.u_delay.u_realign_gate.u_cell``                                      2.441      2.664       5.990      0.917
``u_lane_b.u_predictor.u_coefficient_gate.u_cell``                              2.647      2.055       6.142      0.656
``u_lane_b.u_threshold_gate.u_cell``                                            5.868      1.312       7.203      0.472
``u_lane_b.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell``       6.575      1.034       7.494      0.335
``u_lane_b.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell``       6.403      1.209       7.395      0.433
``u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell``       6.394      1.292       7.456      0.417
``u_lane_b.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell``       6.434      1.198       7.437      0.400
``u_lane_b.u_trace.u_delay_gate.u_cell``                                        3.338      2.778       6.188      1.102
``u_mbist.u_engine_gate.u_cell``                                                4.070      2.533       6.533      0.910
``u_readout.u_clock_gate.u_cell``                                               2.712      2.283       6.077      0.825
``u_register_file.u_config_gate.u_cell``                                        2.407      3.919       6.260      1.348
=========================================================================  ==========  =========  ==========  =========

t9 kept 379 hold delay cells, all from the clock tree stage, against 640 in release 1.2 and 926
in the release-2.0 run. Each cell was traced through its worst hold path on the final
extraction to the clock gates above its launch and capture registers, with the capture clock's
lead over the launch clock at the fast corner.

===========================================================  ======  ======  ====  ==============
Class                                                        1.2     2.0     t9    Capture later
===========================================================  ======  ======  ====  ==============
Scan data hops                                               372     534     319   0.145 ns
MBIST captures launched under a new gate                     0       218     15    0.182 ns
MBIST captures launched from the free tree                   155     61      0
ADC inputs into the lanes' sample registers                  0       45      29    0.914 ns
Macro data pins                                              107     56      0
Other functional inputs                                      6       12      16    0.162 ns
Total                                                        640     926     379   0.150 ns
===========================================================  ======  ======  ====  ==============

The last column is t9's median. Why each class fell was not traced register by register.

``make signoff`` on t9 then built the GDS and the views (runs/trial-t9.png) and ran sign-off
and the own checks. Sign-off passed 27 checks, DRC (3 of 3, 1,973 s) and LVS among them, and
failed on two that a trial cannot pass: slack, whose 60 items all passed but whose pending row
for the release-2.0 run's setup miss had nothing left to fail, and record, whose figures differ
from the release-2.0 run's recorded ones.

::

   fail pending/*: nothing fails under the pending row radio_trigger:slack: remove the row
   figures: ... power_mw=77.743 period_ns=8.333 setup_slack_ns=0.22494 hold_slack_ns=0.08007
   SIGNOFF FAIL radio_trigger (not signed off): 27 passed; failed: slack, record
   own-checks: PASS

Every own check passed: scan shift through the four chains of 1,132, 1,132, 1,131 and 1,131
flops, MBIST with the stuck-bit run, xcheck, the clock report, the load bounds, current density,
TopMetal2 spacing, the views and the LEF, which equals release 1.2's. The
sign-off power read 77.74 mW, with the clock buffers at 8.57 mW. ``make current-density`` on the
sign-off run's current tables at 1.25 times that power read Via1 38.9% (VDD) and 39.4% (VSS) at
worst, against 61.3% and 82.9% in the release-2.0 run at 25.2 um, and no other layer above 35.9%.

Trial t10 took t9's placement with level 2 of the tree sized to 0.12 ns, to the global routes.
Its clock tree stage inserted 340 hold buffers, and its estimate read 78.81 mW, 0.21 mW above
t9's. A first try at 0.08 ns read 79.41 mW, above the bar of 79 mW.

=====  ======  ===========  ==========  =========  ============  ===========  ==============  ========
Trial  Stage   Setup ns     Hold ns     Overflow   Skew ns       Insertion    Bound misses    Est. mW
=====  ======  ===========  ==========  =========  ============  ===========  ==============  ========
t7     grt     +0.007       +0.030      0          0.723         1.909        1 (301 fF)
t7     final   +0.019       +0.009                 0.791         1.958
t8a    grt     +0.003       +0.032      0          0.478         1.953        0
t8b    grt     +0.003       +0.032      0          0.456         1.939        1 (406 fF)
t8c    grt     -0.449       +0.037      0          0.404         1.897        0
rt     grt     -0.197       +0.037      0
t9     grt     -0.215       +0.031      0          0.409         1.929        0               78.60
t9     route   -0.063       +0.044                 0.496         1.982
t9     final   +0.040       +0.057                 0.494         1.982
t10    grt     -0.235       +0.031      0          0.372         1.890        0               78.81
w4     cts     -0.134       +0.049
w4     grt     +0.006       +0.037      0          0.593         1.936        1 (461 fF)
t11    cts     +0.040       +0.050
t11    grt     +0.002       +0.030      0          0.397         1.901        0
=====  ======  ===========  ==========  =========  ============  ===========  ==============  ========

Setup and hold are the flow's own figures at each stage, and "final" is the ECO's last
extraction. Trial rt3 ran the last routing stage (5e19b46) on t9's clock tree stage: no
electrical pin on global routes at -0.215 ns, and its first extraction read -0.020 ns with 5
electrical pins (three trace macro ``A_DIN`` pins at 0.60 to 0.62 ns on coupled nets, two fanout
pins from diodes added after detailed routing).

Mended RTL, t11
---------------

The RTL of release 2.0 then took three mends (design review, rows K1 to K3), and the whole runs
of it were started from fresh clones. In the first, at ee5fa83, the clock tree stage's
``repair_timing`` strung 70 buf_1 rebuffer cells in series on a lane B power-estimate path, about
5 ns in all. The stage ended at -1.496 ns and the first repair round on global routes at
-1.614 ns, and the run was stopped there. ``remove_rebuffer_chains`` (flow/eco_procs.tcl) now
takes out every chain of three or more rebuffer cells after each setup repair, and the net is
repaired again without buffering. On a copy of that stage's database the removal read -0.377 ns,
and repair without buffering -0.262 ns. The second run was stopped after its clock tree stage
(53 chained cells removed, -0.258 ns), when the stop test found that the DELAY and PRETRIG copies
missed a start at the edge at which the path stops.

The third run, w4 at 4b88788, reached -0.134 ns after the clock tree stage and +0.006 ns on global
routes, but the balance after the split had hung five loads back on the root, which drove 461 fF
against its bound of 400 fF while each of its three copies drove one node. The run went on to
sign-off for its figures. Trial t11 took w4's placement through the clock tree stage with the
root's loads shared among its four buffers (9aa7380), and to global routes on 4 threads.

::

   clock_tree: 5 nodes moved among the root's 4 buffers, loads 276 245 233 236 fF
   sample_clk   registers    4459    1.672    1.901    2.069    0.397    0.159
   sample_clk drivers above their load bound: 0 of 1054; largest loads: sample_clk_macro_buffer
   362 fF (bound 400), u_mbist_u_engine_gate_u_cell_clock_top_buffer 360 fF (bound 400),
   sample_clk_tree_level6_2_split_buffer 333 fF (bound 400), sample_clk_trunk_middle_buffer
   288 fF (bound 300), sample_clk_root_split_1_buffer 255 fF (bound 400)

The stage inserted 430 hold buffers (w4: 457). On global routes the skew read 0.397 ns and the
mean insertion 1.901 ns, inside the plan's bars of 0.71 and 1.928 ns, with no driver above its
bound. t11 was stopped after its global routes, and the release candidate's whole run started
from 9aa7380.
