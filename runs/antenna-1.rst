Antenna-1 run
=============

This run laid out the RTL of release 2.1 with the antenna diodes at the SRAM macros and the
antenna stage (commits d17cc01 and cc19493), in the working build folder, with 8 threads:

.. code-block:: text

   make finish         # clock tree, routing, ECO and final fix (THREADS is 8 in flow/config.mk);
                       # stopped once the fix was done, since the antenna stage came after it
   make signoff THREADS=8
   signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8 --record \
     --only bench,size,placement,routing,power,slack,constrained,exceptions,goals \
     --out build/radio_trigger/record
   signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8

Synthesis, floorplan, power grid and placement were those of the same folder, whose inputs
these commits do not change; the clock tree stage and everything after it ran on them. It was
not a fresh clone. The first ``make signoff`` ended in SIGNOFF FAIL on the record check alone,
since the diodes took the cell area and wire length more than 2% above release 2.1's recorded
figures and setup 0.22 ns above them. The record run then wrote this run's figures to
runs/signoff.csv, and the sign-off run after it is below.

.. image:: antenna-1.png
   :width: 600

Routing stage
-------------

Run times: clock tree 263 s, routing 1,614 s. The diodes went in before global routing:

::

   macro diodes: 2450 pins and driven gates, 2450 diodes added, 0 without a diode, farthest diode 0.0 um
   macro diodes: 2450 pins and driven gates, 1 diodes added, 0 without a diode, farthest diode 49.3 um
   macro diodes: 2450 pins and driven gates, 8 diodes added, 0 without a diode, farthest diode 49.3 um
   macro diodes: 2450 pins and driven gates, 0 diodes added, 0 without a diode, farthest diode 49.3 um
   macro diodes: 2450 pins and driven gates, 0 diodes added, 0 without a diode, farthest diode 49.3 um

The lines are, in order: the diodes before global routing, after the split, and after each of
the three repair rounds. On the clock tree stage's database, 2,082 of the points are macro
inputs (1,029 of them driven by tie cells and 26 on clock nets) and 368 are gates that macro
outputs drive. Global routing had no overflow, the
stage read setup -0.107 ns and hold +0.046 ns on the global routes with no electrical pin, and
the clock report on them passed (register skew 0.301 ns, slow). Detailed routing left no marker;
``check_antennas`` found 48 nets after it, and 2 after the repair and second route, which the
ECO's antenna repair took.

A trial before this run left 5 macro pins without a diode on the global routes: legalization
after the repair rounds had pushed their diodes more than 50 um away beside a lane A trace bank,
which is why a diode that serves a pin is now FIRM.

ECO and antenna stage
---------------------

::

   eco: 5_route setup -0.027 ns, hold 0.031 ns, 4 slew, capacitance or fanout pins
   eco: 6_eco_1 setup 0.076 ns, hold 0.030 ns, 1 slew, capacitance or fanout pins
   eco: 6_eco_2 setup 0.074 ns, hold 0.030 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair
   antenna stage: no gate over the limit

The rounds took 950 s and 726 s, the fix 141 s and the antenna stage 672 s, almost all of it
the strict check on 8 threads. ``reports/6_final_macro_diodes.txt`` lists every one of the 2,450
pins with a diode, the farthest at 49.34 um.

On this run's routed layout (5_route) the strict check, run beside the ECO on 4 threads in
819 s, found two inputs over the limit away from the macros, which ``check_antennas`` had
passed:

::

   Ant.b Metal5: 424.5 against 200   _56303_/B     net14450 (its gates at (439.91, 915.92) and (439.91, 917.58) um)
   Ant.b Metal5: 215.2 against 200   place14233/A  net14235

``check_antennas`` read ``_56303_/B`` at 424.03 on Metal5 against its limit with a diode,
14,136. On a copy of the routed layout, the antenna stage's repair moved ``ANTENNA_171`` beside
``_56303_/B`` (its net had 8 loads) and added ``strict_diode_0`` at ``place14233/A``, and the
strict check then found no gate over the limit (855 s). On the final layout the ECO had routed
``_56303_/B``'s net again (``check_antennas`` 140.47 on Metal5), and the stage found nothing to
do.

Sign-off
--------

The sign-off run after the record run ended in **SIGNOFF PASS** with 30 checks passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 50 s
   PASS  electrical   28 of 28 items passed, 336 s
   PASS  slack        60 of 60 items passed, 372 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  lvs          12 of 12 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1981 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the run: workload power 78.25 mW (release 2.1: 78.00), setup +0.324 ns, hold +0.060 ns
(fast corner), cell area 723,305 um2 (recorded for release 2.1 as 7.0812e5), wire 2,618,594 um
(2.5656e6), 52,596 placed cells.

Own checks
----------

``make own-checks`` (within the first ``make signoff``) passed every check:

::

   stuck1: PASS, only u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro fails, 19 s
   xcheck: PASS
   sample_clk   registers    4459    1.764    1.948    2.112    0.348    0.169     (slow, extracted)
   sample_clk   registers    4459    0.786    0.864    0.934    0.149    0.069     (fast, extracted)
   Via1         51.0%     0  (1224.61, 706.86) 7.37 uA per cut, 6 resistors on 11 cuts
   tm2_spacing: PASS: 0 close pairs with a run over 50.0 um, none beside a wide line
   antenna-strict: the deck took 881 s
   antenna-strict: 0 gates over the limit, 0 more than 10% over, 0 standing within 10%
   lef-check: PASS, the LEF equals release 1.2's
   own-checks: PASS

Not checked
-----------

The run was not made in a fresh clone. The strict antenna check's 10% allowance was not needed:
no gate stood over the limit. Sign-off's DRC did not run the deck's density rules and did not
check inside the SRAM macros. The power figure rests on the typical corner and the macros' Liberty models.
