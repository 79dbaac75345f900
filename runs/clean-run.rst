Clean run
=========

This run rebuilt radio_trigger from a fresh clone with ``build/`` linked to an
empty folder, by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
b979150, which carries every fix of the second closure review. Its first
sign-off found one shift hold miss and three electrical pins that the ECO had
left. It was stopped with its DRC still running, the final fix stage was
committed (e7f3531) and pulled into the clone, and ``make signoff`` resumed
from that stage on the ECO's result. Nothing was edited by hand. The picture
was drawn from the final ``6_final.gds`` by ``flow/picture.py``.

.. image:: clean-run.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the ``func`` constraints with the test pins free. Placement, clock
tree and global route rest on estimated wires, the routed stages on extracted
ones.

============================  ========  ========  ========  ========  =======  ============
Stage                         Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
============================  ========  ========  ========  ========  =======  ============
Placement                     +0.071    0.000     -0.673    0                  1,560,646
Clock tree, repaired          -0.018    -0.018    +0.049                       1,606,982
Global route, repaired        -0.098    -0.941    +0.030    0                  1,616,867
Detailed route, extracted     -0.698    -23.566   -0.061    0         0        1,616,867
ECO round 1, extracted        -0.113    -0.215    +0.003              0
ECO round 2, extracted        +0.009    0.000     -0.000              0
ECO round 3, extracted        +0.011    0.000     +0.021              0        1,618,946
============================  ========  ========  ========  ========  =======  ============

Worst paths, from each stage's timing reports:

=========================  =====  ======  =======================================  =============================================
Stage                      Check  Slack   Start                                    End
=========================  =====  ======  =======================================  =============================================
Clock tree                 setup  -0.02   u_lane_b.u_delay.older1_sample1[1]       u_lane_b.residual1[7]
Clock tree                 hold   +0.05   bist_rdata_b[39]                         u_mbist.lane_b_capture[36] (SCD)
Global route               setup  -0.10   u_lane_b.u_predictor.gradients[0][90]    coef_b[37]
Global route               hold   +0.03   bist_rdata_a[111]                        u_mbist.lane_a_capture[111]
Detailed route, extracted  setup  -0.70   u_timestamp.pps_sync                     u_lane_b.delayed1[6]
Detailed route, extracted  hold   -0.06   env_b1[16]                               push_entry[35]
ECO round 1                setup  -0.11   u_timestamp.pps_sync                     u_lane_b.u_predictor.history[0][83]
ECO round 1                hold   0.00    u_lane_b...g_stream[1].u_memory.din[0]   its macro's A_DIN[0]
ECO round 3                setup  +0.01   u_lane_b.u_delay.older1_sample1[1]       u_lane_b.residual1[7]
ECO round 3                hold   +0.02   entry[37]                                entry[38] (SCD)
=========================  =====  ======  =======================================  =============================================

All are in ``func`` at the slow (setup) and fast (hold) corner. The class
that limits the design is the lane arithmetic from the delay line's outputs
to the residual, and on first extraction the synchronized 1PPS that clears
both lanes' delay pointers, a net across the die. Run times on 8 threads:
synthesis 100 s, placement 351 s, clock tree 219 s, routing 2,649 s, ECO
3,707 s in three rounds, sign-off's routing check on the ECO's result 222 s.

With the calibrated wire estimates (plan, Parasitic estimates) setup fell by
0.60 ns from global route to the first extraction (-0.098 to -0.698 ns),
against 0.67 ns in the closure run (-0.291 to -0.962 ns). The worst extracted
path is a single long net, which no per-layer ratio predicts. Each of the ECO's detailed routes ripped
up and routed again between 7 and 34 leaf clock nets beside its changes, and
sign-off's routing check on its result passed 6 of 6 items.

Clock tree
----------

At the clock tree stage ``make clock-report`` on estimated wires gives
1,168 ``sample_clk`` buffers, 848 leaves with 5.06 registers each, a mean
register insertion of 2.151 ns against 2.0, and a register skew of 0.600 ns
against 0.8. The figures on extracted wires follow below.

``make clock-report`` on the final database with the extracted parasitics:

.. code-block:: text

   clock        buffers  gates  levels  other loads
   sample_clk      1168      7       8            0
   apb_clk           19      0       3            0
   clock        sinks        pins      min     mean      max     skew     slew
   sample_clk   registers    4219    1.665    1.901    2.808    1.143    0.066   (slow)
   sample_clk   registers    4219    0.784    0.905    1.512    0.728    0.029   (fast)
   FAIL sample_clk register skew 1.143 ns above the target of 0.800 ns at the slow corner

The mean insertion and the clock-pin slew meet their targets, and sign-off's
``clocks`` check passed 24 of 24 items. The skew misses. The latest register,
``entry[28]``, is one of the event queue's capture flops that placement holds
beside the macro. Its branch runs through two upper buffers that drive 375
and 372 fF of extracted load for 0.47 and 0.52 ns each, and a leaf with one
register that takes 0.37 ns. At the clock tree stage the latest register
arrived at 2.595 ns on estimated wires, and on extracted wires at 2.808 ns.

First sign-off
--------------

The first sign-off on the ECO's result passed routing, LVS, parasitics,
antenna, equivalence, the RTL and gate simulations, clocks (24 of 24), IR,
power, coverage, mutants (28 of 30, survivors 15, 29 and 103) and every other
check that had ended when it was stopped during DRC. Two failed:

