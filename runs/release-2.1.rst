Release 2.1 run
===============

This run built release 2.1 from a fresh clone at 8d80a2f, with ``build/`` linked to an empty
folder, in one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release \
     RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals

8d80a2f is release 2.0 (9aa7380) with one RTL mend (design review, row K4): the MBIST
controller's clock gate enable now also holds off a start of the path, so a run is pending from
the edge at which its request is taken. Flow, constraints and the sign-off configuration are
release 2.0's. Nothing was edited by hand in the clone.

The run gave release 2.1. The record run wrote the run's figures, and the release run ended in
**SIGNOFF PASS** with 29 checks passed. Every one of the project's own checks passed, and ``make
signoff`` ended in PASS. The workload's power came to 78.00 mW against the goal of 80 mW, setup to
+0.100 ns and hold to +0.064 ns.

.. image:: release-2.1.png
   :width: 600

Stages
------

Run times on 8 threads: synthesis 68 s, placement 378 s, clock tree 462 s, routing 3,257 s, ECO
3,894 s in two rounds, fix 234 s. Synthesis gave 39,322 cells with 25 clock gates, 15 fewer than
release 2.0, and the same 4,532 flops.

The clock tree stage sized the tree's buffers to 533 buf_2, 261 buf_4, 104 buf_8 and 69 buf_16.
Its hold repair inserted 369 buffers, and the stage ended at setup +0.024 ns and hold +0.050 ns.
Global routing had no overflow. Its two setup rounds took the worst path, into lane B's
envelope square (``u_lane_b.u_envelope.square1[15]``), from -0.594 to -0.206 ns, and the stage read setup -0.205 ns and hold +0.041 ns on the global routes. The clock
report on them passed:

::

   sample_clk   registers    4459    1.719    1.885    2.019    0.301    0.167
   sample_clk drivers above their load bound: 0 of 1002; largest loads:
   u_mbist_u_engine_gate_u_cell_clock_top_buffer 312 fF (bound 400),
   sample_clk_tree_level5_2_split_buffer 289 fF (bound 400), sample_clk_trunk_middle_buffer
   271 fF (bound 300)

Detailed routing ended with no marker. The first extraction read setup +0.002 ns, better than the
global routes, with three electrical pins: two trace macro ``A_DIN`` pins at their 0.60 ns slew
limit and one buffer (``place13711``) driving 10 loads against the fanout limit of 8.

ECO
---

The ECO needed two rounds. In the first, the fanout split and ``repair_design`` on the changed
nets inserted 30 buffers in 38 nets, the start net among the changed nets, and the round's
extraction read -0.662 ns on a start path:

::

   eco: 5_route setup 0.002 ns, hold 0.044 ns, 3 slew, capacitance or fanout pins
   eco: 6_eco_1 setup -0.662 ns, hold 0.042 ns, 3 slew, capacitance or fanout pins
   eco: 6_eco_2 setup 0.004 ns, hold 0.043 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair

That path ran from ``u_mbist.enable_startup[2]`` through the MBIST request, the phase decode and
the new start hold, five gate levels in 1.8 ns, and then through a tree of mostly buf_1 repair
buffers at up to 1.15 ns of slew (4.3 ns) to the start clear of ``u_lane_a.delayed1[4]``. On the
first extraction the same path had +0.10 ns. The second round repaired setup on the extraction
and split three nets again, and ended at +0.004 ns with no electrical pin. Round one took 2,723 s
and round two 911 s.

A variant of the RTL that loads the hold into a register, from the next MBIST_START pulse, the
request and the phase, was started as a second whole run beside the ECO's second round. It was
stopped in routing once this run had passed, gave no figure, and is not in the tree.

Sign-off
--------

The record run (``--record --only`` the checks listed) wrote 15 figures to runs/signoff.csv,
among them ``power_mw=78.0025``, ``setup_slack_ns=0.099637`` and ``hold_slack_ns=0.0639``. The
worst setup path ran from ``access_addr[1]`` to ``u_apb_bridge.rdata_hold[8]``, in every mode.
The release run then printed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 414 s
   PASS  slack        60 of 60 items passed, 417 s
   PASS  clocks       24 of 24 items passed, 640 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  mutants      2 of 2 items passed, 1057 s
           note: survivor 17 (all): rtl/sync_2ff.sv:12: u_apb_bridge.u_request_sync.stage1 is never reset
           note: survivor 99 (control): rtl/mbist.sv:123: '~enable_startup[2]' stuck at 1 in ...
           note: survivor 103 (control): rtl/coincidence.sv:377: u_coincidence.lost_pulse is never reset
   PASS  lvs          12 of 12 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1337 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The survivors are release 2.0's. The lock check reads N/A in a clone. Sign-off's static drop was
2.56 mV on VDD at ``sample_clk_root_split_1_buffer`` and 2.37 mV on VSS at
``sample_clk_macro_buffer``, 0.21% and 0.20% at the workload's power.

Own checks
----------

Every own check passed: scan shift through four chains of 1,133 flops on the final netlist, MBIST
on the final netlist (all 11 macros in 5,217 clocks, and the stuck-bit run failing that macro
alone), xcheck, the clock report at both corners, the load bounds on global routes, current density, TopMetal2
spacing, the views in both tools, and the LEF, which equals release 1.2's.

