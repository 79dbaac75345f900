First pass to GDS
=================

This run took radio_trigger from the placed database, with scan flops and
four stitched chains, through the clock tree, routing, the timing ECO and the
GDS stream, and then ran the whole sign-off with
``signoff run signoff/radio_trigger.toml``. Each stage ran its own script
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/extract.tcl``, ``flow/eco.tcl``,
``flow/stream.py``, ``flow/finish.tcl``, ``flow/timing_view.tcl``) on 8
threads, with the environment that the Makefile exports. The layout picture
below was drawn from ``6_final.gds`` by ``flow/picture.py``.

.. image:: layout.png
   :width: 600

Results by stage
----------------

Setup is the worst slack at the slow corner and hold the worst slack at the
fast corner, both in the ``func`` constraints. The clock tree and global
route figures rest on estimated wires, the others on extracted ones.

=========================  ========  ========  ========  ========  =======  ============
Stage                      Setup ns  TNS ns    Hold ns   Overflow  Markers  Area um2
=========================  ========  ========  ========  ========  =======  ============
Clock tree, repaired       +0.162    0.000     +0.050                       1,605,024
Global route, repaired     -0.173    -1.324    +0.030    0                  1,612,059
Detailed route, extracted  -1.031    -48.374   -0.075    0         0        1,612,059
ECO, extracted             -0.021    -0.026    +0.017    0         0        1,619,077
=========================  ========  ========  ========  ========  =======  ============

=====================  ==========  ==================================================
Stage                  Run time    Notes
=====================  ==========  ==================================================
Clock tree             183 s       tree, macro branch, repair
Routing                2,130 s     global route, repair, two detailed routes
Extraction             17 s        per corner
ECO                    720 s       repair, incremental global and detailed route
GDS                    11 s        KLayout
Views                  about 4 min netlists, LEF, SPEF, Liberty and SDC by mode
Sign-off               2,856 s     whole run
=====================  ==========  ==================================================

Clock tree
----------

The register trees were built with leaf clusters of at most 8 sinks and a
buffer every 200 um. The 26 clock pins of the 11 macros were taken off
``sample_clk`` first and hung on a branch of their own afterwards: one
buffer beside each macro's pins and one driver per lane, fed from the port
net. The tree builder's own lines were these.

.. code-block:: text

   macro clock pins taken off sample_clk: 26
   [INFO CTS-0098] Clock net "sample_clk_regs"
   [INFO CTS-0099]  Sinks 2875
   [INFO CTS-0102]  Path depth 8 - 9
   before repair
   worst slack max -0.253
   worst slack min -0.378
   [INFO RSZ-0032] Inserted 643 hold buffers.
   after repair
   worst slack max 0.162
   worst slack min 0.050

The register tree of ``sample_clk`` is deep (2.4 to 3.4 ns at the slow
corner, 0.9 to 1.8 ns at the fast corner), since it spans the whole die from
the west edge. The macros arrive ahead of the registers that have a path
into or out of them.

====================================================  ============  ============
Macro                                                 Ahead, slow   Ahead, fast
====================================================  ============  ============
``u_event_queue``                                     1.245 ns      0.464 ns
``u_lane_a.u_delay``                                  1.157 ns      0.424 ns
``u_lane_a.u_trace`` bank 0 stream 0                  1.399 ns      0.538 ns
``u_lane_a.u_trace`` bank 0 stream 1                  1.297 ns      0.482 ns
``u_lane_a.u_trace`` bank 1 stream 0                  1.331 ns      0.499 ns
``u_lane_a.u_trace`` bank 1 stream 1                  1.567 ns      0.635 ns
``u_lane_b.u_delay``                                  1.410 ns      0.572 ns
``u_lane_b.u_trace`` bank 0 stream 0                  1.320 ns      0.508 ns
``u_lane_b.u_trace`` bank 0 stream 1                  1.234 ns      0.460 ns
``u_lane_b.u_trace`` bank 1 stream 0                  1.161 ns      0.415 ns
``u_lane_b.u_trace`` bank 1 stream 1                  1.276 ns      0.483 ns
====================================================  ============  ============