.. code-block:: text

   FAIL  electrical   slow: slew on u_event_queue.u_memory.u_macro/A_DIN[38] 0.65 ns (at most 0.5952),
                      capacitance on rd_data_b[0]$_SDFF_PN0_/Q 318.1 fF and place13825/X 307.6 fF
                      (at most 300), in every mode
   FAIL  slack        hold/shift/fast: -0.156 ns, test_scan_in[2] to push_entry[33]$_DFF_PN0_/SCD,
                      1 of 9,592 endpoints

The ECO repairs in the functional constraints, where the scan inputs have no
input delay, so it never saw the scan input's hold. Its repair_design counted
the three nets as repaired without changing a cell. The final fix stage
(``flow/eco_fix.tcl``) reads the ECO's result in the shift constraints,
upsizes the three drivers and puts one delay cell before the scan data pin.

``scripts/current_density.py`` on the first sign-off's tables, at 1.25 times
the power, against 70%:

.. code-block:: text

   Via1  VSS   79.4%  (1198.75, 1122.66)   Via1  VDD  74.4%  (26.62, 960.12)
   Via4  VSS  105.2%  (721.98, 218.04)     Via4  VDD  94.2%  (1818.18, 1338.12)
   FAIL: 10 segments or vias above 70% of the DC limit at 1.25 times the power

Final fix and sign-off
----------------------

The final fix stage read the ECO's result in the shift constraints, found a
shift hold of -0.198 ns and three electrical pins, upsized ``place16030``
(buf_2 to buf_4), ``rd_data_b[0]$_SDFF_PN0_`` (sdfrbpq_1 to sdfrbpq_2) and
``place13825`` (buf_1 to buf_2), put ``fix_hold_1`` (a delay cell) before
``push_entry[33]$_DFF_PN0_/SCD`` and routed 12 nets again. Sign-off's routing
check on its result passed 6 of 6 items in 297 s.

``signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8
--record`` then ended in SIGNOFF PASS and wrote its figures to
runs/signoff.csv:

.. code-block:: text

   PASS  slack        60 of 60     PASS  clocks       24 of 24     PASS  electrical   28 of 28
   PASS  routing      6 of 6       PASS  drc          3 of 3       PASS  lvs          12 of 12
   PASS  antenna      1 of 1       PASS  parasitics   3 of 3       PASS  ir           2 of 2
   PASS  power        4 of 4       PASS  equiv        6 of 6       PASS  gatesim      22 of 22
   PASS  goals        5 of 5       PASS  mutants      2 of 2       PASS  coverage     3 of 3
   figures: synth_cells=38930 die_area_um2=2.7706e+06 power_mw=90.686 setup_slack_ns=0.14917
            hold_slack_ns=0.038922 core_aspect=1.4981 bench_event_clocks=2050
   SIGNOFF PASS radio_trigger: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The DRC check notes that the deck's density rules were not run. The lock
check has nothing to compare in a clone, which holds no copy of the
specification's limits.

Power, drop and current density
-------------------------------

Sign-off's power run on the ``workload`` test (typical corner) gives 90.69 mW.
``scripts/power_split.py`` divides it by consumer:

=====================  =======  =====
Consumer               mW       Share
=====================  =======  =====
Lane A                 17.997   19.8%
Lane B                 17.700   19.5%
Macros                 28.287   31.2%
Clock tree             18.378   20.3%
Readout and control    8.324    9.2%
Total                  90.686
=====================  =======  =====

The delay lines take 7.151 mW each, the trace banks 1.64 to 1.83 mW each and
the event queue 0.09 mW. Lane and control figures include 23.4 mW of cells
without a module name, assigned by connection, so that split is an estimate.

The static drop at the workload's power is 4.07 mV (0.34%) on VDD, worst at
(1173.12, 710.64) um, and 3.92 mV (0.33%) on VSS, worst at (302.40, 449.82)
um, which is 0.42% and 0.41% at 1.25 times the power against 2%.
``scripts/drop_map.py`` drew the map from sign-off's tables.

.. image:: clean-run-drop.png
   :width: 600

``make current-density`` on the final layout and sign-off's tables fails with
10 segments or vias over 70% at 1.25 times the power: Via1 74.4% (VDD) and
79.4% (VSS), Via4 94.2% (VDD) and 105.2% (VSS). The plan's power grid results
give the places.

Hand-off views, MBIST and scan
------------------------------

``make view-check`` read the LEF and both Liberty views in OpenROAD and in
OpenSTA and passed: 183 signal pins, 5 VDD and 5 VSS taps, outline 2,030.40 x
1,364.58 um, ``sample_clk`` insertion 0.904 to 2.674 ns (slow) and 0.433 to
1.440 ns (fast), mean arrival 1.786 and 0.846 ns, and both port budgets met
for the mean arrival.

``make mbist-sim`` ran memory BIST on the final netlist (50,193 cells with 984
delay cells, and the 11 macros' simulation models). The clean run finished in
5,217 clocks with the MBIST register at 0x000 and all 11 macros passing. With
read data bit 17 of ``u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro``
stuck at 0 in its model, the register read 0x100, ``test_mbist_fail`` rose and
only that macro (bit 8) failed. ``make scan-sim`` shifted all four chains of
the final netlist with no wrong bit, ``make xcheck`` passed and
``make tm2-spacing`` found no close pair.

Own checks
----------

``make own-checks`` after sign-off: scan-sim, mbist-sim, xcheck, tm2-spacing
and view-check passed, and clock-report (register skew 1.143 ns against 0.8)
and current-density (above) failed, so ``make signoff`` ended with
``make signoff: FAIL: own-checks``. Both misses stand in signoff/pending.
