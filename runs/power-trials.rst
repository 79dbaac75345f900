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