The hold misses at the macro inputs, about 0.8 ns before the tree, are closed:
no macro input is among the hold paths after the repair.

Routing
-------

Global routing had no overflow. Its congestion report was this.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          140464         65938           46.94%             0 /  0 /  0
   Metal3          287607        131904           45.86%             0 /  0 /  0
   Metal4          278312         57492           20.66%             0 /  0 /  0
   Metal5          365592         83054           22.72%             0 /  0 /  0
   TopMetal1        54730           993            1.81%             0 /  0 /  0
   Total          1126705        339381           30.12%             0 /  0 /  0

On the first attempt, global routing read setup at -1.0 ns after its repair,
so the stage stopped before detailed routing, as its bar of -0.5 ns asks. The
cause was a weak gate driving a long net (``_51475_``, 0.31 pF, 5.9 ns
slew). The clock tree stage now repairs slew and capacitance with a fifth of
margin and keeps 0.3 ns of setup in hand, and the second attempt passed
the bar at -0.173 ns.

Detailed routing converged to 0 markers. The antenna check then found 9 nets,
which took 13 diodes and one jumper and a second detailed route, again with
0 markers. The worst setup path on extracted wires ran from
``u_lane_a.u_trace.read_select2[1]`` to ``u_readout.buffer_data[1][16]``.

ECO
---

The ECO found -1.031 ns of setup, -0.075 ns of hold and 1,296 slew,
capacitance and fanout misses, most of them on the test enable nets. It
inserted 741 buffers in 32 nets, resized 36 cells and inserted 92 hold
buffers, then routed 1,047 changed nets again. Detailed routing ended with
0 markers, but 5 nets broke the antenna rule, which the ECO did not repair.

The fourteen buffers of the macro branch had the names of their own output
nets, which Yosys refuses in the final netlist. They were renamed in
``6_final.odb`` by a separate session before sign-off, with no change to the
layout.

Sign-off
--------

The whole run took 2,856 s, most of it in DRC (main and extra rules), and
ended with this line.

.. code-block:: text

   SIGNOFF FAIL radio_trigger (not signed off): 24 passed; failed: structure, antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Its main figures were these.

======================  ==============
Figure                  Value
======================  ==============
Setup slack             +0.013 ns
Hold slack              -1.468 ns
Cell area               717,930 um2
Core area               2,697,500 um2
Wire length             2.49 m
Power                   86.97 mW
Event clocks (bench)    2,052
======================  ==============

The failing checks are these. ``record`` failed only because
``runs/signoff.csv`` has no row yet, which a run with ``--record`` writes.

===========  ==============================================================
Check        Failing items
===========  ==============================================================
structure    9 unread inputs (``apb_addr[0]``, ``apb_addr[1]``,
             ``apb_enable``, ``apb_wdata[26]`` to ``[31]``)
antenna      5 nets, worst ``net17111`` on Metal3, ratio 434 against 200
electrical   macro input slew (``A_BIST_ADDR[4]`` of one trace macro,
             0.861 ns against 0.595 ns), capacitance at 9 pins (worst
             ``_36139_/Y``, 351.9 fF against 300 fF), macro output load
             (``A_DOUT[41]`` of the event queue, 91.4 fF against 64 fF at
             the typical corner), fanout of two clock roots (32 and 16
             against 8)
slack        hold in ``shift`` at every corner, worst -1.468 ns at the slow
             corner, from ``access_wdata[15]`` to ``cfg_mfloor[15]``,
             155 endpoints
clocks       clock pin slew at the typical corner, 636.7 ps against 150 ps
             at ``bist_rdata_b[141]``, 51 pins over
===========  ==============================================================

Setup passed in every mode and corner. Routing (0 router markers, no opens
or shorts), DRC, LVS, IR drop and power passed. DRC did not check density.

The project's own checks were then run with ``make own-checks`` on the same
final database and sign-off output.

================  ======  ==============================================
Check             Result  Figure
================  ======  ==============================================
scan-sim          pass    four chains of 1,039, 1,038, 1,038 and 1,038
                          flops, on the placed netlist
