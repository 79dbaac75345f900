Release 1.1 run
===============

This run rebuilt radio_trigger from a fresh clone of commit df5a523 with ``build/`` linked to
an empty folder, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, in the background and
without a stop. It carries the fixes of the release 1.0 review (doc/design_review.rst, E1 to
E6): the grid with 4.4 um core Metal5 and a TopMetal1 pair between each two tapped pairs,
resistance-led layer assignment in global routing, merged leaves and moved port buffers in
the tree, one ECO for every mode, and the ``mbist_stuck`` bench run. Nothing was edited by
hand. The picture was drawn from the final ``6_final.gds`` by ``flow/picture.py``.

Sign-off ended in **SIGNOFF FAIL** on one check, electrical, with 4 slew pins over the limit
on the outputs of two drivers that have no larger size. Of the project's own checks,
current-density missed by one Via1 stack (72.1% against 70%) and the other six passed, the
clock tree among them. Release 1.1 was not made from this run.

.. image:: release-1.1.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst at the fast corner, in the
``func`` constraints with the test pins free. Placement, clock tree and global route rest on
estimated wires, the routed stages on extracted ones. The ECO rows give its measure at the
start of the next round, on the extracted layout of the round before. TNS was not taken at the
routed stages in this run.

============================  ========  ========  ========  ========  =======  ============
Stage                         Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
============================  ========  ========  ========  ========  =======  ============
Placement                     +0.071    0.000     -0.673    0                  1,560,646
Clock tree, repaired          +0.103    0.000     +0.048                       1,602,834
Global route, repaired        +0.009    0.000     +0.030    0                  1,605,211
Detailed route, extracted     -0.065              -0.010              0
ECO round 1, extracted        -0.235              +0.034              0
ECO round 2, extracted        +0.015              +0.032              0
ECO round 3, extracted        +0.015              +0.032              0        1,606,127
============================  ========  ========  ========  ========  =======  ============

Worst paths, from each stage's timing reports:

=========================  =====  ======  ============================================  =============================================
Stage                      Check  Slack   Start                                         End
=========================  =====  ======  ============================================  =============================================
Clock tree                 setup  +0.10   coef_b[43]                                    u_lane_b.u_predictor.prediction0[9]
Clock tree                 hold   +0.05   adc_a_sample0[2] (port)                       u_lane_a.sample0[2]
Global route               setup  +0.01   stamp[1]                                      stamp[20]
Global route               hold   +0.03   u_timestamp.pps_delay[3]                      u_readout.header2_data[9] (SCD)
Detailed route, extracted  setup  -0.07   coef_a[39]                                    u_lane_a.u_predictor.prediction0[7]
Detailed route, extracted  hold   -0.01   u_lane_a.sample0[0]                           its delay line's macro A_DIN[0]
ECO round 1, extracted     setup  -0.23   u_lane_b.sample0[2]                           u_lane_b.u_power.energy[13]
=========================  =====  ======  ============================================  =============================================

Global routes read setup 0.074 ns better than the first extraction (+0.009 against -0.065 ns),
where the release 1.0 run lost 0.60 ns. The synchronized 1PPS path that limited that run's
first extraction is no longer among the worst. The ECO measured func, mbist and shift side by
side in every round; shift's worst hold, which the release 1.0 ECO never saw, stood at -0.010
ns at the first extraction and at +0.032 ns after the ECO. Its three rounds took 1,774, 1,805
and 1,097 s on 8 threads. Each detailed route of the ECO routed 3 to 18 leaf clock nets again,
with no marker. Round 1 repaired setup and 25 electrical pins on estimates, but its result read
-0.235 ns when extracted, worst on a lane's power-estimate input, and round 2 brought it to
+0.015 ns.

The ECO ended with 4 slew pins over the limit in every mode, on the outputs of two drivers
that have no larger size, ``_67767_`` (o21ai_1 driving 181 fF of wire at 2.73 ns against 2.51
ns, fed by a buf_1 placement buffer at 1.39 ns of slew) and ``_53482_`` (nand2_2, 2.52 ns).
Every round and the final fix stage tried to upsize them and could not, and ``repair_design``
left them unchanged. The fix stage found nothing else and changed no cell, and sign-off's
routing check on its result passed 6 of 6 items in 320 s. Run times on 8 threads: synthesis
86 s, placement 342 s, clock tree 242 s, routing 2,593 s, ECO 4,948 s, fix 310 s, views about
3 minutes.

