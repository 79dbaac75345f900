Clean rebuild
=============

This run rebuilt radio_trigger from a fresh clone of commit 1451202, with
``build/`` linked to an empty folder, by ``make signoff THREADS=8``. The
scripts were those of the first pass with the later fixes to the clock tree,
routing and ECO stages, and nothing was edited by hand. It is the baseline of
the closure: every stage below comes from the committed files. The picture
was drawn from its ``6_final.gds`` by ``flow/picture.py``.

.. image:: clean-rebuild.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the ``func`` constraints. Placement, clock tree and global route
rest on estimated wires, the routed stages on extracted ones, and the last row
is sign-off's own timing.

=========================  ========  ========  ========  ========  =======  ============
Stage                      Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
=========================  ========  ========  ========  ========  =======  ============
Placement                  +0.147    0.000     -0.706    0                  1,549,740
Clock tree, repaired       +0.109    0.000     +0.048                       1,607,372
Global route, repaired     -0.123    -0.509    +0.030    0                  1,619,380
Detailed route, extracted  -1.953    -54.072   -0.167    0         0        1,619,380
ECO, sign-off              -0.070              +0.051    0         0        1,620,840
=========================  ========  ========  ========  ========  =======  ============

Run times on 8 threads: synthesis 74 s, placement 351 s, clock tree 212 s,
routing 2,536 s, ECO 1,370 s, views about 3 min, sign-off about 50 min.

Sign-off
--------

``signoff run signoff/radio_trigger.toml`` ended in SIGNOFF FAIL: 24 checks
passed, antenna and slack failed, clocks, electrical and record stayed open
under their pending rows. DRC (0 markers), LVS, equivalence, gate simulation
with MBIST, IR drop and power passed. The failures by class:

.. code-block:: text

   FAIL  antenna   nothing fails under the pending row radio_trigger:antenna: remove the row
   FAIL  slack     setup/func/slow_1p08V_125C: -0.070429 ns,
                   u_lane_a.u_trace.read_select2[1]$_DFF_PN0_/Q to
                   u_readout.buffer_data[1][1]$_DFFE_PP_/D; 7 of 9320 endpoints miss
   OPEN  clocks    slew/func/typ_1p20V_25C: 757.38 ps (at most 150),
                   u_lane_b.u_predictor.history[0][69]$_SDFF_PP0_/CLK; 35 of 4154 pins over
   OPEN  electrical  slew/func/slow_1p08V_125C: u_lane_b.u_power.energy[20]$_DFF_P_/D 3.019 ns
                   (at most 2.507); capacitance: push_entry[0]$_DFF_PN0_/Q 341.6 fF (at most
                   300), u_event_queue.u_memory.u_macro/A_DOUT[34] 69.71 fF (at most 64);
                   typical: A_REN of a trace bank 0.5598 ns (at most 0.476)
   OPEN  record    runs/signoff.csv has no row for radio_trigger

The antenna ratio itself is met (0 net violations after the ECO), so the
pending row was stale. Of the project's own checks, current density failed
(Via4 167.3% on a supply pin of ``u_lane_b.u_delay`` in the one-node model,
rail stacks up to 88.8% near y = 903 um, 61 items over 70%). Scan shift (on
the placed netlist), the reset X check, the clock report and TopMetal2 spacing
passed. The clock report on this run's tree, against the targets that the
closure later set, fails with a mean insertion delay of 2.657 ns and a clock
pin slew of 0.660 ns at the slow corner (17 levels).

The power figure of this run, 84.93 mW, is that of the old workload case. The
slack failure is the class of the first pass's worst path, so the RTL change
that cuts it rests on this report.
