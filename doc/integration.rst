Integration notes
=================

radio_trigger is delivered as one hard block of 2,030.40 x 1,364.58 um. This
page tells you what the chip around the block must provide and how the
delivered views describe the block. ``make views`` writes the views from the
final database into the build folder's views/ directory, and ``make
view-check`` reads them in a chip-level session of OpenROAD and of OpenSTA.

Views
-----

================================  =========================================================
File                              Content
================================  =========================================================
``radio_trigger.gds``             the layout, with the kit's cell and SRAM layouts merged in
``radio_trigger.lef``             the abstract, with the outline, every pin and obstructions
``radio_trigger_slow.lib``        timing at the slow corner (1.08 V, 125 C, max RC)
``radio_trigger_fast.lib``        timing at the fast corner (1.32 V, min RC)
``radio_trigger.v``               the final netlist without supplies, fill cells left out
``radio_trigger_power.v``         the final netlist with VDD and VSS, for LVS
``radio_trigger_slow.spef``       parasitics at the slow corner
``radio_trigger_fast.spef``       parasitics at the fast corner
``radio_trigger_func.sdc``        constraints of the func mode, as the block was timed
``radio_trigger_mbist.sdc``       constraints of the mbist mode
``radio_trigger_shift.sdc``       constraints of the shift mode
================================  =========================================================

Each Liberty view is written in a session that holds only its own corner, so
the fast view carries fast delays on every arc. Both views model the func
mode. The SDC files refer to register pins inside the block, so they serve
timing of the block with its netlist and SPEF, not the chip's constraints.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline. Route nothing over the block, and reach each pin from outside the
outline. ``make view-check`` links a wrapper of the block to the abstract and
both Liberty views, and prints the pin count, the area and one input and one
output arc of each view beside the budgets below.

Supply
------

The block's only supply pins are five TopMetal2 taps per rail, ten in all.
Each rail has three taps on the north edge and two on the south edge. A tap is
20 um wide and reaches 11.34 um from the die edge to the core. Connect each
tap to the chip's core ring with TopMetal2.

=====  =====  ============  =========  ========  ====================
Rail   Edge   Centre x um   Layer      Width um  y um
=====  =====  ============  =========  ========  ====================
VDD    north  303.24        TopMetal2  20.00     1,353.24 to 1,364.58
VDD    north  973.32        TopMetal2  20.00     1,353.24 to 1,364.58
VDD    north  1,810.92      TopMetal2  20.00     1,353.24 to 1,364.58
VDD    south  470.76        TopMetal2  20.00     0 to 11.34
VDD    south  1,475.88      TopMetal2  20.00     0 to 11.34
VSS    north  387.00        TopMetal2  20.00     1,353.24 to 1,364.58
VSS    north  1,057.08      TopMetal2  20.00     1,353.24 to 1,364.58
VSS    north  1,727.16      TopMetal2  20.00     1,353.24 to 1,364.58
VSS    south  554.52        TopMetal2  20.00     0 to 11.34
VSS    south  1,559.64      TopMetal2  20.00     0 to 11.34
=====  =====  ============  =========  ========  ====================

The grid was sized so that the block alone uses the whole drop budget of 2%
at 1.25 times its peak workload. If the ring adds drop, the two drops add.

TopMetal2
~~~~~~~~~

TopMetal2 inside the block carries power only. Do not route signals over the
block on it, and keep the chip's own TopMetal2 lines outside the outline
except where the ring lands on a tap. The kit's rule TM2.bR asks 5 um between
a TopMetal2 line wider than 5 um and any other TopMetal2 line that runs beside
it for more than 50 um. Keep that space between the ring and the block's
straps, between neighbouring ring connections to the taps, and between any
TopMetal2 fill and the block's lines. The GDS holds no metal fill, so the
chip's fill step covers the block as well.

Signals
-------

