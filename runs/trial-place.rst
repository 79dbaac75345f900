Trial placement
===============

This run took radio_trigger from the RTL through synthesis, floorplan, power
grid and placement at ``ORDER`` = 4, with ``make place``, to see the size of the
block, the placed timing and the congestion before scan and the clock tree.
Scan flops are not inserted yet, so every flop is still a plain ``dfrbpq`` and
the clocks are ideal. Hold is therefore not judged here.

Results
-------

=============================================  ==================================
Figure                                         Value
=============================================  ==================================
Cells after mapping buffers are removed        43,798 (4,271 flops)
Cell area with flops at scan size              686,213 um2
Macro area                                     901,142 um2
Core                                           2,062.08 x 1,375.92 um
Die                                            2,082.24 x 1,398.60 um
Lanes between macro rows                       295.28 um, 67 cell rows between halos
Utilization at the floorplan (scan size)       56.0%
Utilization after placement                    55% (1,558,262 um2 with macros)
Setup WNS, slow corner                         +0.201 ns
Setup TNS, slow corner                         0.000 ns
Hold WNS, slow and fast corner, ideal clocks   -0.800 ns and -0.33 ns
Global route overflow                          0
=============================================  ==================================

The tool's own lines:

.. code-block:: text

   [INFO RSZ-0026] Removed 45926 buffers.
   cells 43798, flops 4271, cell area at scan size 686213 um2, macro area 901142 um2
   core 2062.08 x 1375.92 um, die 2082.24 x 1398.60 um
   macro rows 191.34 um tall, lanes 295.28 um, 67 cell rows between halos
   worst slack max 0.201
   worst slack min -0.800
   tns max 0.000
   Design area 1558262 um^2 55% utilization.

The worst setup paths at the slow corner lie in the predictor's gradient stage
of lane A, from ``u_lane_a.error_shift[0]`` to
``u_lane_a.u_predictor.gradients[1][14]`` with +0.21 ns. The scan flops are
expected to take part of this margin. The worst APB-side path runs from
``access_addr[1]`` to ``u_apb_bridge.rdata_hold[23]`` with +1.99 ns. The hold
misses are the input hold times of the macros (``push_entry[8]`` to the event
queue's ``A_DIN[8]``, -0.80 ns at the slow corner). They are left to the clock
tree stage, where the macro clocks are balanced and hold is repaired.

Global routing with the layer adjustments of the placement stage gave no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          150741         59981           39.79%             0 /  0 /  0
   Metal3          309163        123449           39.93%             0 /  0 /  0
   Metal4          360565         45421           12.60%             0 /  0 /  0
   Metal5          469622         71967           15.32%             0 /  0 /  0
   TopMetal1        58092          1536            2.64%             0 /  0 /  0

Run times on 8 threads were 94 s for synthesis, 11 s for the floorplan, 12 s
for the power grid and 261 s for placement.

Size against the plan
---------------------

The cell area is larger than planned. With every flop at scan size the cells
take 0.69 mm2 instead of about 0.43 mm2, so at 56% utilization the core grows
from about 1,890 x 1,260 um to 2,062 x 1,376 um. The floorplan script sizes the
core from the netlist, so the outline follows the RTL until it is frozen.
Synthesis of the same RTL at each predictor order gave these counts (mapping
buffers left out, areas from the synthesis report without scan):

=======  ========  ============
ORDER    Cells     Area (um2)
=======  ========  ============
3        38,457    523,446
4        43,787    593,786
5        48,388    647,454
=======  ========  ============

The RTL changed while these runs were made. The order counts come from a later
synthesis than the placement above, which differs from it by 11 cells.

Checks on bad inputs
--------------------

The placement stage and the floorplan check were each run once on a damaged
input to see them fail. The inputs lived in the build folder only.

=========================================  ==========================================================
Damage                                     Failure
=========================================  ==========================================================
``trig_out`` output delay removed          ``place: check_setup found 1 problems``
                                           (``unconstrained endpoint: trig_out``)
Input delay on ``adc_c_sample0*``          ``[WARNING STA-0366] port 'adc_c_sample0*' not found``,
                                           then ``place: reading ... gave a warning``
VDD tap vias removed                       ``[ERROR PSM-0069] Check connectivity failed on VDD.``
Event queue moved onto its neighbour       ``place: macro u_event_queue.u_memory.u_macro overlaps
                                           u_lane_b.u_trace.g_bank\[1\].g_stream\[1\].u_memory.u_macro``
Delay line A mirrored, halo 10 um,         ``FAIL u_lane_a.u_delay.u_memory.u_macro is MX, not R0``,
signal layers up to TopMetal2              ``FAIL MACRO_HALO is 10 um``, ``FAIL SIGNAL_LAYERS is
                                           Metal2-TopMetal2``, ``floorplan check: 39 failures``
=========================================  ==========================================================

The first macro check relied on ``check_placement``, which passed the
overlapping macros and let the run continue into timing repair. The placement
stage now checks each macro itself before placing anything.

Sign-off before routing
-----------------------

``signoff run signoff/radio_trigger.toml --early build/radio_trigger/3_place.odb``
gave ``SIGNOFF PARTIAL`` with lock, constrained, exceptions and sdc passed in
all three modes. Two earlier attempts failed the sdc and constrained checks,
because the SDC set drivers and loads on ports that no ``[[timing.port]]``
names, and because the shift mode left the functional ports without delays.
The sign-off configuration now names those ports, and shift mode keeps the
functional budgets.

Not checked
-----------

Scan, the clock tree, hold repair and routing are not part of this run. After
repair no pin exceeded its slew, capacitance or fanout limit at placement
(an earlier run of older RTL left ``A_MEN`` of one whitened trace macro
0.16 ns over its 0.6 ns slew limit). The layout picture ``trial-place.png`` was
saved from the placed database by ``flow/image.tcl``
(``BUILD=build/radio_trigger QT_QPA_PLATFORM=offscreen openroad -exit
flow/image.tcl``, then
``convert -colors 16``).
