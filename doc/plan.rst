radio_trigger specification
===========================

radio_trigger is the signal path of a cosmic-ray radio station's digitizer chip.
Two external 12-bit ADCs at 240 MSPS deliver two samples per clock for each
polarization. Each polarization passes through a delay line and an order-3
linear predictor that is adapted by normalized LMS on every clock, so that
narrow-band interference is removed and the residual is a whitened trace. The
energy of the residual over 8 samples is compared with a multiple of its running
mean, and a trigger fires when both polarizations cross within a programmable
window. The raw and whitened traces around each trigger are frozen in SRAM
and read out over a 32-bit valid/ready port together with a time stamp taken
from the station's 1PPS.

The block is flat, clocked by ``sample_clk`` at 120 MHz (8.333 ns), and is
implemented in IHP SG13G2 with 11 SRAM macros and, at ORDER = 3, about
38,000 standard cells after synthesis.
Ports, registers and the behaviour seen at them are given in the interface
specification. This page defines the arithmetic, the
pipeline, the memories, the clocks and the physical plan.

Notation
--------

Edges of ``sample_clk`` are numbered. Pair *j* is the pair of ADC words that
the input register captures at edge *j*. Its samples are x[2j] (``sample0``)
and x[2j+1] (``sample1``), so sample *n* belongs to pair floor(n/2).

``>>`` is an arithmetic shift right (rounding towards minus infinity), and
``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for s > 0 and ``v`` for s = 0.
``satN(v)`` clamps ``v`` to the range of an N-bit two's complement number.
``lead(v)`` is the position of the most significant one of an unsigned value,
and 0 for v <= 1.

The sample path is *started* at a pair m0 (interface specification, section
Start and stop), and n0 = 2 m0 is its first sample. Every quantity below is
defined from pair m0 on. ``ORDER`` (written P below) is 3. The requirements accept 3 to 5, and the
trial synthesis counts in the run table put 3 nearest the planned 31,000
cells.

Number formats
--------------

============================  ========  ===================================
Quantity                      Bits      Format
============================  ========  ===================================
ADC sample x                  12        signed integer
Delayed sample y              12        signed integer
Coefficient w                 16        signed, 14 fraction bits (Q1.14)
Coefficient in products c     10        signed, c = w >> 6 (Q1.8)
Residual r                    12        signed integer, saturated
Quantized error e             6         signed, saturated
Gradient g                    19        signed integer
Power estimate Q              23        unsigned integer (sample units squared)
Envelope E                    26        unsigned integer
Envelope mean M               26        unsigned integer
Threshold multiple K          8         unsigned, 4 fraction bits (Q4.4)
Time stamp                    32        unsigned sample count
Peak                          12        unsigned, E >> 13, saturated
============================  ========  ===================================

Signal path
-----------

Delay line
   With delay D (0 to 512 samples) the delayed stream is
   y[n] = x[n - D] when n - D >= n0, and y[n] = 0 otherwise. The taps therefore
   read zero until the delay line holds D samples written since the start.

Prediction and residual
   Pair j is predicted with the coefficient set W(j) = (w_1 ... w_P) and with
   c_k = w_k >> 6. For each sample n of the pair::

      pred[n] = (sum over k = 1..P of c_k * y[n - k]) >> 8
      r[n]    = sat12(x[n] - pred[n])

   Note that with D = 0 the first tap of ``sample1`` is ``sample0`` of the same
   pair.

Power estimate
   Q(m0) = PFLOOR, and for every pair j >= m0::

      s(j)     = (x[2j]^2 + x[2j+1]^2) >> 1
      Q(j + 1) = Q(j) + ((s(j) - Q(j)) >> 8)

   The difference is signed. Q never leaves 0 to 2^23 - 1, so no saturation
   is needed.

Error and update
   The update from pair j uses L = lead(Q(j)), the estimate of the pairs before
   it::

      qs      = max(0, floor(L / 2) - 3)
      e[n]    = sat6(rnd(r[n], qs))                     for n = 2j, 2j+1
      g_k(j)  = e[2j] * y[2j - k] + e[2j+1] * y[2j+1 - k]  for k = 1..P
      ns      = min(31, max(0, L - qs + MU - 12))
      d_k(j)  = rnd(g_k(j), ns)

   The update loop has a fixed delay of three pairs. W(m0) = 0, and for
   j >= m0::

      W(j + 1) = sat16(W(j) + d(j - 3))   if pair j - 3 is adapted
      W(j + 1) = W(j)                      otherwise

   Pair i is adapted when i >= m0 + SETTLE and CTRL.ADAPT is set. Pairs before
   m0 are never adapted. The coefficients updated from pair j are thus used
   first by pair j + 4, whose products start at edge j + 4, within the 6-clock
   bound of the requirements.

Envelope
   For every sample n >= n0, with r[i] = 0 for i < n0::

      E[n] = sum over i = 0..7 of r[n - i]^2

   The mean starts at M(m0) = MFLOOR, and for every pair j >= m0::

      M(j + 1) = M(j) + ((((E[2j] + E[2j+1]) >> 1) - M(j)) >> 10)

   Sample n of pair j crosses the threshold when 16 E[n] > K M(j), j >= m0 +
   SETTLE, and CTRL.TRIG_EN is set.