Signals inside the block use Metal1 to Metal5 and TopMetal1. The signal pins
lie on Metal3 on the west and east edges and on Metal2 on the north and south
edges, each 0.20 x 0.72 um at the die edge. The ADC and sample clock pins are
on the west edge, trigger and readout on the east edge, APB on the north
edge, and 1PPS and test pins on the south edge. The pin table (radio_trigger
pins) gives the layer and position of every signal and supply pin by edge.

The port budgets assume the ADC interface is adjacent to the west edge and the
station controller sits across the die from it.

==================  ===========================================================
Interface           What the block assumes
==================  ===========================================================
ADC                 data valid 3.3 ns after the edge
Trigger             ``trig_out`` needed 4.2 ns before the next edge
Readout             outputs needed 3.7 ns before the next edge, ``readout_ready``
                    arrives 3.7 ns after the edge
APB                 9 ns in and out at 50 MHz
1PPS, MBIST start   asynchronous, synchronized inside
==================  ===========================================================

Clocks and port timing
----------------------

``sample_clk`` (120 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each
other in functional use. The budgets above count from the mean arrival of each
clock at the block's registers, not from the clock pin. At the pins each
budget is therefore later by the block's insertion delay.

==============  ==================  ==================
Clock           Mean arrival, slow  Mean arrival, fast
==============  ==================  ==================
``sample_clk``  1.856 ns            0.829 ns
``apb_clk``     0.642 ns            0.253 ns
==============  ==================  ==================

These and the ranges below come from the Liberty views of the release-2.1 run
(runs/release-2.1.rst), printed by ``make view-check``.

The Liberty views carry the port timing from the clock pins. Each
clock-to-output arc includes the block's clock tree, and each setup and hold
arc of an input is measured against the edge at the clock pin. The arcs
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``sample_clk`` and
``apb_clk`` give the earliest and latest insertion delay over the clock pins
inside the block, which your clock tree can balance against. The comment of
each Liberty library gives the mean arrival of both clocks at its corner.

==============  =====================  =====================
Clock           Insertion range, slow  Insertion range, fast
==============  =====================  =====================
``sample_clk``  0.961 to 2.050 ns      0.421 to 0.915 ns
``apb_clk``     0.543 to 0.690 ns      0.214 to 0.272 ns
==============  =====================  =====================

Time the chip with propagated clocks. With ideal clocks OpenSTA takes the
block's clock tree path off every arc, and the ports then look an insertion
delay earlier than they are. The arcs were made with no driving cell at the
clock pins, and their tables depend on the output load only. Drive
``sample_clk`` and ``apb_clk`` with a sharp edge, since a slow edge at the pin
adds delay that the views do not show. Sign-off timed the block with an
sg13g2_buf_4 driving each clock pin.

Resets
------

================  ==========================  ==============================
Reset             Minimum low time            Release
================  ==========================  ==============================
``sample_rst_n``  100 ns (12 sample clocks,   two-stage synchronizer in the
                  5 APB clocks)               sample domain
``apb_rst_n``     100 ns                      two-stage synchronizer in the
                                              APB domain
================  ==========================  ==============================

Both resets assert asynchronously. The block releases them through its own
synchronizers, so you may release them at any time. With ``test_mode`` high
the synchronizers are bypassed and the reset pins act directly.

Test
----

Hold ``test_mode``, ``test_scan_en`` and ``test_scan_in`` low in functional
use.

Scan shift
~~~~~~~~~~

In scan shift you hold ``test_mode`` and ``test_scan_en`` high and drive both
clock pins in phase from one tester clock at 20 MHz. The four chains run from
``test_scan_in[i]`` to ``test_scan_out[i]``. Chain 0 starts in the
``apb_clk`` registers and passes to the ``sample_clk`` registers through a
lockup latch, which is transparent while its clock (``apb_clk``) is low. The
latch keeps the shift correct only when both clocks come from one source in
phase. The shift mode therefore times ``sample_clk`` and ``apb_clk`` as
synchronous clocks of one period.

Memory BIST
~~~~~~~~~~~

You run memory BIST in functional conditions, with ``test_mode`` and
``test_scan_en`` low and ``sample_clk`` at speed.

1. Request a run with a rising edge on ``test_mbist_en`` or by writing 1 to
   CTRL.MBIST_START (bit 8 at offset 0x000). A request by either means while
   a run is pending or active is ignored.
2. The run starts once the readout is between events, and it discards queued
   events and frozen traces.
3. ``test_mbist_done`` and STATUS.MBIST_DONE rise at the end of the run. With
   no event being read out, ``test_mbist_done`` rises 5,215 to 5,217 sample
   clocks after the request.
4. Read ``test_mbist_fail`` or STATUS.MBIST_FAIL for the result, and the
   MBIST register at offset 0x030 for the macro that failed.

The sample path then starts again under its normal start rule.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which makes each lane's envelope mean readable over APB
as NOISE_A (0x034) and NOISE_B (0x038), as the interface specification gives. The change was
made on release 1.1's routed layout, so the block's outline, pins, pin order, supply taps, clock
tree and every cell that the ECO did not remove or resize keep their places. At release 1.2's
commit (266032f) ``make views`` writes release 1.2's views into build/radio_trigger_eco1/views
with the same file names (README, ECO 1, gives the command). From release 2.0, which lays the
block out again with ECO 1 in the RTL, the views are those of build/radio_trigger/views, and
the table below compares release 1.2 with release 1.1 only.

==================================  ===========================================================
View                                Change from release 1.1
==================================  ===========================================================
``radio_trigger.lef``               none, release 1.2's ``make views`` fails unless it equals
                                    release 1.1's
``radio_trigger_slow.lib``,         new, from the changed layout; the ports and arcs are the
``radio_trigger_fast.lib``          same, their values may move
``radio_trigger.v``,                new, with the read path's new cells and the timing ECO's
``radio_trigger_power.v``           repairs
``radio_trigger_slow.spef``,        new
``radio_trigger_fast.spef``
``radio_trigger.gds``               new, the same outline, pins and supply taps
``radio_trigger_*.sdc``             the same constraints, written again; the port delays refer
                                    to the register whose clock arrival is the mean, now
                                    ``u_readout.buffer_data[1][6]`` for ``sample_clk``
==================================  ===========================================================

The port budgets count from the mean clock arrival at the registers, which each Liberty
view gives in its comment. In the eco1 run (runs/eco1.rst) it moved from release 1.1's
values as follows; the budgets at the ports are unchanged, and a chip that balances its
clocks to the block's arrival uses release 1.2's figures.

==============  ===================  ===================  ===================  ===================
Clock           Release 1.1, slow    Release 1.2, slow    Release 1.1, fast    Release 1.2, fast
==============  ===================  ===================  ===================  ===================
``sample_clk``  1.611 ns             1.633 ns             0.713 ns             0.722 ns
``apb_clk``     0.498 ns             0.522 ns             0.208 ns             0.216 ns
==============  ===================  ===================  ===================  ===================

For software, reads of 0x034 and 0x038 now return the two noise levels without
``apb_slverr``, and every other address behaves as in release 1.1.

Release 2.0
-----------

Release 2.0 lays the block out again with ECO 1 in the RTL and draws less power. It is commit
9aa7380, signed off by the release-2.0b run (README). Its views keep release 1.2's abstract:
``make lef-check`` compares the LEF with release 1.2's and passed, so the outline, pins, pin order
and supply taps are the same. The changes for chip integration are these.

- The block draws about 10 mW less on the workload (77.91 mW in the release-2.0b run).
- WINDOW and DEADTIME act from the pair after the write arrives, as the interface
  specification says. Up to release 1.2 a new WINDOW already decided the coincidence of the
  4 pairs before that pair, and a new DEADTIME the dead time of triggers in the 5 pairs
  before it. Software that writes either register while the path runs sees the change
  those few pairs later. MU, THRESH, CTRL.ADAPT and CTRL.TRIG_EN keep their timing.
- The clock tree's mean register arrival moves (1.977 ns at the slow corner in the release-2.0b
  run, 1.738 ns in release 1.2), and with it the SDC's budgets and its reference register.
