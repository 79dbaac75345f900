ECO 1 run
=========

This run built release 1.2, release 1.1 with ECO 1 (NOISE_A and NOISE_B), from a fresh clone
at the ECO's commit, 266032f, with ``build/`` linked to an empty folder, in one command and
without a stop:

.. code-block:: text

   make -j2 signoff THREADS=8 BASE_SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release \
     ECO1_RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen

It built release 1.1 from the frozen RTL and scripts through its views, ran release 1.1's
sign-off as a release run beside ECO 1's stages, recorded ECO 1's figures in a run of their
own (``--record --only`` the checks listed) and then ran ECO 1's sign-off as a release run,
and after each sign-off the project's own checks on that layout. Nothing was edited by hand.
The picture was drawn from ECO 1's ``6_final.gds`` by ``flow/picture.py``.

The lock check reads N/A in such a clone, which has no lock folder beside it; ``signoff
lock`` in the working checkout compares the locked limits files and passes. Both sign-off
runs ended in **SIGNOFF PASS**: release 1.1's with 29 checks passed and its
record check held to release 1.1's figures (17 of 17), ECO 1's with 30 checks passed, the
frozen check (7 of 7), the goals on the ECO's size (8 of 8) and the record check (17 of 17)
among them. All seven of the project's own checks passed on both final layouts, and ``make
signoff`` printed ``make signoff: PASS``. The whole command took 2 hours 38 minutes (19:32:59
to 22:11:04 by the machine's clock). Release 1.2 is this run's commit, 266032f.

.. image:: eco1.png
   :width: 600

Release 1.1 rebuilt
-------------------

The rebuild matched the release-1.1b run (runs/release-1.1b.rst) stage for stage: 2,501,469
um of wire and 332,289 vias after detailed routing, and the ECO's measures of the extracted
layout at the start of each round, as its log printed them:

.. code-block:: text

   eco: 5_route setup -0.132 ns, hold 0.024 ns, 18 slew, capacitance or fanout pins
   eco: 6_eco_1 setup -1.219 ns, hold 0.022 ns, 25 slew, capacitance or fanout pins
   eco: 6_eco_2 setup -0.775 ns, hold 0.023 ns, 2 slew, capacitance or fanout pins
   eco: 6_eco_3 setup 0.088 ns, hold 0.023 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair

Run times on 8 threads, beside the CI run at first: synthesis 54 s, placement 262 s, clock
tree 132 s, routing 1,722 s, ECO 2,198 s (rounds 973, 678 and 391 s), fix 137 s.

``signoff run signoff/radio_trigger.toml -D build=build/radio_trigger -j 8 --release``
printed these lines (the lock check's note in other words, here and below):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  crossings    9 of 9 items passed, 162 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  electrical   28 of 28 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  corners      15 of 15 items passed, 265 s
   PASS  slack        60 of 60 items passed, 266 s
   PASS  clocks       24 of 24 items passed, 447 s
   PASS  constrained  26 of 26 items passed, 448 s
   PASS  exceptions   3 of 3 items passed, 449 s
   PASS  sdc          33 of 33 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  macros       15 of 15 items passed, 493 s
   PASS  routing      6 of 6 items passed, 504 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  lvs          12 of 12 items passed, 776 s
   PASS  drc          3 of 3 items passed, 776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check held the run to release 1.1's figures in runs/signoff.csv, 17 of 17, and
each figure equalled its recorded value (setup +0.278975 ns, hold +0.05572 ns, 87.64 mW,
2,510,076 um of wire). DRC's notes say, as before, that the deck's density rules were not run
and that the kit's extra rules were left out for a design of over 10,000 cells. ``make
own-checks`` on release 1.1's layout then passed all seven checks, with the figures of the
release-1.1b run: register skew 0.558 ns, Via1 67.8% of the DC limit on VDD at 1.25 times the
power.

ECO 1's stages
--------------

The patched copy was synthesized with ``flow/synth.tcl`` as it stands (54 s, 39,080 cells).
The edit (``flow/eco1.tcl``, 1,327 s on 8 threads, beside release 1.1's sign-off) printed:

.. code-block:: text

   eco_cones: 4310 registers and macros match by name, 2 renamed prefixes
   eco_cones: 2154 endpoints restructured by synthesis with the same values, kept as they are
   eco_cones: 27 endpoints changed
   eco_cones: 27 endpoints, 415 new cells, 77 database nets shared
   eco1: 415 cells added
   eco1: 27 register inputs moved to their new cones
   eco1: 328 dead cells swept, listed in build/radio_trigger_eco1/reports/eco1_removed.txt
   eco: nets routed again: 1220
   [INFO ANT-0002] Found 32 net violations.
   [INFO ANT-0001] Found 35 pin violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   eco1: 328 nets without pins removed

The 27 changed inputs are ``u_apb_bridge.rdata_hold[25:0]`` and ``u_apb_bridge.error_hold``.
Synthesis had restructured 2,154 other register inputs with the same logic, which kept their
cells. The first detailed route left 32 antenna nets, which one repair cleared.

The timing ECO (``flow/eco.tcl``, release 1.1's script, 1,540 s) then ran two rounds and the
fix stage found nothing to repair. Its measures of the extracted layout, as the log printed
them, worst of the three modes:

.. code-block:: text

   eco: 5_route setup -4.042 ns, hold 0.027 ns, 67 slew, capacitance or fanout pins
   eco: 6_eco_1_repaired1 setup 0.031 ns, hold 0.027 ns, 0 slew, capacitance or fanout pins
   eco: nets routed again: 214
   eco: round 1 took 974 s
   eco: 6_eco_1 setup -0.383 ns, hold 0.017 ns, 0 slew, capacitance or fanout pins
   eco: 6_eco_2_repaired1 setup 0.033 ns, hold 0.017 ns, 0 slew, capacitance or fanout pins
   eco: nets routed again: 31
   eco: round 2 took 402 s
   eco: 6_eco_2 setup 0.029 ns, hold 0.016 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair

=============================  ========  ========  ========
Stage                          Setup ns  TNS ns    Hold ns
=============================  ========  ========  ========
Edit, extracted                -4.042    -96.416   +0.027
ECO round 1, extracted         -0.383    -4.474    +0.017
ECO round 2, extracted         +0.029    0.000     +0.016
Sign-off                       +0.138              +0.051
=============================  ========  ========  ========

TNS is the slow corner's in ``func``, as the ECO's log gives it. The edit's result missed by
4.04 ns from ``access_addr[8]`` to ``u_apb_bridge.rdata_hold[0]``, since the synthesized
cones were taken in without buffers, and 67 pins broke a slew, capacitance or fanout limit.
Round 1's repair met timing on its own estimates, and extracted it read -0.383 ns from
``access_addr[2]`` to ``u_apb_bridge.rdata_hold[12]``. The changed-net estimates stayed off
(``ECO_ESTIMATES`` = 0, release 1.1's ECO), so this is the first round's gap of the design
review's F2 again. Round 2 closed it at +0.029 ns, worst at ``coef_b[47]`` to
``u_lane_b.u_predictor.prediction1[12]``, and hold at +0.016 ns, ``u_lane_a.residual1[11]``
to the scan input of ``u_lane_a.u_trace.whitened[0][86]``. The detailed routes of the edit
routed up to 30 clock nets again and those of the two rounds up to 7 and 8, each listed in
the log; the tree's cells stayed as they were. Fix, GDS and views took 171, 9 and 105 s, and ``make eco1-lef``
printed ``eco1-lef: PASS, the ECO's LEF equals release 1.1's``.

Sign-off of ECO 1
-----------------

``signoff run signoff/radio_trigger_eco1.toml -D base=build/radio_trigger -j 8 --record
--only bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen --out
build/radio_trigger_eco1/record`` passed those 10 checks and wrote ECO 1's 15 figures to
runs/signoff.csv. ``signoff run signoff/radio_trigger_eco1.toml -D base=build/radio_trigger
-j 8 --release`` then printed:

.. code-block:: text

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  crossings    9 of 9 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  electrical   28 of 28 items passed, 166 s
   PASS  corners      15 of 15 items passed, 167 s
   PASS  slack        60 of 60 items passed, 172 s
   PASS  frozen       7 of 7 items passed, 214 s
   PASS  clocks       24 of 24 items passed, 304 s
   PASS  constrained  26 of 26 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  sdc          33 of 33 items passed, 305 s
   PASS  power        4 of 4 items passed, 493 s
   PASS  macros       15 of 15 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  ir           2 of 2 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 781 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  lvs          12 of 12 items passed, 831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures of the release run, from its report:

.. code-block:: text

   frozen     cells_added 493, cells_removed 328, cells_resized 27, cells_moved 12,
              nets_rerouted 1906; placement: frozen.except allows 340 changes
   goals      cells_added 493 (at most 650), cells_removed 328 (at most 400),
              nets_rerouted 1906 (at most 2500)
   slack      setup/func/slow_1p08V_125C 0.13842 ns, access_addr[0]$_DFFE_PP_/Q to
              u_apb_bridge.rdata_hold[10]$_DFFE_PP_/D
   slack      setup: func +0.138, mbist +0.138, shift +0.138 ns (slow);
              hold: func +0.052, mbist +0.052, shift +0.051 ns (fast)
   power      87.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir         drop/VDD 0.25433 % (at most 1.6), 3.05 mV at scan_enable_buffer_265
              drop/VSS 0.23842 % (at most 1.6), 2.86 mV at sample_clk_macro_buffer
   size       synth_cells 39080, registers 4292
   routing    router_violations 0, wire_length_um 2586214, vias 340888
   mutants    29 of 30 caught; survivors 15 (u_apb_bridge.u_request_sync.stage1 is never
              reset) and 103 (u_coincidence.lost_pulse is never reset), as on release 1.1
   coverage   lines 99.634 %, branches 98.623 %

The ECO's last measure read the same worst read path, ``access_addr[0]`` to
``u_apb_bridge.rdata_hold[10]``, at +0.06 ns (its report's two decimals), and sign-off at
+0.138 ns. DRC's notes are
release 1.1's: density not checked, and the kit's extra rules not run for a release of over
10,000 cells.

Own checks on ECO 1's layout
----------------------------

``make own-checks-eco1`` ran the seven checks on ECO 1's layout, with release 1.1's scan
chains and the patched RTL's design file for the reset check, and printed
``own-checks: PASS``:

.. code-block:: text

   SCAN PASS
   netlist: 4292 scan flops, all in the chains
   clean: PASS, all 11 macros pass, 17 s
   stuck1: PASS, only u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro fails, 17 s
   MBIST SIM PASS: 2 runs as expected
   [11413.4 ns] xcheck: 1922 checks, 0 errors
   XCHECK PASS
   clock_report: PASS: build/radio_trigger_eco1/checks/clock/clock_slow.txt
   clock_report: PASS: build/radio_trigger_eco1/checks/clock/clock_fast.txt
   current_density: PASS: every segment and via within 70% of the DC limit at 1.25 times the power
   tm2_spacing: PASS: 0 close pairs with a run over 50.0 um, none beside a wide line
   view_check (openroad): PASS
   view_check (sta): PASS

``make clock-report``, slow corner:

.. code-block:: text

   clock        sinks        pins      min     mean      max     skew     slew
   sample_clk   registers    4219    1.562    1.738    2.142    0.580    0.078
   sample_clk   macros         26    0.920    1.032    1.091    0.172    0.056
   apb_clk      registers      74    0.533    0.555    0.590    0.058    0.053

Against release 1.1 (1.715 ns mean, 0.558 ns skew, ``apb_clk`` 0.529 ns mean) the registers'
arrivals rose by 16 to 38 ps with the same tree cells. The ECO's routes moved clock nets, and
the timing ECO resized some clocked registers, ``access_addr[2]`` among them, which load their
leaves more; how much each adds was not traced.

``make current-density``, worst share of the DC limit at 1.25 times the power:

.. code-block:: text

   Metal1     VDD     18.3%  (1624.03, 1134.00) 0.183 mA/um on 0.44 um
   Metal1     VSS     21.0%  (920.38, 699.30) 0.210 mA/um on 0.44 um
   Via1       VDD     67.9%  (734.63, 1126.44) 9.80 uA per cut, 7 resistors on 11 cuts
   Via1       VSS     62.1%  (190.62, 918.54) 8.97 uA per cut, 7 resistors on 11 cuts
   Via2       VDD     37.6%  (1160.93, 710.64) 5.42 uA per cut, 2 resistors on 11 cuts
   Via2       VSS     37.7%  (921.53, 699.30) 5.44 uA per cut, 2 resistors on 11 cuts
   Via3       VDD     37.6%  (1160.93, 710.64) 5.42 uA per cut, 2 resistors on 11 cuts
   Via3       VSS     37.2%  (921.53, 699.30) 5.37 uA per cut, 2 resistors on 11 cuts
   Via4       VDD     31.9%  (1818.18, 1313.52) 4.60 uA per cut, 4 resistors on 81 cuts
   Via4       VSS     33.4%  (1049.58, 1125.48) 4.83 uA per cut, 6 resistors on 81 cuts
   TopVia1    VDD     24.4%  (1768.26, 1265.04) 60.33 uA per cut, 4 resistors on 24 cuts
   TopVia1    VSS     24.0%  (1517.34, 48.94) 59.19 uA per cut, 3 resistors on 18 cuts

The worst places are release 1.1's, each within 2.6 points of its share there. These figures
rest on the typical corner's power.

The frozen exceptions
---------------------

``python3 scripts/eco_frozen.py build/radio_trigger/6_final.def
build/radio_trigger_eco1/6_final.def`` on this run's two final DEFs printed ``543 cells
added, 328 removed, 12 moved, 27 resized, fill left out`` and wrote a file equal to the
committed signoff/radio_trigger_eco1_frozen.toml, which had been written from the trial on
the release-1.1b layout. Of its 543 added cells, 50 are antenna diodes
(``sg13g2_antennanp``) that the edit's antenna repair placed; sign-off's frozen figure, 493,
equals the count without them (counted from the two DEFs' components, fill and decap left
out).

Noted, not changed
------------------

- ``make eco1-lef`` was run once more in the clone after the run with ECO 1's LEF changed in
  one place (its SIZE), printed ``eco1-lef: FAIL, the ECO's LEF differs from release 1.1's``
  and stopped make, and passed again on the LEF as built.
- ``make own-checks-eco1`` calls make again with ``BUILD`` set to ECO 1's folder, so that
  make warns of recipes that override others for ECO 1's targets. The ECO's recipes, defined
  last, are the ones that stand, and no stage ran again.
- The frozen exceptions are names, committed from a trial. A run whose edit or timing ECO
  sweeps or moves other cells fails the frozen check until ``make eco1-frozen`` writes the
  file again.
