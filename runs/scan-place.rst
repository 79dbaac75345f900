Placement with scan
===================

Every flop was replaced by its scan equivalent in the floorplan stage, before
the power grid, and four chains were stitched after global placement by a
serpentine over the placed positions. ``make place`` took 267 s on 8 threads.

.. code-block:: text

   4153 dfrbpq_1 became 4153 sdfrbpq_1
   chain 0: 1039 flops (73 apb_clk, lockup latch, 966 sample_clk), 22,565 um
   chain 1: 1038 flops, 22,958 um
   chain 2: 1038 flops, 24,076 um
   chain 3: 1038 flops, 22,674 um

The chains are within 0.1% of each other. The apb_clk flops lead chain 0, so the
chain passes from one clock tree to the other once, through ``scan_lockup_0``
(sg13g2_dllrq_1 on the inverted apb_clk). No chain ends on a synchronizer's
first stage. The scan enable reaches 4,160 SCE pins through its own tree of
596 buffers, because repair_design skips a net that case analysis holds.

===========================  ============  ============
Figure (slow corner, func)   Before scan   After scan
===========================  ============  ============
Setup WNS (ns)               +0.318        +0.147
Setup TNS (ns)               0             0
Hold WNS, ideal clocks (ns)  -0.791        -0.706
Design area (um2)            1,476,273     1,549,740
===========================  ============  ============

With the shift constraints, setup slack is +3.263 ns. The hold misses are
still the input hold times of the macros with ideal clocks, and none ends on a
scan data pin. The scan shift simulation of the placed netlist
(``make scan-sim``) shifted 1,056 to 1,057 bits through each chain without an
error, and it failed on chain 2 when one flop was skipped in a copy of the
netlist. The SRAM macros are empty boxes in that simulation.