- The grid's Metal4 straps stand at 18.9 um instead of 25.2 um inside the block. The abstract
  does not change, since the LEF marks every routing layer as occupied over the block.
- Clearing CTRL.ENABLE stops the path at the first pair after the write, as Start and stop
  gives. Up to release 1.2 the stop fell on the pair five clocks before the write, and
  triggers of the pairs in between were dropped without an event or a LOST count. M and the
  coefficients take the stop pair and the one after it, and ENABLE set again before the path
  has stopped cancels the stop.
- A rising edge on ``pps_in`` or ``test_mbist_en`` counts only after the pin has been low at a
  running edge (Resets). Up to release 1.2 a pin that was high at the release of
  ``sample_rst_n`` read as an edge, so a reset during a 1PPS pulse zeroed C and flagged every
  event as aligned to the second, and ``test_mbist_en`` held high requested another run.
- The APB bridge sees the sample reset through a synchronizer. A transfer in the first three
  APB cycles after the sample domain leaves reset may complete with ``apb_slverr``, and a
  transfer whose access was made before a sample reset completes as usual.

Release 2.1
-----------

Release 2.1 mends the start of the path next to an MBIST request and lays the block out again. It
is commit 8d80a2f, signed off by the release-2.1 run (README). ``make lef-check`` passed, so the
outline, pins, pin order and supply taps are release 1.2's. The changes for chip integration are
these.

