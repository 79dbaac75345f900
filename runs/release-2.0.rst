Release 2.0 run
===============

This run built release 2.0's candidate, ECO 1 in the RTL with the power changes P1 to P6 (plan,
Power), from a fresh clone at f84aa86 with ``build/`` linked to an empty folder, in one command:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release \
     RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals

An earlier start of the same command at f390592 was stopped in its placement stage, when trial
t3 (runs/power-trials.rst) showed a seventh level in the tree; f84aa86 gives the root up to 8
nodes instead. Nothing was edited by hand in the clone.

The run did not give release 2.0. The workload's power met the goal (77.69 mW against 80 mW),
but the timing ECO ended with setup at -0.381 ns after its three rounds, and the tree missed its
skew and insertion targets (register skew 1.095 ns against 0.8 ns, mean insertion 2.019 ns
against 2.0 ns, extracted at the slow corner). Sign-off, a release run after the record run, ended in
**SIGNOFF FAIL** with 28 checks passed and slack failed, DRC and LVS clean. Of the project's own
checks, the clock report, the load bounds and current density failed.

.. image:: release-2.0.png
   :width: 600

Stages
------

Run times on 8 threads: synthesis 56 s, placement 282 s, clock tree 336 s, routing 1,925 s,
ECO 4,885 s, fix 173 s. Synthesis gave 25 clock gates, 7 of release 1.2 and 18 new.

The clock tree stage built 690 leaves at 6.37 registers each, sized the tree's buffers to 676
buf_2, 199 buf_4, 36 buf_8 and 53 buf_16, and its repair inserted 818 hold buffers (333 in trial
t2, without the new gates). After repair setup read +0.203 ns and hold +0.046 ns. The power
estimate of the stage, on the workload simulated on its netlist, read 78.80 mW (t0's release
flow: 88.93 mW).

Global routing had no overflow, with setup +0.015 ns and hold +0.030 ns. The routing stage's
clock report on the global routes failed:

.. code-block:: text

   sample_clk   registers    4322    1.516    1.977    2.559    1.043    0.161
   FAIL sample_clk_trunk_split_1_buffer drives 408 fF, above its bound of 300 fF
   FAIL sample_clk register skew 1.043 ns above the target of 0.800 ns at the slow corner

The MBIST gate's 438 registers arrived at 2.35 to 2.56 ns and the free registers at 1.76 to
2.00 ns. Two split passes more than release 1.2's, for the gates' top buffers, had hung three
copies of the MBIST gate's top buffer on the gate's own output, which then drove 100 fF and
passed the clock 0.65 ns after its input. Trials t4 to t6 traced this after the run.

The ECO's measures of the extracted layout at the start of each round, and the fix stage's:

.. code-block:: text

   eco: 5_route setup -1.002 ns, hold 0.009 ns, 29 slew, capacitance or fanout pins
   eco: 6_eco_1 setup -1.092 ns, hold 0.004 ns, 25 slew, capacitance or fanout pins
   eco: 6_eco_2 setup -1.000 ns, hold 0.004 ns, 4 slew, capacitance or fanout pins
   eco: 6_eco_3 setup -0.381 ns, hold 0.005 ns, 1 slew, capacitance or fanout pins
   eco: 6_fix_before setup -0.381 ns, hold 0.005 ns, 1 slew, capacitance or fanout pins
   fix: no cell to change, the misses are left to sign-off

Each round repaired to +0.086, +0.003 and +0.094 ns on its own timing, and each extraction read
worse, on nets that the round's splits lengthened and timed without wire (design review F2).
The first extraction's worst path ran from the bridge's ``access_addr[0]`` to
``u_apb_bridge.rdata_hold[5]`` through an o21ai_1 that drove 210 fF at 3.1 ns of slew. Round 1's
ran through ``u_lane_b.residual0[5]``, whose output carried 261 fF, and the MBIST enable's
buf_1 ``place14540`` at 294 fF, into ``u_lane_a.u_delay.u_memory.u_macro/A_BIST_MEN`` at
-1.092 ns, and round 2's into a trace macro's address ``A_ADDR[3]`` at -1.000 ns. The ECO took
4,885 s, against 2,198 s for release 1.1's three rounds in the eco1 run.

Sign-off
--------

The record run (``--record --only`` the checks listed) wrote 15 figures to runs/signoff.csv,
among them ``power_mw=77.692`` and ``setup_slack_ns=-0.14608``, and failed on slack. The release
run then printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  placement    3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  crossings    9 of 9 items passed, 169 s
   PASS  bench        16 of 16 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 317 s
   PASS  electrical   28 of 28 items passed, 359 s
   FAIL  slack        58 of 60 items passed, 393 s
           fail setup/func/slow_1p08V_125C: -0.14608 ns (at least 0), u_lane_b.residual0[5]$_SDFF_PN1_/Q to u_lane_b.u_predictor.gradients[0][73]$_DFF_P_/D; 8 of 9823 endpoints miss, by 0.4987 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.14608 ns (at least 0), (the same path)
   PASS  corners      15 of 15 items passed, 397 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  constrained  26 of 26 items passed, 514 s
   PASS  clocks       24 of 24 items passed, 514 s
   PASS  exceptions   3 of 3 items passed, 514 s
   PASS  sdc          33 of 33 items passed, 515 s
   PASS  power        4 of 4 items passed, 523 s
   PASS  macros       15 of 15 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  lvs          12 of 12 items passed, 817 s
   PASS  rtl          6 of 6 items passed, 824 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL radio_trigger (not signed off): 28 passed; failed: slack

