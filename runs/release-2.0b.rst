Release 2.0b run
================

This run built release 2.0 from a fresh clone at 9aa7380, with ``build/`` linked to an empty
folder, in one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release \
     RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals

9aa7380 holds the second round's fixes (design review, rows J1 to J7), the three RTL mends (rows
K1 to K3), the removal of rebuffer chains after each setup repair and the root's loads shared
with its copies. The whole runs of the mended RTL that were started before it, and trial t11 on
which the last change was judged, are recorded in runs/power-trials.rst (Mended RTL, t11).
Nothing was edited by hand in the clone.

The run gave release 2.0. The record run wrote the run's figures, and the release run ended in
**SIGNOFF PASS** with 29 checks passed, DRC, LVS, slack, crossings and equivalence among them.
Every one of the project's own checks passed, and ``make signoff`` ended in PASS. The workload's
power came to 77.91 mW against the goal of 80 mW, setup to +0.395 ns and hold to +0.055 ns.

.. image:: release-2.0b.png
   :width: 600

Stages
------

Run times on 8 threads: synthesis 80 s, placement 399 s, clock tree 448 s, routing 3,368 s, ECO
1,505 s in one round, fix 222 s. Routing and the ECO ran beside another whole run for most of
their time. Synthesis gave 39,337 cells with 25 clock gates.

The clock tree stage sized the tree's buffers to 603 buf_2, 245 buf_4, 100 buf_8 and 70 buf_16,
built 732 leaves at 6.19 registers each, and shared the root's loads among its four buffers:

::

   clock_tree: trunk's middle buffer at (751.0, 909.0) um, 302 fF, the port's buffer 158 fF
   clock_tree: 5 nodes moved among the root's 4 buffers, loads 276 245 233 236 fF

No rebuffer chain was left by its setup repair. Its hold repair inserted 430 buffers, and the
stage ended at setup +0.040 ns and hold +0.050 ns. Global routing had no overflow and read setup
+0.002 ns and hold +0.030 ns. The routing stage's clock report on the global routes passed:

::

   sample_clk   registers    4459    1.672    1.901    2.069    0.397    0.159
   sample_clk drivers above their load bound: 0 of 1054; largest loads: sample_clk_macro_buffer
   362 fF (bound 400), u_mbist_u_engine_gate_u_cell_clock_top_buffer 360 fF (bound 400),
   sample_clk_tree_level6_2_split_buffer 333 fF (bound 400), sample_clk_trunk_middle_buffer
   288 fF (bound 300), sample_clk_root_split_1_buffer 255 fF (bound 400)

Detailed routing ended with no marker. The first extraction read setup 0.172 ns worse than the
global routes, within the 0.2 ns bar of row J1, with four electrical pins: one trace macro
``A_DIN`` pin at its 0.60 ns slew limit and three nets above the fanout limit of 8 (12 to 14
loads, among them antenna diodes that detailed routing added), which the ECO split.
Its worst path ran from ``u_timestamp.pps_sync`` through the start to a lane B predictor history
register. The ECO converged in one round, whose own figure was +0.069 ns and whose extraction
read +0.166 ns, so its estimate of the changed nets held (row J2):

::

   eco: 5_route setup -0.170 ns, hold 0.014 ns, 4 slew, capacitance or fanout pins
   eco: 94 changed nets, wire 7.801 pF estimated and 8.334 pF extracted at the slow corner
   eco: 6_eco_1 setup 0.166 ns, hold 0.023 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair

Sign-off
--------

The record run (``--record --only`` the checks listed) wrote 15 figures to runs/signoff.csv,
among them ``power_mw=77.911``, ``setup_slack_ns=0.39485`` and ``hold_slack_ns=0.055066``. The
release run then printed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  electrical   28 of 28 items passed, 344 s
   PASS  slack        60 of 60 items passed, 347 s
   PASS  crossings    10 of 10 items passed, 389 s
   PASS  clocks       24 of 24 items passed, 510 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 986 s
           note: survivor 17 (all): rtl/sync_2ff.sv:12: u_apb_bridge.u_request_sync.stage1 is never reset
           note: survivor 99 (control): rtl/mbist.sv:122: '~enable_startup[2]' stuck at 1 in ...
           note: survivor 103 (control): rtl/coincidence.sv:377: u_coincidence.lost_pulse is never reset
   PASS  lvs          12 of 12 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1211 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Survivor 99, the MBIST pin's startup mask held off, is the mend of row K2, which the locked
testbench does not reach; ``make reset-edge-check`` fails on the RTL without it. Survivors 17 and
103 are those of every earlier run (design review D7). The lock check reads N/A in a clone.

Own checks
----------

Every own check passed: scan shift through four chains of 1,133 flops on the final netlist, MBIST
on the final netlist (all 11 macros in 5,217 clocks, and the stuck-bit run failing that macro
alone), xcheck, the clock report at both corners, the load bounds on global routes, current
density, TopMetal2 spacing, the views in both tools, and the LEF, which equals release 1.2's.