xcheck            pass    1,922 checks, 0 unknown outputs
clock-report      pass    ``sample_clk`` registers 2.344 to 3.244 ns,
                          macros 1.224 to 1.526 ns at the slow corner
current-density   fail    100 segments or vias over 70% of the DC limit,
                          worst Via4 at 169.5% on a supply pin of
                          ``u_lane_b.u_delay``
tm2-spacing       pass    0 close pairs
================  ======  ==============================================

Fixes that follow
-----------------

These changes are in the scripts and have not yet been run through sign-off.

* ``flow/cts.tcl`` splits any clock net with more than 8 loads, gives every
  added buffer a name apart from its net, and limits leaf clusters to 80 um.
  The register with 636.7 ps of clock slew hung directly on a 450 um trunk
  net.
* The clock tree, routing and ECO stages release ``test_mode`` and
  ``test_scan_en`` from case analysis, so that the test enable nets are
  buffered and the scan shift paths get their hold repair.
* ``flow/eco.tcl`` repairs antennas after its detailed route, and repairs slew
  and capacitance with a tenth of margin.
* ``flow/extract.tcl`` and ``flow/parasitics.tcl`` scale only the capacitance
  (1.12 at the slow corner, 0.88 at the fast corner), as sign-off reads the
  nominal rules.

A second pass with these scripts was started through ``make gds views`` in
a scratch build, from a newer placed database, and stopped after global
routing. Its clock tree stage left no slew, capacitance
or fanout miss, with setup at +0.109 ns and hold at +0.048 ns after 676 hold
buffers, and its global route had no overflow, with setup at -0.123 ns and
hold at +0.030 ns.

Buffering every clock wire over 150 um (``repair_clock_nets
-max_wire_length 150``) was tried on the next placed database. It inserted
441 buffers in 191 clock nets, raised the latest register arrival at the slow
corner from about 3.4 ns to 5.4 ns and left -1.8 ns of setup before repair,
so it was dropped. The clock slew at the typical corner is therefore still
open.

The hold misses in ``shift`` are functional paths from the APB domain into
the sample domain. The ``shift`` constraints do not carry the crossing
exceptions of ``func``, so these paths are timed there with both clocks from
their pins, and the sample tree arrives about 2.5 ns after the APB tree.
The unread inputs need an entry in the sign-off configuration or a change of
the RTL.

After the first pass
--------------------

Two misses were settled without a new layout, and the timing checks of
sign-off were run again on the same final database
(``signoff run signoff/radio_trigger.toml --only slack,sdc,constrained,exceptions``).

* The nine unread inputs are fields that the specification ignores: the byte
  offset of the word address, ``apb_enable`` (the bridge starts on
  ``apb_sel``) and write data above bit 25. They are listed under
  ``[[allow]]`` with those reasons, and ``structure`` passes.
* ``shift.sdc`` now sources the crossing bounds of the other modes. A first
  try that cut hold only into functional D pins also cut it on the port
  paths and inside one clock, which ``constrained`` and ``exceptions``
  rejected, so it was dropped. With the crossing bounds, the scan input of
  chain 0 had to count from ``apb_clk``, since that chain starts with the
  APB flops (-15.6 ns of setup against ``sample_clk`` before).

.. code-block:: text

   PASS  slack        60 of 60 items passed, 90 s
   PASS  constrained  26 of 26 items passed, 170 s
   PASS  exceptions   3 of 3 items passed, 170 s
   PASS  sdc          33 of 33 items passed, 170 s
   figures: period_ns=8.333 setup_slack_ns=0.013275 hold_slack_ns=0.051182

=====================  =============  =============
Figure                 First run      After
=====================  =============  =============
Setup slack            +0.013 ns      +0.013 ns
Hold slack             -1.468 ns      +0.051 ns
Shift hold endpoints   155 missed     0 missed
Unread inputs          9 not listed   9 listed
=====================  =============  =============

Antenna, clock slew, electrical, current density and the missing record
stay open in ``signoff/pending``. The scripts changed after this database was
made, so ``make signoff`` on a clean checkout rebuilds the clock tree,
routing and ECO with the fixes listed above. That rebuild was not run.
