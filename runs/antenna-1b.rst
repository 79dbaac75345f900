Antenna-1b run
==============

This run built commit 79b21bf from its committed files alone, in a new checkout on a machine
with an empty build folder, every stage from synthesis on, with 8 threads:

.. code-block:: text

   make signoff THREADS=8

rtl/, the constraints, the flow and the sign-off configuration are those of the antenna-1 run
(runs/antenna-1.rst); the commits between them change documents and run records only. No stage
was run by hand and no record run was needed: ``make signoff`` ran every stage, the sign-off
command and every own check in one call (1 h 44 min from synthesis to the last own check).

Every figure below equals the antenna-1 run's, and the layout picture drawn from this run's GDS
(``make picture``) is byte for byte the antenna-1 run's, so it is not committed again:

.. image:: antenna-1.png
   :width: 600

Stages
------

Run times: synthesis 28 s, placement 172 s, clock tree 191 s, routing 1,243 s, ECO 1,360 s
(rounds of 661 s and 577 s), fix 122 s, antenna stage 593 s, GDS and views 86 s.

::

   macro diodes: 2450 pins and driven gates, 0 diodes added, 0 without a diode, farthest diode 49.3 um
   eco: 5_route setup -0.027 ns, hold 0.031 ns, 4 slew, capacitance or fanout pins
   eco: 6_eco_1 setup 0.076 ns, hold 0.030 ns, 1 slew, capacitance or fanout pins
   eco: 6_eco_2 setup 0.074 ns, hold 0.030 ns, 0 slew, capacitance or fanout pins
   fix: nothing to repair
   antenna-strict: the deck took 587 s
   antenna-strict: 0 gates over the limit, 0 more than 10% over, 0 standing within 10%

The first line is the routing stage's last repair round, the last two the antenna stage's check
of the fixed layout. The final DEF holds 2,663
antenna diodes.

Sign-off
--------

Sign-off 1.6d ended in **SIGNOFF PASS** with 30 checks passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s
   PASS  slack        60 of 60 items passed, 198 s
   PASS  routing      6 of 6 items passed, 408 s
   PASS  power        4 of 4 items passed, 421 s
   PASS  lvs          12 of 12 items passed, 628 s
   PASS  drc          3 of 3 items passed, 1410 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS radio_trigger: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures (sign-off's report.json): workload power 78.25 mW, setup +0.324 ns, hold +0.060 ns (fast
corner), cell area 723,305 um2, wire 2,618,594 um.

The mutants check passed with the three survivors that runs/release-2.1.rst lists (17, 99 and
103).

Own checks
----------

``make own-checks`` (within ``make signoff``) passed every check:

::

   stuck1: PASS, only u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro fails, 11 s
   sample_clk   registers    4459    1.764    1.948    2.112    0.348    0.169     (slow, extracted)
   sample_clk   registers    4459    0.786    0.864    0.934    0.149    0.069     (fast, extracted)
   Via1       VSS     51.0%  (1224.61, 706.86) 7.37 uA per cut, 6 resistors on 11 cuts
   tm2_spacing: PASS: 0 close pairs with a run over 50.0 um, none beside a wide line
   antenna-strict: the deck took 578 s
   antenna-strict: 0 gates over the limit, 0 more than 10% over, 0 standing within 10%
   lef-check: PASS, the LEF equals release 1.2's
   own-checks: PASS

Sign-off's antenna check
------------------------

Sign-off 1.6d's antenna check runs ``check_antennas`` and, by its own description, sees of a
macro only what the macro's LEF states. On this layout it passed, and so did the strict antenna
check on the GDS, so the run cannot tell whether sign-off now judges the nets at the macros; the
antenna-strict row of signoff/pending stays, with make antenna-strict standing in.

Not checked
-----------

The GDS, DEF and netlist of the antenna-1 run were not kept, so this run's files were compared
with that run's only by the figures and the picture above, not byte for byte. Sign-off's DRC did
not run the deck's density rules and did not check inside the SRAM macros. The power figure
rests on the typical corner and the macros' Liberty models.