::

   sample_clk   registers    4459    1.797    1.977    2.160    0.363    0.172     (slow, extracted)
   sample_clk   registers    4459    0.808    0.894    0.966    0.158    0.070     (fast, extracted)
   Via1       VDD     45.0%  (816.70, 347.76) 6.50 uA per cut, 6 resistors on 11 cuts
   Via1       VSS     69.2%  (1396.02, 449.82) 10.00 uA per cut, 7 resistors on 11 cuts
   current_density: PASS: every segment and via within 70% of the DC limit at 1.25 times the power
   lef-check: PASS, the LEF equals release 1.2's
   own-checks: PASS
   make signoff: PASS

The mean insertion rose 0.076 ns from the global routes to the final extraction (trial t9:
0.053 ns), and stayed 0.023 ns under the target. The busiest Via1 stack, on VSS at
(1396.02, 449.82) um, stands 0.8 points under the 70% bar, where row J5 aimed at 65%. Which
driver loads it was not traced. Sign-off's static drop was 2.59 mV on VDD and 2.39 mV on VSS at
the workload's power (0.22% and 0.20%).

The run against release 1.2 and the first release-2.0 run, with power from sign-off's power run
(``make power-table``) and the tree from the clock report:

=======================  ===============  ===============  ===============
Figure                   Release 1.2      Release-2.0 run  This run
=======================  ===============  ===============  ===============
Workload power           87.89 mW         77.69 mW         77.91 mW
Lanes A and B            18.06, 17.68 mW  16.39, 17.04 mW  16.66, 16.98 mW
Clock trees (consumer)   15.62 mW         8.70 mW          8.83 mW
Clock buffers            938              995              1,045
Hold delay cells         640              925              433
Setup, slow              +0.138 ns        -0.146 ns        +0.395 ns
Hold, fast               +0.051 ns        +0.032 ns        +0.055 ns
Register skew, slow      0.580 ns         1.095 ns         0.363 ns
Mean insertion, slow     1.738 ns         2.019 ns         1.977 ns
Largest load over bound  none             408 fF           none
Current density, worst   Via1 67.9%       Via1 82.9%       Via1 69.2%
=======================  ===============  ===============  ===============

Clock gates
-----------

``make gate-slack`` on the final layout gave the enable's setup and hold slack of every one of
the 25 clock gates in every mode at both corners. The func figures are below, in ns. mbist reads
the same for every gate, and shift the same hold within 1 ps, with setup 3.703 ns at worst.

::

   gate_slack: func slow setup, worst 1.700 ns over 25 gates
   gate_slack: func fast hold, worst 0.330 ns over 25 gates
   gate_slack: mbist slow setup, worst 1.700 ns over 25 gates
   gate_slack: mbist fast hold, worst 0.330 ns over 25 gates
   gate_slack: shift slow setup, worst 3.703 ns over 25 gates
   gate_slack: shift fast hold, worst 0.331 ns over 25 gates

=====================================================================  ==========  =========  ==========  =========
Gate                                                                   Setup slow  Hold slow  Setup fast  Hold fast
=====================================================================  ==========  =========  ==========  =========
u_apb_bridge.u_response_gate.u_cell                                    6.691       1.005      7.537       0.364
u_coincidence.u_history_gate.u_cell                                    3.671       1.378      6.431       0.502
u_coincidence.u_window_gate.u_cell                                     5.787       1.507      7.179       0.564
u_event_queue.u_memory.u_capture_gate.u_cell                           6.485       1.126      7.401       0.429
u_lane_a.u_delay.u_pipeline_gate.u_cell                                4.361       1.894      6.673       0.674
u_lane_a.u_delay.u_realign_gate.u_cell                                 3.275       1.657      6.337       0.580
u_lane_a.u_predictor.u_coefficient_gate.u_cell                         3.145       2.493      6.301       0.832
u_lane_a.u_threshold_gate.u_cell                                       5.921       1.342      7.241       0.486
u_lane_a.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell  6.882       0.886      7.592       0.330
u_lane_a.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell  6.537       1.249      7.479       0.447
u_lane_a.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell  6.612       1.144      7.498       0.413
u_lane_a.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell  6.471       1.288      7.451       0.467
u_lane_a.u_trace.u_delay_gate.u_cell                                   1.976       2.703      5.840       1.063
u_lane_b.u_delay.u_pipeline_gate.u_cell                                3.908       2.287      6.470       0.845
u_lane_b.u_delay.u_realign_gate.u_cell                                 1.700       2.927      5.790       0.974
u_lane_b.u_predictor.u_coefficient_gate.u_cell                         3.245       2.380      6.335       0.790
u_lane_b.u_threshold_gate.u_cell                                       5.919       1.344      7.239       0.487
u_lane_b.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell  6.752       0.998      7.544       0.366
u_lane_b.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell  6.602       1.149      7.477       0.434
u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell  6.502       1.116      7.478       0.349
u_lane_b.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell  6.506       1.250      7.465       0.444
u_lane_b.u_trace.u_delay_gate.u_cell                                   2.049       2.572      5.935       0.952
u_mbist.u_engine_gate.u_cell                                           3.224       2.777      6.277       0.998
u_readout.u_clock_gate.u_cell                                          3.146       2.136      6.225       0.757
u_register_file.u_config_gate.u_cell                                   3.703       3.543      6.663       1.210
=====================================================================  ==========  =========  ==========  =========

Not checked
-----------

The deck's density rules and the kit's extra rules were not run. The typical corner's clock slew
was not reported. The Via1 stack with the least margin was not traced to its driver. The power
rows rest on the typical corner and the macros' Liberty models.
