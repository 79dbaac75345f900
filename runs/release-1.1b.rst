Release 1.1b run
================

This run rebuilt radio_trigger from a fresh clone of commit 2b94268 with ``build/`` linked to
an empty folder, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, in the background and
without a stop. Against the release-1.1 run (runs/release-1.1.rst) it adds two fixes. The ECO
and the fix stage buffer the output of a slew or capacitance violator that has no larger size
(af846d5), and the macro branch's clock driver moves to the centre of its lane buffers
(c019f5b). Nothing was edited by hand. The picture was drawn from the final ``6_final.gds`` by
``flow/picture.py``.

Sign-off ended in **SIGNOFF PASS**, and all seven of the project's own checks passed,
current density and the clock tree among them. Release 1.1 is this run's commit, 2b94268.

.. image:: release-1.1b.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst at the fast corner. Placement,
clock tree and global route rest on estimated wires and the ``func`` constraints. The routed
rows are the ECO's measure of the extracted layout in ``func``, ``mbist`` and ``shift``, worst
of the three, at the start of the next round. TNS is the slow corner's, in ``func``, as each
stage's log gives it.

============================  ========  ========  ========  ========  =======  ============
Stage                         Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
============================  ========  ========  ========  ========  =======  ============
Placement                     +0.071    0.000     -0.673    0                  1,560,646
Clock tree, repaired          +0.103    0.000     +0.050                       1,601,078
Global route, repaired        +0.009    0.000     +0.036    0                  1,603,781
Detailed route, extracted     -0.132    -0.244    +0.024              0
ECO round 1, extracted        -1.219    -9.452    +0.022              0
ECO round 2, extracted        -0.775    -3.041    +0.023              0
ECO round 3, extracted        +0.088    0.000     +0.023              0        1,604,857
============================  ========  ========  ========  ========  =======  ============

Placement is the same as in the release-1.1 run, since netlist, floorplan and placement
settings did not change. Worst paths, from each stage's timing reports:

=========================  =====  ======  ============================================  =============================================
Stage                      Check  Slack   Start                                         End
=========================  =====  ======  ============================================  =============================================
Clock tree                 setup  +0.10   coef_b[43]                                    u_lane_b.u_predictor.prediction0[9]
Clock tree                 hold   +0.05   bist_rdata_a[2]                               u_mbist.lane_a_capture[2]
Global route               setup  +0.01   stamp[1]                                      stamp[20]
Global route               hold   +0.04   u_timestamp.pps_delay[3]                      u_readout.header2_data[9] (SCD)
Detailed route, extracted  setup  -0.13   u_lane_b.sample0[10]                          u_lane_b.u_power.energy[19]
Detailed route, extracted  hold   +0.02   u_lane_a.residual1[11]                        u_lane_a.u_trace.whitened[0][86] (SCD)
ECO round 1, extracted     setup  -1.22   u_lane_b.sample1[7]                           u_lane_b.u_power.energy[19]
ECO round 2, extracted     setup  -0.77   u_lane_b.sample1[7]                           u_lane_b.u_power.energy[19]
ECO round 3, extracted     setup  +0.09   u_lane_b.sample1[9]                           u_lane_b.u_power.energy[38]
ECO round 3, extracted     hold   +0.02   u_lane_a.residual1[11]                        u_lane_a.u_trace.whitened[0][86] (SCD)
=========================  =====  ======  ============================================  =============================================

The first extraction read 0.141 ns worse than global routes, on the lane's power estimate. The
ECO's first round then repaired 18 electrical pins and the setup misses on its own timing to
+0.104 ns, and its result read -1.219 ns once extracted. On the worst path,
``u_lane_b.sample1[7]`` drove 211 fF into ``fanout17136``, a ``sg13g2_buf_1`` that the round
had added, which drove 254 fF of wire at 1.6 ns of slew. The ECO had timed that new net with
no wire at all, since it set no estimate for changed nets and the kit's Liberty has no
wire-load model (design review, F2). Round 2 read +0.083 ns on its own timing and -0.775 ns
extracted, and round 3, which changed 8 nets, read +0.088 ns on both. The rounds took 2,122,
1,481 and 837 s, 4,682 s in all on 8 threads. The fix stage found nothing to repair. Run
times on 8 threads: synthesis 87 s, placement 365 s, clock tree 186 s, routing 2,928 s, ECO
4,682 s, fix 231 s, views about 2.5 minutes, sign-off about an hour, 3,328 s of it in DRC.