Clock tree
----------

The tree has 923 ``sample_clk`` buffers (1,168 in release 1.0) and 7 clock gates, and 15
``apb_clk`` buffers. The tree stage built 389, 98, 25, 7, 3 and 2 buffers on levels 1 to 6 of
the free registers' tree, plus the gates' subtrees, and the two split passes added 23 copies
for drivers above 200 fF (17 and 6). There are 653 leaves with 6.46 registers each (848 with
5.06 in release 1.0): 386 drive 8 registers, 22 drive one and 24 drive two, where the span left
a register with no neighbour that had room. The final netlist holds 752 delay cells, against
984 in release 1.0.

``make clock-report``, by stage from the port (cells by stage: 3, 5, 11, 23, 22, 49, 171, 646):

.. code-block:: text

   stage                     sinks       pins      min     mean      max     skew     slew
   global routes   slow      registers   4219    1.589    1.726    2.074    0.485    0.074
   extracted       slow      registers   4219    1.572    1.751    2.069    0.497    0.083
   extracted       fast      registers   4219    0.708    0.787    0.907    0.200    0.035
   extracted       slow      macros        26    0.895    1.068    1.172    0.277    0.057
   extracted       fast      macros        26    0.394    0.490    0.540    0.146    0.026

Both corners pass every target: mean insertion 1.751 ns against 2.0 and register skew 0.497
ns against 0.8 at the slow corner, pin slew 83 ps slow and 35 ps fast. The latest register is
an MBIST capture flop, ``u_mbist.lane_a_capture[71]``, behind the MBIST engine's clock gate
and its five-level subtree. The skew on global routes (0.485 ns) was within 0.012 ns of the
extracted one. On the workload the clock trees draw 15.57 mW of 87.69 mW (18.38 of
90.69 mW in release 1.0).

Seven clock drivers stand above the 200 fF bound on global routes, all at the top of the tree
or beside the port: ``sample_clk_macro_buffer`` 529 fF (3 loads), ``sample_clk_trunk_split_1``
292 fF, ``sample_clk_root`` 282 fF, ``sample_clk_tree_level5_2_split_1`` 270 fF,
``sample_clk_trunk_split`` 254 fF, ``sample_clk_trunk`` 245 fF and
``sample_clk_tree_level6_1_split`` 207 fF. The first is the one that limits current density
(below).

First sign-off
--------------

``signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8 --record`` on the
fix stage's result:

.. code-block:: text

   PASS  slack        60 of 60     PASS  clocks       24 of 24     FAIL  electrical   25 of 28
   PASS  routing      6 of 6       PASS  drc          3 of 3       PASS  lvs          12 of 12
   PASS  antenna      1 of 1       PASS  parasitics   3 of 3       PASS  ir           2 of 2
   PASS  power        4 of 4       PASS  equiv        6 of 6       PASS  gatesim      24 of 24
   PASS  mutants      2 of 2       PASS  coverage     3 of 3       PASS  bench        16 of 16
   FAIL  electrical   slew/{func,mbist,shift}/slow: 4 pins over; worst _67769_/A2 2.727 ns
                      and _67767_/Y 2.725 ns (at most 2.507)
   figures: synth_cells=38930 die_area_um2=2.7706e+06 power_mw=87.685 setup_slack_ns=0.2473
            hold_slack_ns=0.053972 core_aspect=1.4981 bench_event_clocks=2050
   SIGNOFF FAIL radio_trigger (not signed off): 27 passed; failed: electrical; not applicable:
            lock, frozen, rebuilt, levels, faults, record

Sign-off took about an hour, 3,404 s of it in DRC, whose note says that the deck's density
rules were not run. Its record check wrote the run's figures to runs/signoff.csv although the
run failed. Sign-off's mutants check caught 29 of 30 and 19 of 20 mutants; mutant 29 now falls to the
``mbist_stuck`` run, and 15 and 103 survive as before (doc/design_review.rst, D7). The lock
check has nothing to compare in a clone, which holds no copy of the specification's limits.