Coincidence
   With crossings Xa and Xb of the two lanes and window W (1 to 32 samples),
   sample n fires when

      (Xa[n] and Xb[i] for some i in n-W+1..n) or (Xb[n] and Xa[i] for some i in n-W+1..n).

   Crossings before n0 count as absent. Crossings inside a dead time stay in
   the window history. Pair j triggers when one of its samples
   fires and pair j lies outside the dead time. The trigger sample is the
   earlier sample of the pair that fires, which is ``sample1`` when only
   ``sample1`` fires. A trigger at pair j starts a dead time
   of DEADTIME pairs (j + 1 to j + DEADTIME), whether or not its event is
   queued. The peak of the trigger is min(4095, max(Ea[n], Eb[n]) >> 13) at the
   trigger sample n.

Pipeline
--------

A pair captured at edge 0 passes these register stages. The same stage
numbers are used for every unit of the lane.

=====  ===================================================================
Edge   Stage
=====  ===================================================================
0      input register, delayed taps aligned with it
1      products c_k * y, partly reduced; s(j) squares
2      prediction, residual, saturation; Q(j + 1); lead(Q(j))
3      quantized error, gradient summed over both samples; residual squares
4      normalizing shift and saturating accumulate into W; 8-sample sums
5      comparison with K M; mean update
6      coincidence, dead time, trigger decision, event queue push
7      transport register towards the east edge
8      ``trig_out`` register
=====  ===================================================================

``trig_out`` is high from edge j + 8 to edge j + 9 for a trigger at pair j,
within the 10-clock bound. The coefficients written at edge j + 4 from pair j
are read by the products of pair j + 4. Each coefficient fans out to both
samples' products and to its own update, so these cones are placed together
at the west end of the lane.

Memories
--------

==================================  =====  ===============================================  ========
Macro                               Count  Use                                              Row
==================================  =====  ===============================================  ========
RM_IHPSG13_2P_256x32_c2_bm_bist     2      delay line of each lane, port A writes,          north,
                                           port B reads                                     south
RM_IHPSG13_1P_512x32_c2_bm_bist     8      trace banks 0 and 1: A raw, A whitened,          all rows
                                           B raw, B whitened
RM_IHPSG13_1P_256x48_c2_bm_bist     1      event queue                                      lower
                                                                                            middle
==================================  =====  ===============================================  ========

Every macro is reached through its wrapper (``sram_2p_256x32``,
``sram_1p_512x32``, ``sram_1p_256x48``), which captures the read data in a
register with no logic in front of it. Read data therefore appears at the
wrapper output one clock after the read edge. At the slow corner the macros
give read data 5.3 ns (256 words) and 6.4 ns (512 words) after the clock, which
leaves 1.8 ns and 0.7 ns for the wire to that register, its setup time, OCV and
the 0.25 ns uncertainty. The macro clocks are balanced to arrive ahead of the
registers that face them, which gains the read path and the large input hold
times of the macros. ``A_DLY`` and ``B_DLY`` are tied high. The BIST clock pin
of each macro is the same net as its clock pin, because the Liberty views time
read data from the functional clock only.

Delay line hazards
   The 2P macro has no protection against a read and a write of one address
   in one clock. A pair is written one clock after capture and its taps are
   needed two clocks after the read. Delays below 8 samples are therefore
   served from a register pipeline with the macro read disabled. From 8 samples
   up, the macro holds pairs as a circular buffer, the read address trails the
   write address by at least one word, and odd delays are realigned from two
   consecutive words. At D = 512 the read trails the write by 253 words.

Trace banks
   A trace bank is the set of four 512-word macros with the same index. The
   bank rules are given in the interface specification.

Clocks and resets
-----------------

================  =========  ==================================================
Clock             Period     Domain
================  =========  ==================================================
``sample_clk``    8.333 ns   everything except the APB bridge
``apb_clk``       20 ns      APB bridge, asynchronous to ``sample_clk``
================  =========  ==================================================

The APB bridge passes each access to the sample domain with a four-phase
request and acknowledge, each through ``sync_2ff``. Address, write data,
direction and read data are held in registers that have no reset and load only
when a transfer starts or is acknowledged, so they are stable whenever the
other domain samples them. ``pps_in`` and ``test_mbist_en`` enter through
``sync_2ff``. Every crossing is bounded by one sample period.

``sample_rst_n`` and ``apb_rst_n`` assert asynchronously and are released
through ``reset_sync`` in their own domain. ``sample_rst_n`` also has a
``reset_sync`` in the APB domain, which tells the bridge that the sample domain
is in reset. ``test_mode`` bypasses every reset synchronizer.

Clock gates (``clock_gate``, built on sg13g2_slgcp_1 with its test enable on
``test_scan_en``) stop the coefficient registers when adaptation is off, the
recording path when no bank records, the readout when it is idle, the MBIST
controller when no test runs, and the configuration registers between writes.

Test
----

Every flip-flop is replaced by its scan equivalent. Four chains, balanced
within 10%, are stitched in placement order. A chain that passes from one
clock tree to the other gets a ``lockup_latch``, and no chain ends on the first
stage of a synchronizer. In the ``shift`` mode both clocks run at 20 MHz from
their pins. The ``mbist`` mode runs March C- over all 11 macros through their
BIST ports.

Signoff modes
-------------

=======  ====================================================================
Mode     Conditions
=======  ====================================================================
func     ``test_mode`` = 0, ``test_scan_en`` = 0, both clocks at speed
mbist    as func, with the MBIST controller running
shift    ``test_mode`` = 1, ``test_scan_en`` = 1, both clocks at 20 MHz
=======  ====================================================================