::

   sample_clk   registers    4459    1.800    1.971    2.153    0.353    0.168     (slow, extracted)
   sample_clk   registers    4459    0.820    0.885    0.961    0.141    0.069     (fast, extracted)
   Via1       VDD     42.8%  (1420.99, 234.36) 6.18 uA per cut, 8 resistors on 11 cuts
   Via1       VSS     50.9%  (1224.61, 706.86) 7.35 uA per cut, 6 resistors on 11 cuts
   current_density: PASS: every segment and via within 70% of the DC limit at 1.25 times the power
   lef-check: PASS, the LEF equals release 1.2's
   own-checks: PASS
   make signoff: PASS

The mean insertion rose 0.086 ns from the global routes to the final extraction and stayed
0.029 ns under the target. The Via1 stack that stood at 69.2% in release 2.0 is not the busiest
now. The busiest, on VSS at (1224.61, 706.86) um, is at 50.9%.

The run against release 2.0, with power from sign-off's power run (``make power-table``) and
the tree from the clock report:

=======================  ===============  ===============
Figure                   Release 2.0      This run
=======================  ===============  ===============
Workload power           77.91 mW         78.00 mW
Lanes A and B            16.66, 16.98 mW  16.96, 16.94 mW
Clock trees (consumer)   8.83 mW          8.83 mW
Readout and control      7.15 mW          6.98 mW
Clock buffers            1,045            993
Hold delay cells         433              369
Setup, slow              +0.395 ns        +0.100 ns
Hold, fast               +0.055 ns        +0.064 ns
Register skew, slow      0.363 ns         0.353 ns
Mean insertion, slow     1.977 ns         1.971 ns
Largest load over bound  none             none
Current density, worst   Via1 69.2%       Via1 50.9%
=======================  ===============  ===============

Clock gates
-----------

``make gate-slack`` on the final layout gave the enable's setup and hold slack of every one of
the 25 clock gates in every mode at both corners. The func figures are below, in ns. mbist reads
the same for every gate, and shift the same hold within 1 ps, with setup 2.395 ns at worst.

::

   gate_slack: func slow setup, worst 0.868 ns over 25 gates
   gate_slack: func fast hold, worst 0.313 ns over 25 gates
   gate_slack: mbist slow setup, worst 0.868 ns over 25 gates
   gate_slack: mbist fast hold, worst 0.313 ns over 25 gates
   gate_slack: shift slow setup, worst 2.395 ns over 25 gates
   gate_slack: shift fast hold, worst 0.313 ns over 25 gates

=====================================================================  ==========  ==========  ==========  ==========
Gate                                                                   Setup slow  Hold slow   Setup fast  Hold fast
=====================================================================  ==========  ==========  ==========  ==========
u_apb_bridge.u_response_gate.u_cell                                    6.580       1.108       7.496       0.399
u_coincidence.u_history_gate.u_cell                                    2.950       1.419       6.210       0.526
u_coincidence.u_window_gate.u_cell                                     5.799       1.474       7.185       0.546
u_event_queue.u_memory.u_capture_gate.u_cell                           6.541       1.144       7.434       0.447
u_lane_a.u_delay.u_pipeline_gate.u_cell                                3.744       2.635       6.385       0.959
u_lane_a.u_delay.u_realign_gate.u_cell                                 2.319       2.666       5.981       0.908
u_lane_a.u_predictor.u_coefficient_gate.u_cell                         0.868       2.023       5.519       0.719
u_lane_a.u_threshold_gate.u_cell                                       5.944       1.219       7.225       0.439
u_lane_a.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell  6.829       0.971       7.582       0.355
u_lane_a.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell  6.203       1.421       7.349       0.490
u_lane_a.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell  6.660       0.959       7.526       0.313
u_lane_a.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell  6.223       1.392       7.355       0.477
u_lane_a.u_trace.u_delay_gate.u_cell                                   3.511       2.061       6.417       0.769
u_lane_b.u_delay.u_pipeline_gate.u_cell                                3.370       3.078       6.320       1.086
u_lane_b.u_delay.u_realign_gate.u_cell                                 2.458       2.732       6.041       0.960
u_lane_b.u_predictor.u_coefficient_gate.u_cell                         1.075       1.843       5.615       0.632
u_lane_b.u_threshold_gate.u_cell                                       5.940       1.370       7.253       0.496
u_lane_b.u_trace.g_bank[0].g_stream[0].u_memory.u_capture_gate.u_cell  6.647       1.132       7.504       0.419
u_lane_b.u_trace.g_bank[0].g_stream[1].u_memory.u_capture_gate.u_cell  6.339       1.443       7.413       0.509
u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_capture_gate.u_cell  6.465       1.331       7.458       0.473
u_lane_b.u_trace.g_bank[1].g_stream[1].u_memory.u_capture_gate.u_cell  6.758       0.992       7.551       0.358
u_lane_b.u_trace.u_delay_gate.u_cell                                   3.392       2.161       6.392       0.783
u_mbist.u_engine_gate.u_cell                                           4.316       2.203       6.649       0.827
u_readout.u_clock_gate.u_cell                                          2.052       2.208       5.875       0.791
u_register_file.u_config_gate.u_cell                                   2.395       4.073       6.201       1.425
=====================================================================  ==========  ==========  ==========  ==========

Not checked
-----------

The deck's density rules and the kit's extra rules were not run. The typical corner's clock slew
was not reported. The power rows rest on the typical corner and the macros' Liberty models. Setup
keeps 0.100 ns, a quarter of release 2.0's margin, on a path from ``access_addr[1]`` to
``u_apb_bridge.rdata_hold[8]``, and the ECO's first round showed how the start path's small
repair buffers can take the margin away.