Clock tree
----------

The tree has 923 ``sample_clk`` buffers, 7 clock gates and 15 ``apb_clk`` buffers, as in the
release-1.1 run. The two split passes copied 17 and 6 drivers above 200 fF. There are 653 leaves
with 6.46 registers each, and the final netlist holds 640 hold delay cells (752 in the
release-1.1 run).

``make clock-report``, by stage from the port (cells by stage: 3, 5, 11, 22, 22, 48, 166, 653):

.. code-block:: text

   stage                     sinks       pins      min     mean      max     skew     slew
   global routes   slow      registers   4219    1.579    1.721    2.076    0.497    0.074
   extracted       slow      registers   4219    1.546    1.715    2.104    0.558    0.078
   extracted       fast      registers   4219    0.691    0.765    0.927    0.236    0.033
   extracted       slow      macros        26    0.919    1.027    1.088    0.169    0.056
   extracted       fast      macros        26    0.428    0.469    0.497    0.069    0.025

Both corners pass every target: mean insertion 1.715 ns against 2.0 and register skew 0.558
ns against 0.8 at the slow corner, pin slew 78 ps slow and 33 ps fast. The latest register is
an MBIST capture flop, ``u_mbist.lane_a_capture[81]``, behind the MBIST engine's clock gate.
The skew read 0.061 ns more extracted than on global routes, where the release-1.1 run read
0.012 ns more. The root's load, 282 fF on global routes, read 314 fF extracted.

Eight drivers stood above 200 fF on global routes, each under the bound that the plan now sets
for its level (plan, Clock tree): ``sample_clk_macro_buffer`` 366 fF (529 fF in the
release-1.1 run), the root 282 fF, the port's buffer and its copies 254 to 276 fF, and three
upper copies and a level 4 buffer at 210 to 265 fF. Below level 4 the largest load was 195 fF.

Sign-off
--------

``signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8 --record`` on the
fix stage's result:

.. code-block:: text

   PASS  slack        60 of 60     PASS  clocks       24 of 24     PASS  electrical   28 of 28
   PASS  routing      6 of 6       PASS  drc          3 of 3       PASS  lvs          12 of 12
   PASS  antenna      1 of 1       PASS  parasitics   3 of 3       PASS  ir           2 of 2
   PASS  power        4 of 4       PASS  equiv        6 of 6       PASS  gatesim      24 of 24
   PASS  mutants      2 of 2       PASS  coverage     3 of 3       PASS  bench        16 of 16
   PASS  corners      15 of 15     PASS  grid         7 of 7       PASS  sdc          33 of 33
   PASS  macros       15 of 15     PASS  rtl          6 of 6       PASS  goals        5 of 5
   figures: synth_cells=38930 die_area_um2=2.7706e+06 cell_area_um2=7.0372e+05
            wire_length_um=2.5101e+06 power_mw=87.639 setup_slack_ns=0.27897
            hold_slack_ns=0.05572 bench_event_clocks=2050
   SIGNOFF PASS radio_trigger: 28 passed; not applicable: lock, frozen, rebuilt, levels,
            faults, record

DRC took 3,328 s, and its note says that the deck's density rules were not run. Sign-off's
mutants check caught every mutant but 15 and 103, which survive as before (doc/design_review.rst,
D7). The lock check has nothing to compare in a clone, which holds no copy of the
specification's limits. Its record check wrote the run's figures to runs/signoff.csv. Sign-off
gives no TNS, so its row in runs/runs.csv leaves it empty.

Power, drop and current density
-------------------------------