Power, drop and current density
-------------------------------

Sign-off's power run on the ``workload`` test (typical corner) gives 87.69 mW.
``scripts/power_split.py`` divides it by consumer:

=====================  =======  =====
Consumer               mW       Share
=====================  =======  =====
Lane A                 17.998   20.5%
Lane B                 17.659   20.1%
Macros                 28.286   32.3%
Clock tree             15.571   17.8%
Readout and control    8.169    9.3%
Total                  87.685
=====================  =======  =====

The static drop at the workload's power is 3.01 mV (0.25%) on VDD, worst at (1173.12, 710.64)
um, and 2.77 mV (0.23%) on VSS, worst at (273.12, 427.14) um, which is 0.31% and 0.29% at 1.25
times the power against 2%. ``scripts/drop_map.py`` drew the map from sign-off's tables.

.. image:: release-1.1-drop.png
   :width: 600

``make current-density`` on the final layout and sign-off's tables, worst of each layer at 1.25
times the power against 70%:

.. code-block:: text

   Via1   VDD  68.3%  (734.63, 1126.44)    Via1   VSS  72.1%  (40.10, 963.90)
   Via2   VDD  36.0%                       Via2   VSS  36.0%
   Via4   VDD  31.7%  (1818.18, 1313.52)   Via4   VSS  33.3%  (1049.58, 1125.48)
   TopVia1 VDD 24.4%                       TopVia1 VSS 23.9%
   Metal1 to TopMetal2 at most 18.9%
   current_density: FAIL: 1 segments or vias above 70% of the DC limit at 1.25 times the power

``scripts/supply_trace.py`` traced the ten worst Via4 arrays and Via1 stacks of each rail into
runs/release-1.1-trace.rst, and the same trace of the release 1.0 layout, which chose the grid
(plan, Landings), is in runs/release-1.0-trace.rst. That one was made on a rebuild of the
release 1.0 commit, routed, before its ECO, with that rebuild's sign-off power (90.63 mW against
90.69 mW); its current-density figures equal the release run's to 0.1 point. The stack over
the limit feeds one cell:

.. code-block:: text

   stack (41.58, 963.90) VSS  72.1%  52.4 uA at 1.25x, 11 cuts, 8 resistors
   rail segment 29.0 to 54.2 um: sample_clk_macro_buffer 107.3 uW, the rest filler

The grid estimate on the release layout had put the Via1 figures at 65.8% (VSS) with the old
port buffers and 65.1% at most with the port buffers moved as the tree now places them; on
this run's own placement the macro branch's driver landed alone on a VSS bay and drew 107 uW,
against 77.7 uW in release 1.0, since it drove 529 fF on global routes where it had driven 363
fF. The estimate kept the release tree's loads and could not show that.

Hand-off views, MBIST and scan
------------------------------

``make view-check`` read the LEF and both Liberty views in OpenROAD and in OpenSTA and passed:
``sample_clk`` insertion 0.831 to 1.970 ns (slow) and 0.362 to 0.864 ns (fast), mean arrival
at the registers 1.646 and 0.735 ns. ``make mbist-sim`` ran memory BIST on the final netlist:
49,633 cells with 752 delay cells and the 11 macros' models. The clean run passed all 11
macros, and with read data bit 17 of ``u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro``
stuck at 0 in its model only that macro (bit 8) failed. ``make scan-sim`` shifted all four
chains of the final netlist with no wrong bit, ``make xcheck`` passed and ``make tm2-spacing``
found no close pair. These own checks were run in the run's clone while sign-off was running,
on the same final files, and ``make signoff`` ran them again after sign-off.

Own checks
----------

The project's own checks were run in the clone on the final files: scan-sim, mbist-sim,
xcheck, clock-report, tm2-spacing and view-check passed, and current-density failed on the one
Via1 stack above. ``make signoff`` ran them again after sign-off with the same results,
ending in ``own-checks: FAIL: current-density`` and ``make signoff: FAIL: signoff
own-checks``. Both misses stand in signoff/pending with their causes, and
the fixes committed after this run (af846d5 for the drivers, c019f5b for the macro branch's
driver) have not been through a whole run.