The worst setup path at the slow corner is the one that round 1 of the ECO made: the output of
``u_lane_b.residual0[5]`` drives the net that a split lengthened, into the gradient products.
Hold held at +0.032 ns at the fast corner (``u_lane_b.sample0[8]`` into the delay macro's data
input), and setup in shift mode at +0.327 ns. The power run's figure, 77.692 mW, is within the
goal of 80 mW (goals 6 of 6), and the static drop at the workload's power is 2.64 mV on VDD and
2.53 mV on VSS, 0.27% and 0.26% at 1.25 times the power. The equivalence check proved the
netlist, with its 25 clock gates, against the RTL, and the mutant survivors are release 1.2's two.

Own checks
----------

The whole command took 2 hours 39 minutes (01:42:04 to 04:20:45 by the machine's clock) and
exited with status 2. ``make own-checks`` ran after sign-off and ended ``own-checks: FAIL: clock-report clock-bounds
current-density``, and ``make signoff`` printed ``make signoff: FAIL: record signoff
own-checks``. The same checks had run before on a copy of the run's build folder at the run's
commit, with the same results. Their lines:

.. code-block:: text

   lef-check: PASS, the LEF equals release 1.2's
   tm2_spacing: PASS: 0 close pairs with a run over 50.0 um, none beside a wide line
   clock_report: FAIL: sample_clk register insertion 2.019 ns above the target of 2.000 ns at the slow corner; sample_clk register skew 1.095 ns above the target of 0.800 ns at the slow corner
   clock_report: PASS: build/checks/clock/clock_fast.txt
   clock_report: FAIL: sample_clk_trunk_split_1_buffer drives 408 fF, above its bound of 300 fF; sample_clk register skew 1.043 ns above the target of 0.800 ns at the slow corner
   view_check (openroad): PASS
   view_check (sta): PASS
   xcheck: PASS
   chain 0: 1099 flops, chain 1: 1099 flops, chain 2: 1099 flops, chain 3: 1098 flops
   SCAN PASS
   clean: PASS, all 11 macros pass, 16 s
   stuck1: PASS, only u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro fails, 17 s
   MBIST SIM PASS: 2 runs as expected
   current_density: VDD Via1 61.3% at (128.78, 914.76), VSS Via1 82.9% at (922.10, 699.30)
   over: Via1 82.9% at (922.10, 699.30) 11.96 uA per cut, 7 resistors on 11 cuts
   over: Via1 70.0% at (720.12, 1047.06) 10.11 uA per cut, 7 resistors on 11 cuts
   current_density: FAIL: 2 segments or vias above 70% of the DC limit at 1.25 times the power

Before and after
----------------

==================================  ======================  ======================
Figure                              Release 1.2             Release-2.0 run
==================================  ======================  ======================
Workload power, typical             87.89 mW                77.69 mW
Clock buffers and their wires       938 cells, 15.58 mW     995 cells, 8.63 mW
Flops' clock pins                   18.85 mW                15.87 mW
Flops' data                         6.80 mW                 6.86 mW
Clock gates                         7, 0.04 mW              25, 0.07 mW
Hold delay cells                    640, 0.43 mW            925, 0.65 mW
Combinational cells                 13.02 mW                12.67 mW
Repair buffers                      4.88 mW                 4.65 mW
Macros                              28.29 mW                28.29 mW
Setup, slow corner                  +0.138 ns               -0.146 ns
Hold, fast corner                   +0.051 ns               +0.032 ns
Register skew, slow, extracted      0.580 ns                1.095 ns
Mean register insertion, slow       1.738 ns                2.019 ns
Static drop at 1.25 times           0.32%, 0.30%            0.27%, 0.26%
Current density at worst            Via1 67.9%              Via1 82.9%
Cells after synthesis               39,080                  39,186
Wire                                2,586,210 um            2,534,410 um
==================================  ======================  ======================

By consumer the lanes read 16.39 and 17.04 mW (18.06 and 17.68), the macros 28.29 mW (28.29),
the clock trees 8.70 mW (15.62) and readout and control 7.28 mW (8.24). The flops behind the 18
new gates draw their clock pins' power only on the clocks that their enables pass, so the
flops' clock pins fell by 2.98 mW, while the sized tree's buffers fell by 6.95 mW. The hold delay
cells rose by 285. The skew between the gates' subtrees and the rest of the tree is the likely
cause, which was not traced.

What failed or went unchecked
-----------------------------

- Setup missed on 8 endpoints (-0.146 ns), and the ECO's three rounds never read its own result
  once extracted (design review F2). ``ECO_ESTIMATES`` stayed at 0.
- The tree missed skew and insertion, and one port buffer copy broke its load bound. The fix of
  the MBIST gate's lateness (4b0ca31) was judged on trial t5's global routes only, and the port
  buffer bound is still missed there.
- Current density missed at one Via1 stack beside the macro branch's driver (design review F1).
- DRC ran without the deck's density rules and without the kit's extra rules (sign-off's notes).
- The hold delay cells rose from 640 to 925, and their cause was not traced.
- The gates' enable paths were not read apart from the rest of the setup and hold results.