Sign-off's power run on the ``workload`` test (typical corner) gives 87.64 mW.
``scripts/power_split.py`` divides it by consumer:

=====================  =======  =====
Consumer               mW       Share
=====================  =======  =====
Lane A                 17.976   20.5%
Lane B                 17.638   20.1%
Macros                 28.287   32.3%
Clock tree             15.564   17.8%
Readout and control    8.175    9.3%
Total                  87.639
=====================  =======  =====

The static drop at the workload's power is 3.03 mV (0.25%) on VDD, worst at (1173.12, 710.64)
um, and 2.82 mV (0.24%) on VSS, worst at (906.72, 699.30) um, which is 0.32% and 0.29% at 1.25
times the power against 2%. ``scripts/drop_map.py`` drew the map from sign-off's tables.

.. image:: release-1.1b-drop.png
   :width: 600

``make current-density`` on the final layout and sign-off's tables, worst of each layer at 1.25
times the power against 70%:

.. code-block:: text

   Via1   VDD  67.8%  (734.63, 1126.44)    Via1   VSS  62.4%  (190.62, 918.54)
   Via2   VDD  36.1%                       Via2   VSS  35.1%
   Via3   VDD  36.1%                       Via3   VSS  34.6%
   Via4   VDD  31.7%  (1818.18, 1313.52)   Via4   VSS  33.3%  (1049.58, 1125.48)
   TopVia1 VDD 24.3%                       TopVia1 VSS 23.9%
   Metal1 to TopMetal2 at most 20.3%
   current_density: PASS: every segment and via within 70% of the DC limit at 1.25 times the power

``scripts/supply_trace.py`` traced the ten worst Via4 arrays and Via1 stacks of each rail and
the rail current beyond their segments into runs/release-1.1b-trace.rst. The macro branch's
driver now stands at (910, 696) um and draws 85.9 uW, 107.3 uW in the release-1.1 run. Its
stacks read 52.8% (VDD) and 53.9% (VSS). The worst stacks are the grid-fed ones that the
release-1.1 run showed next: the VDD stack at the foot of the north channel, 33.7 uA against
16.8 uA drawn on its own segment, and the VSS stack beside the middle macro row at x = 192.78
um, 28.0 uA against 18.5 uA (plan, Rail stacks).

Hand-off views, MBIST and scan
------------------------------

``make view-check`` read the LEF and both Liberty views in OpenROAD and in OpenSTA and passed:
``sample_clk`` insertion 0.855 to 2.004 ns (slow) and 0.393 to 0.883 ns (fast), mean arrival
at the registers 1.611 and 0.713 ns. ``make mbist-sim`` ran memory BIST on the final netlist
with the 11 macros' models. The clean run passed all 11 macros, and with read data bit 17 of
``u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro`` stuck at 0 in its model only that
macro (bit 8) failed. ``make scan-sim`` shifted all four chains of 1,073 flops in the final
netlist with no wrong bit, ``make xcheck`` passed and ``make tm2-spacing`` found no close pair.

Own checks
----------

The project's own checks were run in the clone on the final files while sign-off's DRC was
still running, and all seven passed: scan-sim, mbist-sim, xcheck, clock-report,
current-density, tm2-spacing and view-check. ``make signoff`` then ran them again after sign-off
with the same results and ended in ``own-checks: PASS`` and ``make signoff: PASS``.

Release run
-----------

After the records were committed, ``signoff run signoff/radio_trigger.toml -D
build=build/radio_trigger -j 8 --release --out <own folder>`` ran once on the same build, in
the run's clone at the record commit with signoff/pending empty:

.. code-block:: text

   PASS  record       17 of 17 (the figures of runs/signoff.csv)
   figures: power_mw=87.639 setup_slack_ns=0.27897 hold_slack_ns=0.05572
   SIGNOFF PASS radio_trigger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every other check gave the same result as in the run. DRC took 1,546 s, and its notes say that
the deck's density rules were not run and that the kit's extra rules were left out, since the
design has over 10,000 cells.
