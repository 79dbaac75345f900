Predictor order and placement at ORDER 3
========================================

The first synthesis of the full RTL was run at ORDER 3, 4 and 5 with
``make trial-order`` to choose the predictor order from the cell count, as the
requirements allow between 3 and 5. The counts leave out mapping buffers, which
the floorplan stage removes, and count flops at their plain size.

=======  ======  =====  ===========
ORDER    Cells   Flops  Area um2
=======  ======  =====  ===========
3        38,457  4,153  523,446
4        43,787  4,271  593,786
5        48,388  4,401  647,454
=======  ======  =====  ===========

ORDER 3 comes nearest the planned 31,000 cells, so the RTL, the reference model
and its cases were set to 3. The design is still about a quarter larger than
planned, because each lane's arithmetic (twelve Booth products, four squares
and the carry-save trees) takes about 16,000 cells at ORDER 3.

The earlier ABC script also buffered every fanout, which gave 45,926 buffers
that the floorplan then removed. The buffering step was taken out of the
synthesis script, which left the cell count unchanged and cut the netlist to
38,468 cells.

``make place`` was then run at ORDER 3 with plain flops and ideal clocks.

.. code-block:: text

   cells 38468, flops 4153, cell area at scan size 607211 um2, macro area 901142 um2
   core 2010.24 x 1341.90 um, die 2030.40 x 1364.58 um
   macro rows 191.34 um tall, lanes 278.27 um, 63 cell rows between halos
   worst slack max 0.318
   worst slack min -0.791
   tns max 0.000
   Design area 1476273 um^2 55% utilization.
   Total          1260656        279411           22.16%             0 /  0 /  0

==========================  ============  ============
Figure                      ORDER 4       ORDER 3
==========================  ============  ============
Cells                       43,798        38,468
Core (um)                   2062 x 1376   2010 x 1342
Setup WNS, slow (ns)        +0.201        +0.318
Hold WNS, slow, ideal (ns)  -0.800        -0.791
Global route overflow       0             0
==========================  ============  ============

The worst setup paths start at the residual register of lane A and end in the
gradient registers of the predictor (``u_lane_a.residual0[5]`` to
``u_lane_a.u_predictor.gradients[0][6]``, +0.32 ns). The hold misses are the
input hold times of the macros with ideal clocks and are left to the clock
tree stage. Scan flops were not inserted in this run, so the margin that scan
takes is not known yet.