- The path does not start between an MBIST request and the end of its run. Up to release 2.0 a
  CTRL write that set ENABLE and MBIST_START together, a write of ENABLE that arrived at the edge
  at which a ``test_mbist_en`` request was taken or at the next edge, or a 1PPS start in those
  clocks started the path for a few clocks before the run stopped it. NOISE_A, NOISE_B and the
  coefficients then read MFLOOR after three pairs and 0 during the run, where they now keep the
  values that the stop left, and STATUS.RUNNING stays 0.
- The mean register arrival in the Liberty views moves to 1.856 ns at the slow corner and
  0.829 ns at the fast corner, and the SDC's budgets move with it.

Antenna diodes
--------------

The flow after release 2.1 gives every SRAM macro input and every gate that a macro output
drives an antenna diode, and ends with an antenna stage that checks the GDS with the kit's
antenna deck, with a diode counted only from the metal that joins it, and gives a diode to each
gate that it finds over the limit (doc/plan.rst, Antennas at the macros). The antenna-1 run
(runs/antenna-1.rst) laid release 2.1's RTL out with it: ``make lef-check`` passed, so the
outline, pins and pin order are unchanged, and the GDS holds 2,663 ``sg13g2_antennanp`` cells
with no gate over the limit. The ports and their budgets are unchanged; the Liberty views and
SPEF of that run come from its own layout.

SRAM models
-----------

Several figures rest on the kit's own models of the 11 SRAM macros and not on
a measurement of this layout.

==========================================  ==========================================
Figure                                      Model it rests on
==========================================  ==========================================
setup and hold slack of the macro paths     the macros' Liberty timing at each corner
power, static drop and current density      the macros' Liberty internal power and
                                            leakage
MBIST results on the final netlist          the macros' Verilog simulation models
==========================================  ==========================================

Open items
----------

Sign-off passed on the release-2.1 run (runs/release-2.1.rst), and the block meets its own
targets there: register skew 0.353 ns against 0.8 ns and mean insertion 1.971 ns against 2.0 ns
at the slow corner, and at 1.25 times the workload's power every layer within 70% of the DC
limit, the busiest Via1 stack at 50.9%. No item is open. Setup keeps the least margin, 0.100 ns
on the register read path into the APB bridge.
