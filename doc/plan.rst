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
defined from pair m0 on. ``ORDER`` (written P below) is 3. The requirements accept 3 to 5, and
the trial synthesis counts in the run table put 3 nearest the planned
31,000 cells.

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

A register value written at edge t acts from pair t + 1 (interface
specification, Start and stop). A value read at stage s therefore passes s
copies that move only in the clocks after a configuration write: THRESH five
copies for the comparison at stage 5, WINDOW five copies and the window mask,
and DEADTIME six copies, for the decision at stage 6. MU, CTRL.ADAPT and
CTRL.TRIG_EN move with the pair's qualifiers. Up to release 1.2 the coincidence
stage read WINDOW and DEADTIME directly, so they acted from pairs t - 4 and
t - 5.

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
``sync_2ff``, and each edge detector ignores its first compare after reset, so
a pin that is high at the release gives no edge. Every crossing is bounded by
one sample period.

``sample_rst_n`` and ``apb_rst_n`` assert asynchronously and are released
through ``reset_sync`` in their own domain. The bridge learns that the sample
domain is in reset from a sample-domain register that is set at the first
running edge, through a ``sync_2ff`` in the APB domain, so no response decision
reads an asynchronously asserted net. That synchronizer and the acknowledge's
have no reset, so after an APB reset alone they show the sample side at once.
``test_mode`` bypasses every reset synchronizer.

Clock gates (``clock_gate``, built on sg13g2_slgcp_1 with its test enable on
``test_scan_en``) stop the coefficient registers when adaptation is off, the
recording path when no bank records, the readout when it is idle, the MBIST
controller when no test runs, and the configuration registers between writes.
From release 2.0 they also stop, to save power (Power), each macro's read
capture register except in the clock after a read, the crossing histories
while they are clear, the window mask with its window and dead-time copies for
six clocks after a configuration write, each lane's threshold copies for five,
the bridge's response hold between accesses, and
the delay line's short pipeline and odd-delay register while the delay does not
use them. Each enable is high on every clock on which the register would load
a new value.

Test
----

Every flip-flop is replaced by its scan equivalent. Four chains, balanced
within 10%, are stitched in placement order. A chain that passes from one
clock tree to the other gets a ``lockup_latch``, and no chain ends on the first
stage of a synchronizer. In the ``shift`` mode both clocks run at 20 MHz from
their pins. The ``mbist`` mode runs March C- over all 11 macros through their
BIST ports.

Register writes while the path runs
-----------------------------------

The locked testbench sets each register before a run starts. ``make config-write-sim`` writes
THRESH, WINDOW, DEADTIME, MU, CTRL.ADAPT, CTRL.TRIG_EN, DELAY and PRETRIG while crossings arrive
on both lanes, with the 46 writes listed in tests/cases/config_write/writes.txt: windows of 0, 1,
32 and above 32, thresholds from 3.0 to 8.0 both ways, dead times to and from 0, the trigger
enable off and on, adaptation on with two step sizes, PRETRIG 40, DELAY 200 and DELAY 5, and
pairs of writes that arrive as close together as the APB bridge allows (16 to 20 pairs). Each
write is timed on an APB edge so that it arrives at a planned pair t, read from the register
file's write strobe, and both lanes carry bursts that make the pairs beside t + 1 fire or miss by
the new value alone. The model applies each write of a field that acts while the path runs from
pair t + 1 and must give every ``trig_out`` pulse, every event header and every word of the
traced events. A write whose triggers would not change if it acted one pair earlier or later, or
that has no trigger before and after it, fails the test. Both header words of every event are
compared, TRACED and BANK included. The model takes them from the trace bank rules (interface
specification, Trace banks), with each bank freed at the edge at which the testbench saw the
last word of its event taken. The test takes about 130 s in Verilator, of which about 80 s build
the simulation and 10 s simulate 14,700 pairs, and about 50 s once the simulation is built.

DELAY and PRETRIG are copied at the start (interface specification, Start and stop), so writes
to them while the path runs must change nothing, and the run has no second start. The model
keeps both at their start values, 16 and 256. The three writes are placed 150 pairs apart inside
the trace of an event that follows the adaptation stretch, since only the coefficients that
adaptation leaves make the residuals depend on the delay. The readout is then still sending
earlier traces, so the other bank starts recording only about 1,050 pairs after the adaptation
event's bank freezes. The generator lays the run twice and places the event where the trace bank
rules start that recording. A probe
trigger about 140 pairs after the start of the recording has no trace under PRETRIG 256 and
would take the bank under PRETRIG 40. The test fails if a DELAY write, acting at once, would
change fewer than half the whitened words of the trace up to the next DELAY write, or if no
event after the PRETRIG write would change its bank or trace window. DELAY 5 is written as well
as DELAY 200 because the delay line sets its read address at the start. Copies that followed
DELAY would therefore change only delays below 8 or of the other parity.

``make config-write-check`` runs the test on rtl/ and on copies of it in which the window mask's
enable, the threshold copies' enable or the dead time comes one clock late, or in which the
copies of DELAY and PRETRIG follow their registers while the path runs
(tests/cases/config_write/). It passes only if rtl/ passes and every copy fails. It is part of
``make ci``.

On the RTL of release 1.2 the test failed: WINDOW acted from pair t - 4 and DEADTIME from
t - 5, since the coincidence stage read both directly (Pipeline). With the copies of release 2.0
it reads 559 ``trig_out`` pulses against 559 in the model, compares 8 traced events and passes,
and each of the four copies fails. On the copy whose DELAY and PRETRIG copies follow their
registers, the probe event at pair 14004 gets a trace in bank 1 from pair 13964 and the second
event at pair 14205 gets none. A copy in which only the delay copy follows fails on the whitened
words after DELAY 5, and its trace is unchanged after DELAY 200.

Edge detectors after a sample reset
-----------------------------------

``make reset-edge-sim`` checks which rising edges of ``pps_in`` and ``test_mbist_en`` count after a
release of ``sample_rst_n``, under the rules of the interface specification (Resets). Each case
holds ``sample_rst_n`` low for 100 ns, the minimum low time, releases it between two edges and
counts edges from edge R, the third rising edge of ``sample_clk`` after the release. The path is
then started with SYNC_START = 0, and bursts on both lanes give events whose STAMP shows the pair
at which C was 0 and whose header shows the PPS flag. STATUS is read after each start, and for the
MBIST cases ``test_mbist_done`` is watched and STATUS polled for 6,500 clocks after R.

=========================================  =======================================================
Case                                       Expected on rtl/
=========================================  =======================================================
``pps_in`` high through the reset          PPS_SEEN 0, PPS flag 0 and C = 0 at pair R, then
                                           C = 0 at pair k + 2 and both flags 1 after the next
                                           rising edge k
``pps_in`` first high at R - 1 or R        no edge, C = 0 at pair R
``pps_in`` first high at R + 1 to R + 3    the edge counts, C = 0 at pair k + 2
``test_mbist_en`` high through the reset   no run, STATUS 0, and ENABLE then starts the path
``test_mbist_en`` first high at R          no run
``test_mbist_en`` first high at R + 1      a run that passes in about 5,200 clocks
=========================================  =======================================================

``make reset-edge-check`` runs the test on rtl/ and on a copy with the edge detectors as they
were before their mend (tests/cases/reset_edge/), and passes only if rtl/ passes and the copy
fails. On the copy a pin that is high at the release reads as a rising edge, so the first three
``pps_in`` cases see C = 0 at pair R + 2 with PPS_SEEN and the PPS flag set, the first two
``test_mbist_en`` cases see a run end 5,216 clocks after R, and the other four cases pass. The
test runs in Verilator in about 80 s, most of it the build, and is part of ``make ci``.

Lint
----

``make lint`` runs Verilator's lint (``--lint-only -Wall``) on the files of design.json with the
kit's SRAM models and the bench's clock gate model. It fails on every SYNCASYNCNET report, a net
with an asynchronous assertion that is also read as data, and on a ``lint_off`` or ``lint_on``
pragma for that rule anywhere in rtl/, so that a waiver cannot hide it. It also fails when
Verilator stops with an error or prints nothing that the lint can read. The other warnings are
counted by kind. On rtl/ there are 17, all of them in the kit's models and the bench's cell model
except one PINCONNECTEMPTY for the unused read port of the two-port macro.

``make lint-check`` runs the lint on rtl/ and on six cases (tests/cases/lint/): the APB bridge
before its mend, which waived the warning with a pragma pair, the same bridge without the pragmas
and with pragmas that name no rule, which both give one SYNCASYNCNET report on the APB copy of the
sample reset, a waiver added to rtl/, a syntax error and a tool that prints nothing. It passes only
if rtl/ passes and each case fails for its own reason. Both targets are part of ``make ci``.
Stopping the path
-----------------

``make stop-sim`` clears CTRL.ENABLE while crossings arrive and compares what follows with the
reference model under the rules of Start and stop in the interface specification. Every case starts
at pair 241 from a 1PPS edge at edge 239, with both lanes quiet (noise of about 3 LSB), SETTLE 0
and MFLOOR 6,000,000. There are 16 cases. The clear arrives at each edge from 319 to 327 around a
coincident crossing at pair 321, and twice it also sets CTRL.ADAPT while lane A carries noise. One
clear falls during a post-trigger trace. Three cases set ENABLE again at s + 5, s + 6 and s + 7,
where s is the stop pair of the clear, after SETTLE, PRETRIG and MFLOOR were written. One case
clears ENABLE while the queue is full and triggers are lost. The testbench chooses the 1PPS edge so
that every write that needs an exact edge has an APB edge landing on it, and reads each arrival
from the register file's write strobe. The check compares ``trig_out``, every event header and
trace, LOST, NOISE_A, NOISE_B and the COEF registers of lane A, read 100 pairs after the stop and
again once the readout has drained. A case whose reads would not change if the lanes took one pair
more or less, or if adaptation started or ended one pair off, fails when its stimulus is written.
The run takes about 20 s in Verilator after a build of about 45 s.

The test does not cover a stop by an MBIST run, a start from a 1PPS edge after a stop, a change of
DELAY or PFLOOR across a start, SETTLE above 0 at the first start, the coefficients of lane B, or
the edge at which STATUS.RUNNING falls, which only the cases at s + 5 and s + 6 bound. With the
queue full, the pairs that found room are taken from the events read, because the readout takes
events out of the queue before it sends them (261 triggers became events before the first word was
taken) and no figure for that is specified. Only the 256 events before the first loss and the LOST
count of every later decision are checked there.

``make stop-check`` runs the test on rtl/ and on a copy with tests/cases/stop/before_mend.patch,
which reverts the stop's mend on the current RTL, and passes only if rtl/ passes and the copy
fails. It is part of ``make ci``. All 16 cases pass on rtl/, and the copy fails all 16. The trigger
at pair 321 is dropped for clears at edges 321 to 326, six lost triggers go uncounted (LOST 34
against 40), NOISE differs in every case and the coefficients in the three cases that adapt.

MBIST request and start
-----------------------

``make mbist-start-sim`` checks that no start falls between an MBIST request and the end of its
run. Every case drives noise of 30 LSB rms and one carrier on each lane (900 at 0.31 rad a sample
on lane A, 700 at 0.77 on lane B), with SETTLE 20, MU 3 and MFLOOR 20,000,000. It starts the path
with CTRL = 0x5, stops it about 500 pairs later with CTRL = 0x4, and reads NOISE_A, NOISE_B and the
six COEF registers after the stop. The request then comes in one of six ways: one write of CTRL =
0x105, once with a write late in the run and once without, a write of ENABLE that arrives at the
edge at which a ``test_mbist_en`` request is taken or one edge later, and with SYNC_START set a
1PPS edge one edge before that edge or at it. STATUS.RUNNING must stay 0 from the request to the
end of the run, and every register read during the run must equal its read after the stop. After
``test_mbist_done`` rises at edge T the path must start at pair T + 2, or two pairs after the next
1PPS edge with SYNC_START set. A seventh case starts the path without MBIST and shows that both
ways of finding m0 agree with Start and stop. m0 is found from a probe of the register file's
RUNNING input at every edge and from the first trigger, which THRESH = 1 and TRIG_EN, written late
in the run, put on pair m0 + 20. The run takes about 80 s in Verilator after a build of about 60 s.

The test reads STATUS over APB no sooner than about 25 clocks after the request, so RUNNING in the
pending clocks is seen only through the probe, which uses RTL names. It runs one stimulus at
ORDER 3, has no event in the readout at the request and never sees ``test_mbist_fail`` high, and
does not place a write or 1PPS edge one edge before the request edge or two or more edges after it.

``make mbist-start-check`` runs the test on rtl/ and on a copy with
tests/cases/mbist_start/before_mend.patch, which reverts the start hold, and passes only if rtl/
passes and each of the six MBIST cases fails its comparison on the copy. It is part of ``make
ci``. On the copy the path runs from the edge after the write for seven edges, NOISE_A reads
19,943,396 during the run where the stop left 12,585,075, and the coefficients read 0. The start
after the run is pair T + 2 on the copy as well.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, sized for 56% utilization
from the first synthesis at ORDER = 3 with every flop counted at the area of
its scan equivalent. The figures come from the run recorded as order3-place.

=================================  ==================
Quantity                           Value
=================================  ==================
Cell area, flops at scan size      607,211 um2
Macro area                         901,142 um2
Core area at 56%                   2.69 mm2
Core                               2,010.24 x 1,341.90 um
Die                                2,030.40 x 1,364.58 um
=================================  ==================

Data flows from west to east. The macros form four rows, with their pins on
one long edge facing a lane.

===============  ===========  ==========================================
Row              Orientation  Macros, west to east
===============  ===========  ==========================================
north edge       R0           delay line A, A raw bank 0, A raw bank 1
upper middle     MX           A whitened bank 0, A whitened bank 1
lower middle     R0           B whitened bank 0, B whitened bank 1, event queue
south edge       MX           delay line B, B raw bank 0, B raw bank 1
===============  ===========  ==========================================

Every row is 191.34 um tall, the height of the 512-word macro, so the four rows
take 765.36 um. The middle rows are 20 um apart. Each lane therefore gets
(1,341.90 - 765.36 - 20) / 2 = 278.27 um between macro edges, or 63 cell rows
of 3.78 um once the 20 um halos are taken off. The lane height follows from the
core height and changes with it. Each predictor lies at the west end of its
lane, beside its delay line and the ADC pins. The east end, beyond the rows,
holds the coincidence, readout, event queue control, time stamp, register file,
APB bridge and MBIST controller. Soft blockages keep logic out of the channels
between macros. The macros block Metal1 to Metal4, so wires between the lanes
cross them on Metal5 and TopMetal1.

Timing budgets
--------------

All budgets are at the slow corner with the 0.25 ns setup uncertainty.

================================  ===========================================================
Path                              Budget
================================  ===========================================================
ADC input to capture register     8.333 - 3.3 - 0.25 = 4.78 ns for the input buffer, the
                                  wire from the west edge and the register's setup
Trigger register to ``trig_out``  8.333 - 4.2 - 0.25 = 3.88 ns for clock latency,
                                  clock-to-output and the wire to the east edge
Readout register to port          8.333 - 3.7 - 0.25 = 4.38 ns
``readout_ready`` to load enable  8.333 - 3.7 - 0.25 = 4.38 ns for the enable of the 34
                                  output and buffer flops, with no other logic
APB ports                         20 - 9 - 0.25 = 10.75 ns
512-word macro read               8.333 - 0.25 - 1.05 x 6.4 = 1.36 ns for the wire to the
                                  capture flop, which placement holds beside the macro pin,
                                  and its setup
256-word macro read               8.333 - 0.25 - 1.05 x 5.3 = 2.52 ns
Crossings and asynchronous pins   8.333 ns (set_max_delay), one sample period
================================  ===========================================================

Parasitic estimates
-------------------

Placement, the clock tree and global routing time the design on estimated wires, and the ECO
and sign-off on wires extracted with the kit's rules. ``flow/parasitics.tcl`` sets the
estimates from a comparison of both on the closure run's final layout (runs/closure.rst),
net by net for the placement estimate and layer by layer for global routes, with the
extracted capacitance and resistance of 49,504 signal nets fitted against their routed length
on each layer and their via count.

=============  ===================  ==================  ==============  ==========================
Layer          Extracted C fF/um    Platform C fF/um    Extracted R     Platform R ohm/um
=============  ===================  ==================  ==============  ==========================
Metal2         0.158                0.189               0.44 ohm/um     2.54
Metal3         0.188                0.205               0.44 ohm/um     1.54
Metal4         0.171                0.186               0.43 ohm/um     0.63
Metal5         0.202                0.096               0.44 ohm/um     0.68
TopMetal1      0.146                0.124               not resolved    0.013
Via1 to Via4                                            20 ohm a cut    2 ohm a cut
=============  ===================  ==================  ==============  ==========================

Capacitances are at the slow corner (nominal times 1.12). Detailed routes are 0.82 times as
long as global routes on nets over 100 um, so the global-route estimate takes 0.44 x 0.82 =
0.36 ohm/um on Metal2 to Metal5, 20 ohm a cut on Via1 to Via4 as the technology LEF gives,
and the platform's capacitance times 0.82, 0.88, 0.80, 2.0 and 1.2 on Metal2 to TopMetal1.
On nets over 100 um the placement estimate read the wire capacitance 16% low and the
resistance a third high, so it takes the platform's per-um values times 1.10 (capacitance)
and 0.75 (resistance) on signal nets and 1.2 and 0.7 on clock nets.

The ratios correct the averages, not the route of each net. In the comparison a single net's
detour on global routes still moved the worst slack by more than a nanosecond, which is why
the ECO repairs on extracted wires. All figures in this section are estimates from one layout.

On the release-2.0 run's layout the sum of the extracted wire over the global-route estimate was
0.92 over all signal nets: short nets read high on the estimate (0.54 under 20 um) and nets of
200 to 800 um read 7% to 9% low, while long nets with more than half of their capacitance in
coupling read 20% to 40% low. The worst endpoint therefore reads better on global routes than
extracted, by 0.14 ns on release 1.1's routes, while the bulk of near-critical endpoints reads
0.2 to 0.3 ns better extracted. The routing stage repairs antennas before it repairs timing, so
that the diodes and jumpers are timed: in the release-2.0 run, which repaired antennas last, one
jumper took a net from 730 to 1,100 um after the last timing, and the first extraction read
setup 1.017 ns worse than the global routes. The stage then splits nets above the kit's fanout
limit of 8, repairs slew and capacitance with a fifth of margin for the long coupled nets,
repairs timing in two rounds and starts detailed routing at -0.3 ns or better.

The ECO times every net that its repairs leave alone on the extraction of the round before.
A net that a repair makes or reconnects has no extracted wire, and the kit's Liberty has no
wire-load model, so without an estimate the timer gives such a net no wire at all. Each round
therefore estimates every net from placement with the values above, reads the extraction over
the estimate and estimates the nets changed so far once more. The repairs then estimate each
net they touch, and the round reports the estimated and extracted wire of the nets it changed.
In the release-1.1 run, before this step, a new buffer timed at 0.021 pF drove 0.176 pF once
routed, and the first round's result read -0.235 ns against -0.065 ns at its start. With the
step, on copies of the routed layouts (runs/eco-estimate.rst), the first round read +0.063 ns
on the release-1.1 layout and -0.208 ns on the release-1.1b layout (start -0.132 ns, -1.219
ns in that run), with the changed nets' wire within 3% of extraction in sum. Single nets still
differ from their estimate by up to 2.4 times, since the estimate knows no detour.

The step is set by ``ECO_ESTIMATES`` in flow/config.mk and acts on the ECO and the final fix
alike. At 1, the default from release 2.0, both stages estimate the changed nets as described
here, stop a round on a changed net whose pins lie more than 10 um apart and that carries no
wire, and the ECO writes each round's estimated and extracted wire to
reports/6_eco_N_estimates.txt. At 0 both stages time changed nets with no wire until the next
extraction, as releases 1.1 and 1.2 did, which rebuilds their databases from their own commits.
The setting is part of both stages' inputs, so a change reruns them.

On a copy of the release-2.0 run's routed layout, which that run's ECO had taken through three
rounds at 0 (-1.092, -1.000 and -0.381 ns extracted after each, in 4,885 s), the ECO at 1
repaired round 1 to +0.006 ns on its own timing and read -0.192 ns extracted, and round 2
repaired to +0.100 ns and read +0.098 ns, with no electrical pin left, in 2,715 s in all. The
191 nets that round 1 changed held 15.73 pF estimated and 16.41 pF extracted. Round 1's
remaining gap lay on the MBIST enable ``lane_bist_men``, whose new buffers drive long nets to
every macro's ``A_BIST_MEN``: the longest read 0.413 pF estimated and 0.473 pF extracted.
On trials t7 and t9, whose routing stages left -0.103 and -0.063 ns, round 1 read +0.020 and
+0.003 ns extracted against its own +0.056 and +0.007 ns (runs/power-trials.rst).

Antennas at the macros
----------------------

The kit's antenna rule allows 200 um2 of metal, summed over the layers up to each one, per um2
of gate area, without a diode; a diode protects a gate only from the metal levels at which metal
joins it to the gate. The SRAM macros' abstracts give each input pin's gate area but none of the
macro's own wire, which adds to the wire outside, and no gate inside the macro for the nets
that its outputs drive. On each of the three macros' GDS alone the strict check below finds no
gate over the limit, so the excess comes from the wire outside joined to the wire inside. ``check_antennas``, which the flow's repairs and the
sign-off's antenna check use, therefore judges these nets from the wire outside the macro alone.

The routing stage gives every macro input a diode of its own and every gate that a macro
output drives a diode beside it (flow/macro_diodes.tcl). A macro pin's diode stands just outside
the halo, straight out from the pin, and counts for the pin within 50 um; a driven gate's
diode counts within 50 um of its input pin. The diodes go in before global routing, after the
nets above the fanout limit are split, and are legalized with the rest. Each repair round of the
routing stage and each ECO round then gives a diode to every such pin that its changes left
without one, and a diode that serves a pin is made FIRM, so that later legalization cannot push
it away where the rows beside a macro fill up. The ECO adds none on clock nets, whose wires stay
as the tree stage left them. The routing stage and the ECO write every pin with its diode and
distance to reports/5_1_grt_macro_diodes.txt and reports/6_final_macro_diodes.txt.

A diode is a load of 1 against the kit's fanout limit of 8, so the net splitting weighs a macro
input at 2, for the pin and its diode, and moves a diode with its pin, which keeps both on one
net and the net within the limit once the diode is in.

``make antenna-strict`` measures the result on the GDS, with the metal and gates inside the
macros: the kit's KLayout antenna deck, changed at run time so that a diode or a driver counts
only from the metal that joins it and every gate is held to the limit without a diode. Gates up
to 10% over the limit are listed as standing, and a gate further over fails the check.

Away from the macros, too, ``check_antennas`` can pass a gate that the strict check finds over
the limit. On the routed layout of the antenna-1 run (runs/antenna-1.rst), it held the input
``_56303_/B`` at a cumulative ratio of 424 on Metal5 to its limit with a diode, 14,136, while
the strict check found 424.5 on Metal5 with no diode or driver joined to the gate up to that
level. After the final fix, the antenna stage
(flow/antenna_fix.sh) therefore streams the layout, runs the strict check on it and gives each
input that the check finds over the limit a diode beside the input (flow/antenna_fix.tcl): a new
one, or, on a net at the fanout limit, one of the net's own diodes that serves no macro pin,
moved there. The changes are placed and routed as in the ECO, and sign-off's routing check runs
on the result. The stage runs the check once; ``make antenna-strict`` judges the final GDS.

Clock tree
----------

The ``sample_clk`` tree is built by ``flow/clock_tree.tcl`` instead of the stock builder.
A buffer beside the west-edge port drives the trunk to a root buffer at the centre of the
register clock pins, about 1,150 um into the core. No clock net takes a wider rule than a plain
wire. Below the root, every path passes the same number of stages. Leaf clusters hold at most
8 registers, the kit's fanout limit, and span at most a quarter of the lane height,
278.27 / 4 = 69.6 um. A cluster with too many registers is cut across its longer side into
parts that each hold a whole number of full clusters, so the leaves fill up to 8 unless the
span cuts them. A cluster of one or two registers that the span leaves behind joins the nearest
cluster with room, as long as the joined cluster spans at most twice the limit, since a leaf
that drives one register runs early and its buffer serves no bound. The levels above the
leaves group the buffers below them in groups of up to 4, and the root takes up to 8. With the
eighteen gates of release 2.0 a root of 4 loads left 5 to 8 nodes at level 6 and added a seventh
level, which cost every register about 0.3 ns of insertion.

The tree's upper nets are long. In the release 1.0 run, global routing assigned them to
Metal2 to Metal4, whose extracted resistance is about 0.44 ohm/um, and a single wire of 300 fF
there took 0.2 ns and slowed the edge at its far end to 0.4 ns. The registers behind two such
wires in a row arrived 1.1 ns after the earliest. Global routing therefore assigns layers by
resistance, and long clock and critical nets take the upper layers. The tree is judged on the
parasitics of the global routes after the routing stage. On the release 1.0 tree, rebuilt from
its commit and routed globally both ways, the skew read 1.1 ns with congestion-led layers and
0.52 ns with resistance-led ones, while placement estimates read 0.6 ns and cannot tell the two
apart. In the release-1.1 run the skew read 0.485 ns on global routes and 0.497 ns extracted,
and in the release-1.1b run 0.497 ns and 0.558 ns.

Each clock buffer draws the switching current of its load from the one rail bay that it sits in,
between two Metal4 straps. In the closure run, upper buffers that drove 8 loads over hundreds of
microns drew up to 107 uW each and took the Via1 stacks of their bay to 90% of the current limit
(Power grid, Results). So the upper levels take at most 4 loads, and after the tree is built
every buffer whose load on placement estimates is above 200 fF at the slow corner hands the far
half of its loads to a copy at their centre, in two passes. A copy of a buffer fed by a clock
gate stands two strap pitches east of the original instead, and so does the second copy, two
more pitches east. The root's copies stand in a row east of the root, two strap pitches apart.
The balance after the split hangs nodes back on the root, and in one run the root drove 461 fF
on global routes against its bound of 400 fF while each of its three copies drove one node. Tree
nodes therefore move from the most loaded of the root's buffers to the least loaded, the node
nearest to that buffer first, as long as each move lowers the larger of the two loads. A gate's
top buffer is never split. The macro branch's driver moves to the centre of its lane
buffers once they are placed.

The trunk is designed rather than split. The port's buffer stands one Metal4 pitch inside the
core, so that it has a strap pair on both sides, and drives one wire east to the trunk's middle
buffer. The middle buffer drives the root, the root's copies and the macro branch, all near the
core's centre. Neither is split. The root lies about 1,140 um east and 210 um south of the port,
and a single wire there holds about 254 fF on global routes with one load at its end. In the
release-2.0 run the port's buffer was split instead, and each copy beside the port hung on
the port and drove a wire across half the core to the root's copies, so one copy drove 408 fF
against its bound of 300 fF (third split pass in a trial: 363 fF). After the tree is built, the
middle buffer takes the site along the trunk, in steps of two strap pitches from the port's
buffer towards the centre of its own loads, at which the larger of the two buffers' loads is
least on placement estimates. The root's copies and the macro branch add their wires to the
middle buffer's load, so that site lies past the trunk's half: x = 745 um in trial t8, where
the port's buffer drove 156 fF and the middle buffer 261 fF on estimates, and 247 fF on global
routes. The middle buffer stands north of the middle macro row like the port's buffer and
takes the same bound of 300 fF. The second stage costs no insertion, since a buf_16 takes about
0.12 ns plus 0.36 ps for each fF and the two halves together drive the same wire: on trial t7's
global routes, with the middle buffer halfway, the root and its copies took the clock at 0.473
to 0.476 ns, against 0.426 to 0.489 ns behind the three port buffers of the release-2.0 run,
whose own inputs came 0.12 ns after the port since they hung side by side on the port's net.

The split does not hold 200 fF at the top of the tree. It stops after its second pass, and a
copy leaves the wires it drives as long as they were. The loads of the macro branch's driver
and of levels 4 to 6 lie up to 1,500 um apart. In the release-1.1b run ten drivers stood above 200 fF on the placement estimates
of the tree stage's result, and global routes read their loads 3% to 10% lower. The routed tree
is therefore held to a bound for each level, on global routes at the slow corner.

==================================================  ======  ==================================
Drivers                                             Bound   Largest in the release-1.1b run
==================================================  ======  ==================================
The trunk's buffers (the port's buffer and its      300 fF  276 fF
copies up to release 1.2, the port's and the
middle buffer from release 2.0)
The root, the macro branch's driver, levels 4 to 6  400 fF  366 fF
of the free registers' tree, and their copies, the
gates' top buffers
Levels 1 to 3, the clock gates' subtrees, the       200 fF  195 fF
macro lanes and the APB tree
==================================================  ======  ==================================

The bounds come from the current of a buffer's rail bay. On the workload a buf_16 draws about 18
uW plus 0.165 uW for each fF of its load on global routes at the slow corner. This is a fit of
the release-1.1 run's sign-off power of its 157 free-running ``sample_clk`` buf_16 buffers against
their loads, within 1.7 uW rms, and it gives about 51 uW at 200 fF, 67 uW at 300 fF and 84 uW at
400 fF. Every driver above 200 fF is a buf_16. In release 1.1b every one of them had Metal4 straps
of both rails on both sides but the macro branch's driver, which stood 3.8 um inside its row's
west end at the macro halo, where the west VSS strap has no Via1 stack, so it drew its VSS
current from the east stack alone, in every release up to 2.0. Two of them share a rail bay with another clock buffer, the port's first copy with a leaf and
its second copy with a level 2 buffer. The grid estimate of the release-1.1b run on its global
routes, with the clock power from this fit and every other cell at its power in the release-1.1 run, 87.4
mW in all, puts the stacks of the macro branch's driver at 49.4% (VSS) and 48.4% (VDD) of the
limit at 1.25 times the power. The stacks of the root and of the upper levels are not among the
ten worst of either rail, so they read under 47.3% (VDD) and 44.5% (VSS). The port's buffers
stand beside the middle macro row, where the Metal4 straps end 19 to 23 um south of their
stacks. Their own stacks read 45.2% to 52.9%, and the VSS stack at (192.78, 918.54) um, which
feeds part of the bay of the port's second copy and a level 2 buffer, reads 66.7%, the worst VSS
stack of the estimate. So the port's buffers keep the lower bound. On the run's own routed layout and
sign-off power the worst stacks read 67.8% (VDD) and 62.4% (VSS), and those of the macro
branch's driver 52.8% (VDD) and 53.9% (VSS) with 85.9 uW, more than the fit's 78 uW.

Slew and delay do not limit these drivers. On the global routes of that run a buf_16 takes about
0.12 ns plus 0.36 ps for each fF, and its output edge is about 21 ps plus 0.39 ps for each fF.
The heaviest driver, at 366 fF, gave 0.171 ns of slew at its output and 0.194 ns at its farthest
load, while the register clock pins saw at most 74 ps and the macro clock pins 56 ps. With these
loads the register skew on global routes was 0.497 ns and the mean insertion 1.721 ns at the
slow corner.

Eight drivers stood above 200 fF on global routes in the release-1.1b run. Slew is at the driver's
output at the slow corner, and power is the estimate from the fit above.

===========================================  =========================  ======  =======  =======  ========
Driver                                       Level                      Cell    Load fF  Slew ns  Power uW
===========================================  =========================  ======  =======  =======  ========
``sample_clk_macro_buffer``                  macro branch's driver      buf_16  366      0.171    78
``sample_clk_root_buffer``                   root                       buf_16  282      0.135    64
``sample_clk_trunk_split_1_buffer``          port's buffer, 2nd copy    buf_16  276      0.126    63
``sample_clk_tree_level5_2_split_1_buffer``  level 5, 2nd copy          buf_16  265      0.126    62
``sample_clk_trunk_buffer``                  port's buffer              buf_16  259      0.119    60
``sample_clk_trunk_split_buffer``            port's buffer, 1st copy    buf_16  254      0.117    60
``sample_clk_tree_level4_3_buffer``          level 4                    buf_16  215      0.105    53
``sample_clk_tree_level6_1_split_buffer``    level 6, 1st copy          buf_16  210      0.106    52
===========================================  =========================  ======  =======  =======  ========

The Via1 figures above are estimates. The run record lists every driver above its bound on
global routes, and the current-density check on sign-off's current tables judges the stacks
themselves.

From release 2.0 the buffers below the root are sized to their loads. Release 1.2's tree had a
buf_8 at every leaf and a buf_16 at every node above, and it drew 8.75 mW of internal power for
6.83 mW of wire and pin switching (Power). Every buffer of the free registers' tree, of the
gates' subtrees and of the APB tree now takes the smallest of buf_2, buf_4, buf_8 and buf_16 whose
loads see at most 0.16 ns of slew at the slow corner on placement estimates. Levels count from
the leaves, which are level 1. Levels 3 and up and the gates' top buffers drive long wires, where
a weak driver's delay follows the wire's length, so they are held to 0.08 ns to keep the skew and
the insertion, and level 2 is held to 0.12 ns for the insertion's margin.
Each buffer is sized from the leaves up with the buffers above it at buf_16, so that it sees a sharp edge at its input, and the tree is sized
after it is built, after the split and after the last balance round. The trunk's buffers
(``sample_clk_trunk_buffer`` and ``sample_clk_trunk_middle_buffer``), the root and the macro
branch keep their sizes. The MBIST engine's subtree is held to 0.08 ns at every level. Its
registers beside every macro were the latest of the tree in every run, and its gate is closed
outside an MBIST run, so its buffers draw no power on the workload (44 nW for its 101 buffers in
the release-2.0 run's sign-off power). A gate's top buffer is never split, since each copy
would hang on the gate's weak output. In the release-2.0 run three copies of the MBIST gate's top
buffer put 100 fF on the gate, whose edge then came 0.65 ns late, and the MBIST registers, which
sit beside every macro, arrived last, 1.04 ns after the earliest register on global routes.

``make clock-bounds`` holds every driver to its bound on the routing stage's global routes and is
one of the own checks. A gate's top buffer drives the top of its subtree across the gate's
registers, like levels 4 to 6, and takes their bound of 400 fF. The check passes on release 1.2's
global routes, where the largest load is the macro branch driver's 366 fF. Read on release 1.2's
extracted wires instead, it fails on ``sample_clk_macro_buffer`` at 448 fF, which is why the
bounds stand on global routes.

A clock gate's registers get a subtree of their own under a buffer beside the gate, and the
gate joins the main tree two levels above the top of its subtree, since the gate's weak output
and the wire to its buffer take about one buffer stage. Each gate moves to the centre of its
subtree first. Placement puts a gate beside its enable logic, and the MBIST capture registers,
which sit beside every macro, were the latest of the tree while their gate stayed there. Two
rounds then move each node to the parent one level up, or a clock gate to a parent at any level
above it, whose arrival brings its registers closest to the mean arrival of all registers, and
one more round follows the split of heavy buffers. The macros hang on a branch of their own
from the port buffer, so their clocks arrive a little ahead of the registers that face them,
and their read data is captured by flops that placement holds beside the macro pins.

The targets follow from the stage count. The trunk buffer, the root, six levels and a clock
gate in some branches give at most nine stages of 0.2 to 0.3 ns at the slow corner, and the
trunk's wire adds about 0.2 ns.

==================================  ==============  ====================================
Figure                              Target          Measured by
==================================  ==============  ====================================
Mean register insertion, slow       2.0 ns          ``make clock-report``
Register skew (max - min), slow     0.8 ns          ``make clock-report``
Register clock-pin slew, slow       0.25 ns         ``make clock-report``
Register clock-pin slew, fast       0.12 ns         ``make clock-report``
Register clock-pin slew, typical    0.15 ns         sign-off ``clocks``
==================================  ==============  ====================================

The skew target is a tenth of the period. Setup paths between registers of different gated
branches lose up to the skew, and hold repair adds delay where a capturing register is late.

The tree is judged on global routes, and detailed routing, extraction and the ECO move its
figures after that. The table gives the change from the routing stage's global routes to the
final extraction in each run that measured both.

=============================  ==============  ==============  ===============================
Run                            Skew            Mean insertion  Layout
=============================  ==============  ==============  ===============================
Release 1.1                    +0.012 ns       +0.025 ns       release tree
Release 1.1b                   +0.061 ns       -0.006 ns       release tree
Release 2.0                    +0.052 ns       +0.042 ns       sized tree, split port buffers
Trial t7                       +0.068 ns       +0.049 ns       sized tree, trunk halfway
ECO 1 on release 1.1b          +0.022 ns       +0.023 ns       late change on the final layout
=============================  ==============  ==============  ===============================

The tree therefore keeps a margin on global routes of the largest change seen plus a late
change's: 0.068 + 0.022 = 0.09 ns on the skew and 0.049 + 0.023 = 0.072 ns on the insertion, so
at most 0.71 ns of skew and 1.928 ns of mean insertion on global routes. The sized tree of
release 2.0 is slower than release 1.2's by about 0.2 ns of insertion (1.925 against 1.721 ns on
global routes before the new gates), and taking the sizing back would cost about 7 mW of the
workload's power (estimates at the clock tree stage, 81.83 against 88.93 mW), three times the
margin under the goal. The sizing is kept. The skew comes instead from the latest and earliest
branches, and the fixes of release 2.0 act there: the MBIST subtree, the latest in every run, is
sized to 0.08 ns at no workload power, and gates keep their parents within two fifths of the
core. Trial t9 then read 1.929 ns on global routes, at the margin's edge, so level 2 is sized to
0.12 ns instead of 0.16 ns: on trial t10 the insertion read 1.890 ns on global routes for 0.21 mW
more on the clock tree stage's estimate (0.08 ns at level 2 gave 1.866 ns for 0.81 mW).

Power
-----

Release 1.2 draws 87.89 mW on the ``workload`` test at the typical corner, from sign-off's power
run in the eco1 run. The specification's goal from release 2.0 is 80 mW. ``scripts/power_split.py`` divides
sign-off's instance table (``make power-table``). Synthesized gates without a module name take the
consumer whose registers they feed.

===================  ========  ======
Consumer             mW        Share
===================  ========  ======
Lane A               18.06     20.5%
Lane B               17.68     20.1%
Macros               28.29     32.2%
Clock trees          15.62     17.8%
Readout and control  8.24      9.4%
Total                87.89
===================  ========  ======

By class, the clock network is the largest consumer after the macros. A flop's clock pin costs
43.2 fJ a cycle (sg13g2_sdfrbpq_1, found from the 332 flops whose outputs and data inputs never
toggle, and nearly flat in the clock's edge), 5.2 uW at 120 MHz whether the flop loads or not. The rate is toggles per sample clock,
or the enable's duty for gates and macros.

==================================  =======  ===========  ============  ========  ==============
Class                               Cells    Internal mW  Switching mW  Total mW  Rate
==================================  =======  ===========  ============  ========  ==============
Clock buffers and their wires       938      8.75         6.83          15.58     output 1.65
``sample_clk`` tree                 557      6.30         5.09          11.39     2.00
Behind the 7 clock gates            366      2.38         1.70          4.08      1.16
``apb_clk`` tree                    15       0.07         0.05          0.12      0.83
Clock gates                         7        0.02         0.02          0.04      GCLK/CLK 0.68
Flops, clock pins                   4,292    18.85                      18.85     CLK 1.69
Flops, data                         4,292    4.32         2.49          6.80      Q 0.225
Macros                              11       28.26        0.02          28.29     MEN duty 0.605
Combinational cells                 34,756   4.77         8.25          13.02     output 0.283
Repair buffers                      3,926    0.96         3.92          4.88      output 0.235
Hold delay cells                    640      0.33         0.10          0.43      output 0.206
Tie, fill, antenna, scan enable     90,961                              0.00
Total                               135,531                             87.89
==================================  =======  ===========  ============  ========  ==============

The three tree rows below the first are parts of it.

The macros draw the same on every clock that they are enabled, 33.4 pJ for a write and 26.0 pJ for
a read of the 2P 256x32 macro, 42.3 pJ and 36.0 pJ for the 1P 512x32 macro, and nothing while
both enables are low.

==========================  =====  ========  ========================================
Macro                       mW     MEN duty  Use
==========================  =====  ========  ========================================
Delay line A, delay line B  7.15   0.992     write and read of one pair every clock
Trace bank 0, each stream   1.83   0.603     writes 0.483, reads 0.120
Trace bank 1, each stream   1.64   0.564     writes 0.459, reads 0.105
Event queue                 0.09   0.001     one push and one pop for each event
==========================  =====  ========  ========================================

The lane units without their clock buffers, gates, hold cells and repair buffers:

=====================  =====  ========  ========  =========  ========  ========
Unit                   Flops  Flops mW  Logic mW  Macros mW  Lane A    Lane B
=====================  =====  ========  ========  =========  ========  ========
``u_predictor``        275    2.18      2.48                 4.66      4.64
``u_envelope``         288    2.19      1.52                 3.71      3.64
``u_power``            81     0.58      0.98                 1.57      1.56
``u_delay``            99     0.79      0.01      7.15       7.95      7.92
``u_trace``            247    1.94      0.01      6.95       8.90      8.85
Other                  133    0.99      0.36                 1.35      1.09
=====================  =====  ========  ========  =========  ========  ========

The flop and logic columns are lane A's. The last two columns are each lane's total in mW.

The leads from the earlier records, read against this report:

- The ``sample_clk`` tree. Its 557 buffers and the 366 behind the gates are all buf_8 at the leaves
  and buf_16 above, and they draw 8.75 mW of internal power for 6.83 mW of wire and pin
  switching. Level 2 is 98 buf_16 that each drive about four buf_8 inputs, and 37 buf_16 and 55
  buf_8 drive one or two loads. Confirmed, the largest saving.
- Clock gates. The 7 gates cost 0.04 mW. The two recording-path gates pass 99.2% of the clock
  edges on the workload, the readout's 91.2% and the coefficient gates' 92.2%, so the registers
  behind them gain little. The MBIST and register-file gates stop their 560 registers. The
  saving is elsewhere, in free-running registers that rarely load (below).
- Macro enables per access. Each trace macro's enable is high exactly on its writes and reads
  (0.603 = 0.483 + 0.120), so the idle bank of each pair draws nothing. The delay lines write and
  read one pair on every clock, as the workload's delay of 16 samples needs. The event queue
  draws 0.09 mW. Dropped.
- The 640 hold delay cells draw 0.43 mW in all. Dropped as a saving, though the new tree must not
  add many.
- Sizes left by repair. The repair buffers' 4.88 mW is mostly the switching of the wires and
  loads that they drive, which remain without them, and their internal power is 0.96 mW. Upsized
  logic gates are few (79 nand2_2, 35 a21oi_2). Dropped.

Free-running flops whose outputs toggle on under 5% of the clocks draw 3.94 mW, almost all of it
clock pins, and the outputs of 322 of them never toggle. Gating a register costs one sg13g2_slgcp_1 and its
subtree's top buffer and saves 43.2 fJ a cycle for each flop on every clock that the enable is
low.

Savings
~~~~~~~

Each saving below rests on the report line quoted, and its estimate is in mW at the typical
corner. The estimates of flop gating are flops x 43.2 fJ x 120 MHz x (1 - enable duty), with the
enable's duty measured on the workload, less the enable's own flops. Each new gate's cell and top
buffer cost about 10 to 20 uW more.

== ==========================================  ============================================  ========
Id Saving                                      Report line                                   Estimate
== ==========================================  ============================================  ========
P1 Tree buffers sized to their loads           clock buffers 938, 8.75 internal, 6.83        7.1
                                               switching, 15.58 mW
P2 Trace-bank read capture loads only in the   bist_rdata, of it 256 trace-bank flops, each  1.13
   clock after a read of its macro             macro read on 0.105 to 0.120 of the clocks
P3 Event queue read capture loads only in the  entry 48 flops, 0.22 mW, Q 0.0001             0.22
   clock after a pop
P4 Crossing histories load while a bit is set  history_a, history_b 62 flops, reach 31       0.49
   or a crossing arrives, the window mask in   flops, 0.49 mW, Q below 0.001
   the six clocks after a configuration write
P5 Threshold copies for five clocks after a    threshold 40 flops a lane, rdata_hold 27      0.50
   configuration write, the bridge's read      flops, 0.37 mW
   hold on its acknowledged accesses
P6 Delay line's short pipeline off while the   u_delay flops 99 a lane, 0.79 mW              0.75
   macro serves the delay
== ==========================================  ============================================  ========

The savings add up to 10.2 mW. From release 1.2's 87.89 mW they leave about 77.7 mW, and on the
estimate's basis, which reads the release flow 1.04 mW higher than sign-off, about 78.7 mW.
P2 to P6 are RTL changes. Each gate uses the ``clock_gate`` wrapper with ``test_scan_en`` on its
test enable, so scan shift passes every gated flop. Each enable is exact: it is high on every
clock on which the ungated register would load a new value, so the function at the ports is
unchanged, and sign-off's equivalence check proves the netlist's gates against the RTL's
enables. The capture enables are the functional or the BIST read of the clock before, so MBIST
compares fresh data. P6 serves delays of 8 samples and more from the macro, so its 72 flops a
lane (the short pipeline and the odd-delay register) are idle whenever DELAY is 8 or more and
even, as on the workload's 16.

The goal is judged by sign-off's ``power_mw`` on the final layout of one whole run. A trial must
read at most 79 mW at the clock tree stage on the estimate below before it is routed. If the run
misses the goal, ``radio_trigger:goals:power_mw`` goes into signoff/pending with its figure and
what limits it. The next savings, in order, are a leaf slew target of 0.18 ns (about 0.2 mW on
the estimate) and gates for the free-running registers that remain below a Q rate of 0.05
(about 1.5 mW over some twenty registers). The macros' power is left as it is, since no enable
is high without an access. The power run weighs each of a macro's enable states by the product
of its pins' duties, as if the enables were independent, so it reads the trace macros below their
per-access energies (1.83 mW for a bank-0 macro against 2.97 mW from its writes and reads).

Estimates come from ``scripts/power_estimate.tcl`` (``make workload-activity`` and then ``make
power-estimate``), at the typical corner on placement estimates or global routes. The activity
comes from the locked testbench's workload run on the stage's own gate-level netlist, without
delays, so it has no glitches. On the clock tree stage of the release flow on the same synthesis
it reads 88.93 mW, against release 1.2's 87.89 mW on its routed layout in sign-off, and the
combinational and repair cells 18.83 mW (17.90 mW). P1 was judged this way on the clock tree
stage of one synthesis, with the release flow's tree and with the sized tree.

=====================================  ==============  ==============
Clock tree stage, estimate             Release flow    Sized buffers
=====================================  ==============  ==============
Total, mW                              88.93           81.83
Clock buffers, mW                      15.87           9.15
Flops, mW                              25.57           25.32
Hold delay cells                       524             333
buf_2 / buf_4 / buf_8 / buf_16         0/0/656/263     621/195/50/50
Register insertion, mean, slow, ns     2.17            2.39
Register clock-pin slew, max, typical  0.05 ns         0.10 ns
Setup slack after repair, ns           +0.21           +0.15
=====================================  ==============  ==============

On the global routes of the sized tree the mean register insertion reads 1.925 ns, the skew
0.578 ns and the largest register clock-pin slew 0.159 ns at the slow corner, against 1.721 ns,
0.497 ns and 0.074 ns for release 1.2, within the targets of 2.0 ns, 0.8 ns and 0.25 ns.

The release-2.0 run (runs/release-2.0.rst) read 78.80 mW at its clock tree stage on this
estimate and 77.69 mW in sign-off, within the goal. By class the clock buffers fell from 15.58 to
8.63 mW and the flops' clock pins from 18.85 to 15.87 mW, while the hold delay cells rose from
640 to 925. The run missed setup and the tree's skew and insertion, so release 2.0 was not made
from it.

Power grid
----------

The grid takes each rail from its five TopMetal2 taps at the block edge, ten in all, down to
the Metal1 rails of the cells and the Metal4 supply strips of the SRAMs. TopMetal2 carries power only and spreads
the current across the die. TopMetal1 straps take it down to Metal5, Metal5 and Metal4 straps
reach the rails, and Metal5 straps cross every macro. The grid is built by ``flow/pdn.tcl``
from the floorplan, and every size in it follows from the current below.

Power estimate
~~~~~~~~~~~~~~

The workload's power comes from sign-off later. Until then the grid is sized from the
estimate in the table, taken at the typical corner (1.20 V, 25 C).

=================================  ========  ===============================================
Consumer                           Power mW  Basis
=================================  ========  ===============================================
Standard cells, flops and gates    38.0      OpenSTA on the synthesized netlist (53,317
                                             cells), activity 0.15 on every net and input
Wires and clock tree               12.0      not built yet, one third added to the cells
Delay lines, 2P 256x32             14.3      one write (33.45 pJ) and one read (26.01 pJ)
                                             per clock in each lane
Trace banks, 1P 512x32             20.3      four writes (42.32 pJ each) per clock while
                                             recording
Readout, 1P 512x32                 4.3       one read (36.01 pJ) per clock
Event queue, 1P 256x48             < 0.01    one push and one pop per event
Total                              88.9      74 mA per rail
=================================  ========  ===============================================

The macro energies are the clock pins' internal energy in the typical Liberty views, and the
data and address pins add under 5% to them. All figures in this table are estimates. At 1.25
times this power each rail carries 93 mA.

Drop budget
~~~~~~~~~~~

The specification allows 2% of static drop per rail at 1.25 times the workload's power, which
is 1.6% at the workload's power, or 19.2 mV on each rail. The block is flat, so the whole
budget belongs to it. Current density must stay under 56% of the technology LEF's DC limit at
the workload's power, which is 70% at 1.25 times.

Straps
~~~~~~

=========================  ==========  =========  ==================  =========================
Layer                      Direction   Width um   Pitch of a pair um  Share of the layer
=========================  ==========  =========  ==================  =========================
Metal1 rails               horizontal  0.44       3.78 (cell rows)    cell rails
Metal4                     vertical    4.4        25.2                35% of the cell area
Metal5                     horizontal  4.4        25.2                40% of the cell area
Metal5 over each SRAM      horizontal  3.0        16.8                36% of the macro area
TopMetal1                  vertical    10.0       167.52 (12 pairs)   with the 6 um pairs, 32%
TopMetal1, between         vertical    6.0        167.52 (12 pairs)   of the tracks
TopMetal2                  horizontal  10.0       116.24 (12 pairs)   17%
=========================  ==========  =========  ==================  =========================

TopMetal1 and TopMetal2 set the drop, since the current runs from the north and south edges
across the whole core. The platform's usual 2.2 um straps at 75.6 um are therefore not used,
and both layers have twelve pairs of 10 um straps spread evenly over the core, with the first
strap a quarter pitch from the edge. A pair of 6 um TopMetal1 straps stands half way between
each two tapped pairs (Landings, below). TopMetal1 is also a signal layer and keeps 68% of its
tracks.

Metal4 is not set by the drop but by the stacked vias to the rails. A rail is 0.44 um wide and
takes one row of cuts at a 0.41 um pitch, so a Metal4 strap meets it with a stack of Via1, Via2
and Via3 that has as many cuts as fit across the strap. At the stricter reading of the cut limit
(below) a Via1 cut may carry 10.1 uA at 1.25 times the power. The VDD and VSS straps come in
pairs at a 25.2 um pitch, so each stack feeds the 25.2 um of rail that reaches half a pitch to
either side of it.

==============  =========  ====  ===============  ======================  ===================
Metal4 strap    Pitch um   Cuts  Stack at 1.25x   Rail current per um     Metal4 tracks taken
==============  =========  ====  ===============  ======================  ===================
2.8 um          25.2       7     71 uA            2.8 uA                  28%
2.8 um          16.8       7     71 uA            4.2 uA                  41%
4.4 um (used)   25.2       11    111 uA           4.4 uA                  40%
==============  =========  ====  ===============  ======================  ===================

A track counts as taken when a 0.2 um Metal4 wire on it would come closer to a strap than the
0.24 um that the technology LEF asks beside wide metal. The busiest rails lie in the first cell
rows beside the macro rows, where the read capture registers and the clock buffers of the
macros sit. For the same rail current a cut of the 11-cut stack carries 7/11 of what a cut of
the 7-cut stack carried, so a stack that stood at the 70% bar with 7 cuts stands at 45% with
11. Widening the strap gains more current per um of rail than halving the pitch, for fewer
tracks, and it keeps the Metal4 and Metal5 crossings on one 25.2 um grid. The wider stacks
also widen their landing pads on Metal2 and Metal3.

The global router's estimate at the end of placement shows what the grid costs the signal
routing. The table compares the placement of run clean1, with 2.8 um straps, and of run grid,
with 4.4 um straps, on the same netlist and floorplan.

=========  ======================  ======================  ==========================
Layer      Resources, 2.8 um       Resources, 4.4 um       Demand with 4.4 um
=========  ======================  ======================  ==========================
Metal2     140,464                 115,647                 46.7%, no overflow
Metal3     287,607                 287,607                 42.9%, no overflow
Metal4     336,006                 280,876                 20.6%, no overflow
Metal5     441,849                 441,838                 18.5%, no overflow
=========  ======================  ======================  ==========================

These are estimates before the clock tree and detailed routing. Metal4 also has a maximum
density of 60% over the whole chip, and the straps take 35% of the cell area, which leaves
the signal wires and fill 25%.

The SRAMs block Metal1 to Metal4, and their VDD!, VDDARRAY! and VSS! strips run upright on
Metal4. A macro grid of Metal5 straps at a 16.8 um pitch crosses every macro. At least two VDD
straps cross the VDD! band along the pin edge, which is 38.8 um tall on the 1P macros and 47.0
um on the 2P macros, so the periphery and the array are both fed. The core grid stops 10 um
from each macro, inside the 20 um placement halo, so the first cell row beside a macro keeps
its stacks.

In a channel between two macros, a Metal5 strap of the core grid can end at one macro's halo
across a Metal4 strap that ends at the other macro's halo. pdngen then places only the few cuts
of the small overlap, and the current of the TopMetal1 strap above the channel crowds into
them. ``flow/pdn.tcl`` draws both straps out to the full crossing and gives it a full 54-cut
array. With the present floorplan this happens at two VSS crossings at the foot of the north
channels, at x = 722 um and x = 1,201 um, which had 6 and 12 cuts.

Landings
~~~~~~~~

The core's current reaches TopMetal1 only through the TopVia1 arrays where a TopMetal1 strap
crosses a Metal5 strap, and each landing passes about 0.5 to 1.6 mA. In a lane the Metal4
straps form a vertical sheet with about 60% of the conductance of TopMetal1 per um of width
(4.4 um at 0.103 ohm/sq every 25.2 um, against 10 um at 0.021 ohm/sq every 167.52 um), so they
carry a large share of the current along the lane. Where a Metal4 strap ends at a macro halo,
or where a tap's current enters beside it, it hands that current to Metal5 through the one
Via4 array next to the landing. In the release 1.0 layout that array reached 105.2% of the
limit at the foot of the south channel (617 uA at 1.25 times the power in 54 cuts, fed by a
landing of 1.63 mA, with the Metal4 strap ending 6.3 um further south), and 94.1% beside the
moved east VDD tap (307 uA, landing of 1.36 mA 7.3 um west). The Via1 stack at the foot of the
north channel, at 79.3%, carried 51 uA while the cells on its rail segment drew 10 uA, so it
too carried grid current. The stack at the west edge, at 73.2%, fed one cell, the macro
branch's clock driver with 77.7 uW, on a segment with no stack to its west.
``scripts/supply_trace.py`` writes these tables from a layout, sign-off's current tables and
its instance power.

Two changes follow. Core Metal5 is as wide as Metal4, 4.4 um, so a Via4 array between them has
81 cuts instead of 54. A 6 um TopMetal1 pair half way between the tapped pairs halves the
distance between landings and takes current off the Metal4 sheet. Cutting the Metal4 straps
between their arrays removed the Via4 hot spots but sent the current along the rails, and
wider Metal4 or larger arrays at each landing were split unevenly by the solver, so neither
was taken.

``scripts/grid_estimate.tcl`` removes a routed layout's supply wiring, builds the grid of
``flow/pdn.tcl`` again, feeds it from the same taps as sign-off, gives each instance its
sign-off power and runs the drop analysis and the current-density check. On the release 1.0
layout (a rebuild of its commit, routed, before the ECO, with its own sign-off power of 90.63
mW against the release run's 90.69 mW) the unchanged grid gave the sign-off figures to 0.1
point on every layer. The table gives that estimate's worst figures at 1.25 times the power.

==========================  ==============  ==============  ==============  ======================
Grid                        Via1 VDD / VSS  Via4 VDD / VSS  Drop VDD / VSS  Tracks Metal5 / TM1
==========================  ==============  ==============  ==============  ======================
Release 1.0                 73.2 / 79.3%    94.1 / 105.1%   0.42 / 0.41%    27% / 19%
Metal5 4.4 um               73.7 / 73.0%    48.2 / 54.3%    0.42 / 0.41%    40% / 19%
Metal5 4.4 um, TM1 pairs    73.6 / 65.8%    32.8 / 35.3%    0.33 / 0.31%    40% / 32%
==========================  ==============  ==============  ==============  ======================

These are estimates on the release layout's placement and power. With the chosen grid every
metal layer stays under 22% and every cut layer but Via1 under 48%. The Via1 stacks left over
60% are set by the cells on their rail segments, the clock drivers beside the clock port, which
the present tree places one strap pitch further in (Clock tree). With those drivers moved as the
tree now places them, the estimate gave 65.1% at most, on the rail bay of a macro-branch copy.
The whole run's figures are in the run record.

Taps
~~~~

Each rail has three taps on the north edge and two on the south edge, each on the TopMetal1
strap nearest to an even share of the edge. The east VDD tap of the north edge stands at 0.9 of
the edge, x = 1,810.92 um, instead of 0.8333. There it had landed beside the east edge of a
trace bank that reaches the core top, where the core's Metal5 straps run on one side only, and
one Via4 array below it took 92.5% of the current limit in the closure run. A tap is a 20 um wide TopMetal2 pin in the margin
between the die edge and the core. From the pin a TopMetal2 stub runs into the core to the
first TopMetal2 strap of its own net. Where a strap of the other net lies in the way, that
strap is cut 5 um either side of the stub, and it stays fed from the TopMetal1 straps it
crosses. The stub has no vias to the TopMetal1 strap below it, so the tap's current spreads
on TopMetal2 before it descends, and the Metal5 straps of the macros under that TopMetal1
strap do not carry it sideways.

TM2.bR is met with room to spare, because the VDD and VSS straps are 48 um apart and the stubs
cross the straps at right angles.

Via arrays
~~~~~~~~~~

=========================================  =========  ==========  =========================
Crossing                                   Cut layer  Cuts        Limit per array at 1.25x
=========================================  =========  ==========  =========================
Metal4 strap on a Metal1 rail              Via1-Via3  11 a level  111 uA
Metal4 on Metal5, cell area                Via4       54          0.55 mA
Metal5 on a 1P SRAM strip (2.81 um)        Via4       36          0.36 mA
Metal5 on a 2P SRAM strip (4.42 um)        Via4       54          0.55 mA
Metal5 on TopMetal1                        TopVia1    33          5.7 mA
TopMetal1 on TopMetal2                     TopVia2    25          142 mA
=========================================  =========  ==========  =========================

The technology LEF gives the cut layers' DC limits without a unit. Read as current per cut,
Via1 to Via4 allow 0.4 mA, TopVia1 1.4 mA and TopVia2 10 mA. Read as current per um2 of cut,
they allow 14.4 uA, 0.247 mA and 8.1 mA. The current-density check takes the smaller reading
on every cut layer, and the limits in the table are 70% of it.

A macro supply pin is one piece of metal, its strips joined inside the macro, and every via
array that lands on it feeds it. The sign-off solver, however, joins each pin to the grid at a
single node, so the arrays next to that node take the whole pin's current and the rest take
little. The current-density check therefore models the pin as drawn. It adds up the current
that the solver passes through every array landing on the pin's shapes, spreads that sum over
all cuts of those arrays, and judges each array at that share. The macro grid puts over a
hundred arrays on every pin, so each cut carries a small fraction of the limit. Current that
enters the pin through one array and leaves through another is counted twice in the sum,
which errs on the safe side.

Rail stacks
~~~~~~~~~~~

A Via1 stack feeds the rail segment that reaches half way to the next stack of its net on
either side, 25.2 um of rail at the release pitch. In the release-1.1 run several stacks
carried about twice what their own segment draws. ``scripts/supply_trace.py`` follows that
excess. For each rail it walks from the west end to the east end, adds the current of every
stack from sign-off's current table and takes the current of every cell from sign-off's
instance power. The walk gives the current along the rail at every point, and it matches the
solver's own Metal1 currents on the rail. From the end of a stack's own segment the script
follows the current that leaves it until the cells on the way have drawn it, and lists those
cells, the stacks passed on the way, and what each of those stacks gives against what its own
segment draws. A stack is taken to feed its rail unless the walk fails to close at the rail's
end, and the closure is printed with each stack.

The table gives the stacks of the release-1.1 run whose current leaves their own segment, at
1.25 times the workload's power.

======================  =====  ====  ==============  =========  =========================================  ======================================
Stack um                Share  uA    Own segment uA  Leaves uA  Cells it reaches                           Why those cells draw on this stack
======================  =====  ====  ==============  =========  =========================================  ======================================
VSS (192.78, 918.54)    69.9%  31.4  20.5            23.9 west  25 cells, 118.7 uW, the clock buffers      their own stacks give 45.2 and 39.6 uA
                                                                ``sample_clk_trunk_split_1`` (69.3 uW)     for 72.2 and 51.4 uA
                                                                and ``level2_85`` (48.1 uW)
VDD (734.58, 1126.44)   68.3%  33.9  16.8            35.1 east  23 cells, 95.0 uW, clock-gate buffers      the stack at 759.78 gives 25.9 uA for
                                                                of 25.9 and 15.2 uW                        51.9 uA, and the straps beside the
                                                                                                           channel end 25.0 um north at the halo
VSS (343.98, 1009.26)   61.5%  35.9  35.1            18.0 east  6 cells, 40.4 uW, ``level3_20`` (38.7 uW)  the stack at 369.18 gives 44.9 uA for
                                                                                                           96.7 uA
VDD (154.98, 325.08)    51.3%  30.0  25.0            30.2 east  5 cells, 53.4 uW, ``level3_24`` (37.1 uW)  the stack at 180.18 gives 25.0 uA for
                                                                                                           65.3 uA
VDD (129.78, 914.76)    49.9%  45.0  5.3             47.7 east  2 cells, 74.7 uW,                          the stack at 154.98 gives 37.5 uA for
                                                                ``sample_clk_trunk_split_1``               134.2 uA
VSS (1049.58, 1122.66)  49.0%  28.6  14.5            12.1 east  22 cells, 42.8 uW                          the stack at 1099.98 gives 9.6 uA for
                                                                                                           19.7 uA, 8.4 um from the landing on
                                                                                                           the north tap's TopMetal1 strap
VSS (1679.58, 1062.18)  44.6%  32.9  7.7             51.0 west  3 cells, 49.6 uW, ``level3_2`` (41.0 uW)   the stack at 1654.38 gives 22.2 uA for
                                                                                                           61.0 uA
======================  =====  ====  ==============  =========  =========================================  ======================================

The full tables for both rails are in the trace of the run. None of these stacks feeds a row
end, a cut strap or a segment without a stack. Row ends lie at most 19 um past the last stack,
and none of the ten worst stacks of either net is the last one before a row end. The excess
goes to clock buffers of 26 to 70 uW on the next segments, whose own stacks cannot give them all
they draw.
The stack at (734.58, 1126.44) stands on the Metal4 strap that runs up the north channel, 12.7 um
below a TopMetal1 landing. That strap is stiffer than the straps beside it, which end at the
halo, so it takes the larger share of the clock-gate buffers under the macro.

The figure the check gives these stacks comes from the solver's split of each 11-cut array into
resistors. The solver models each resistor as 20 ohm over the number of cuts it stands for, so
its current is spread evenly over the cuts, while the check gives every resistor the same share
of the cuts. At (192.78, 918.54) the only Metal1 node in the west half of the array meets one
resistor, which carries 12.7 of the stack's 25.1 uA at the workload's power, while the six
resistors of the east half carry 2.0 to 2.1 uA each. The check gives each of the 7 resistors 11/7 cuts and reads 69.9%. Spread
over all 11 cuts, the same stack carries 2.85 uA a cut, 20% of the limit.

The release-2.0 run's worst stack is the same case. At (922.10, 699.30), east of the macro
branch's driver, a flop and a tie cell over the array split it into 7 resistors of 1, 1, 4, 1,
1, 2 and 1 cuts, where release 1.2 had 3 of 5, 1 and 5. The solver put 3.76 to 3.79 uA on every
cut at the workload's power, 32.7% of the limit at 1.25 times, about what the stack carried in
release 1.2 (34.0%). The check read the 4-cut resistor's 15.04 uA as 11.96 uA a cut, 82.9%.
``make current-density-share`` shows the effect on a small layout: a buf_16 beside an 11-cut
stack reads 38.1%, and with a flop and a tie cell of no power over the stack the check reads
71.4%, while the stack's current falls by 6% and the current per cut, weighted by the solver's
cuts, falls from 34.9% to 28.3%. The check is kept as it is, so that a stack passes only when
every resistor's share passes. The second stack, at (720.12, 1047.06), did carry more: the macro
branch's copy now drives all three lane A buffers and shares a rail bay with one of them, 31.4%
a cut against 17.7% in release 1.2, read as 70.0%.

Stack spacing
~~~~~~~~~~~~~

You can lower the current that reaches a stack from the next segments only by putting the
stacks of each net closer together, since the buffers that draw it are placed after the grid
is built. ``flow/pdn.tcl`` takes the Metal4 pitch from ``PDN_METAL4_PITCH``. The grid of
releases 1.0 to 1.2 has 25.2 um, and from release 2.0 the default in ``flow/config.mk`` is 18.9
um. You build the earlier grid with ``make place PDN_METAL4_PITCH=25.2``. From a copy of the
release-1.1 run's floorplan, ``make pdn`` at 25.2 um gave the same 68,409 supply shapes and pins
as the release 1.1 run's power grid stage, and at 18.9 um the same 86,748 shapes as the estimate
below.

At 18.9 um every cell lies within 9.45 um of a stack of each net instead of 12.6 um, and each
stack's own segment is three quarters as long. With the same loads the stacks in the table
above would carry about three quarters of their current, 24 uA instead of 31.4 uA at
(192.78, 918.54) and 25 uA instead of 33.9 uA at (734.58, 1126.44). With the solver's split
unchanged the worst Via1 figure would fall from 72.1% to about 54%, and Via2 and Via3 from 36%
to about 27%. The Via4 arrays keep 81 cuts and the TopMetal1 landings stay where they are, so
Via4, the layers above and the drop should change little. The straps would take 4/3 of their
Metal4 tracks, about 49% instead of 37%.

``scripts/grid_estimate.tcl`` rebuilt the grid on the release-1.1 run's layout and solved it with the
run's sign-off power, 87.68 mW. With the release grid it gives the run's sign-off figures on
every layer of both rails and the same drop, 3.01 mV and 2.77 mV. The table compares the run
with the estimate at 18.9 um, worst share of the DC limit at 1.25 times the power.

==========  ======================  ======================  =================================
Layer       Release 1.1 run         Estimate, 18.9 um       Place of the estimate's worst
            VDD / VSS               VDD / VSS
==========  ======================  ======================  =================================
Metal1      18.9 / 18.0%            21.8 / 14.7%
Via1        68.3 / 72.1%            53.2 / 50.2%            (61.58, 914.76), (1185.38, 1137.78)
Via2        36.0 / 36.0%            31.3 / 30.0%
Via3        35.6 / 36.0%            31.3 / 29.9%
Metal4      9.8 / 12.7%             9.8 / 12.7%
Via4        31.7 / 33.3%            28.8 / 41.7%            VSS at (733.00, 217.32)
Metal5      8.0 / 10.0%             8.0 / 9.9%
TopVia1     24.4 / 23.9%            21.0 / 23.7%
TopMetal1   4.8 / 5.5%              4.8 / 5.5%
TopVia2     6.3 / 6.3%              6.3 / 6.3%
TopMetal2   6.5 / 6.1%              6.5 / 6.1%
Drop        0.31 / 0.29%            0.30 / 0.28%
==========  ======================  ======================  =================================

The Via4 array at (733.00, 217.32) sits at the foot of the south channel, where a Metal4 strap
now runs up the channel beside a TopMetal1 landing. These are estimates on one layout and its
power. In the estimate's trace the stacks over 45% carry 30.5 to 43.4 uA, and among the ten
worst stacks of each net the largest mean current per cut falls from 4.77 uA to 4.15 uA.

The other grids estimated on the same layout and power are in the next table.

=========================  ==============  ==============  ==============  ============  ==========================
Metal4 straps              Via1 VDD / VSS  Via3 VDD / VSS  Via4 VDD / VSS  Drop          Metal4 tracks taken
=========================  ==============  ==============  ==============  ============  ==========================
4.4 um at 25.2 (release)   68.3 / 72.1%    35.6 / 36.0%    31.7 / 33.3%    0.31 / 0.29%  37.0%
5.6 um at 25.2, 13 cuts    70.5 / 72.3%    53.2 / 54.2%    41.1 / 46.0%    0.31 / 0.28%  45.8%
3.0 um at 16.8, 7 cuts     35.4 / 35.9%    35.4 / 35.9%    43.8 / 108.6%   0.31 / 0.29%  42.1%
2.2 um at 12.6             no grid         no grid         no grid         no grid       no grid
4.4 um at 18.9             53.2 / 50.2%    31.3 / 29.9%    28.8 / 41.7%    0.30 / 0.28%  50.0%
=========================  ==============  ==============  ==============  ============  ==========================

With 2.2 um straps at 12.6 um, pdngen stopped because it could not repair the channels between
the macros. Wider straps add cuts but the solver splits the wider array the same way, and the
figure rose.
With 3.0 um straps the solver models each 7-cut array as one resistor, so the check reads the
mean current per cut. That mean rose at the worst stack, from 4.77 to 5.18 uA a cut, and the
Via4 array at the foot of the south channel, with 54 cuts, took 108.6% of its limit.

The denser straps cost routing room. Global routing of the release-1.1 run's clock tree stage, with
the grid rebuilt and the flow's layer adjustments, gave these figures.

=========  =====================================  =====================================
Layer      Release grid, resources and usage      18.9 um, resources and usage
=========  =====================================  =====================================
Metal2     115,647, 50.2%                         101,776, 53.0%
Metal3     287,607, 48.3%                         286,811, 50.1%
Metal4     232,480, 28.9%                         189,806, 36.5%
Metal5     319,424, 28.1%                         319,724, 32.0%
Wire       3,426,278 um, no overflow              3,578,054 um, no overflow
=========  =====================================  =====================================

The stacks' Metal2 pads block 12% of the Metal2 resources, and the global routes grew by 4.4%.
No supply shape of either grid covers a macro or block signal pin, all of which are on Metal2
and Metal3. In the densest 800 um window the straps cover 53.1% of Metal4 instead of 39.9%, and
over the whole die 28.0% instead of 21.0%, without the macros' own Metal4. The kit's deck allows
at most 60% over the chip and 75% in any 800 um window.

The margin under the bar depends on the solver's split. A stack of 31 uA at 1.25 times the
power whose array is split like the one at (192.78, 918.54) reads 70%, and the worst stacks
after the change carry 30.5 to 43.4 uA.

On the release-2.0 run's layout and sign-off power the same estimate reads Via1 45.8% (VDD) and
59.9% (VSS) at 18.9 um, against 61.3% and 82.9% at 25.2 um. It is the only change estimated that
lowers the current of every stack: moving the macro branch's driver east gave 61.5% and 63.3%
or 70.2%, depending on how the solver split the new stacks, and a driver for each lane 67.3%.
Trial t9 is the first layout built at 18.9 um (runs/power-trials.rst).

Results
~~~~~~~

The figures of the release build come from ``make signoff``. Its IR run gives the static drop
of each rail at the workload's power, and the current-density check gives, for each rail and
each metal and cut layer, the worst share of the DC limit at 1.25 times that power with the
place where it lies. The drop map shows where the drop builds up on both rails.

Release 1.1 is built by the release-1.1b run (runs/release-1.1b.rst), whose workload draws
87.64 mW at the typical corner, 15.56 mW of it in the clock trees. The table gives the worst
figures at 1.25 times that power, beside those of the release-1.1 run (runs/release-1.1.rst,
87.69 mW) and of the clean run of release 1.0 (runs/clean-run.rst, 90.69 mW). All three have
the grid of release 1.0 but for the Landings change, which the last two carry.

==========================  ==========================  ==========================  ===========
Figure                      VDD, 1.1b (1.1, 1.0)        VSS, 1.1b (1.1, 1.0)        Limit
==========================  ==========================  ==========================  ===========
Static drop                 0.32% (0.31%, 0.42%)        0.29% (0.29%, 0.41%)        2%
Via1 rail stack             67.8% (68.3%, 74.4%)        62.4% (72.1%, 79.4%)        70%
Via2 and Via3               36.1% (36.0%, 37.7%)        35.1% (36.0%, 46.6%)        70%
Via4                        31.7% (31.7%, 94.2%)        33.3% (33.3%, 105.2%)       70%
TopVia1                     24.3% (24.4%, 24.1%)        23.9% (23.9%, 29.6%)        70%
Metal4 strap                9.8% (9.8%, 12.8%)          12.7% (12.7%, 16.6%)        70%
TopMetal2                   6.5% (6.5%, 7.1%)           6.1% (6.1%, 6.3%)           70%
==========================  ==========================  ==========================  ===========

Every layer is within the limit. The macro branch's clock driver, whose one VSS stack stood
at 72.1% in the release-1.1 run, now sits at the centre of its lane buffers and its stacks
read 52.8% (VDD) and 53.9% (VSS). The worst stacks are now the grid-fed ones of Rail stacks,
the VDD stack at the foot of the north channel at 67.8% and the VSS stack beside the middle
macro row at 62.4%. They carry about twice what their own segments draw, and the margin
left at the first is 2.2 points. Stack spacing gives the change that would lower them, which
waits for a whole run of its own. These figures rest on the typical corner's power.

Checks
~~~~~~

You run the current-density check on sign-off's current tables with the layout that made
them, or ``make current-density``::

   openroad -python -exit scripts/current_density.py build/radio_trigger/6_final.odb \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
      build/signoff/radio_trigger/ir/VDD.current.csv build/signoff/radio_trigger/ir/VSS.current.csv

It scales every current by 1.25, gives each segment its width from the layout and each via
array its number of cuts, spreads each macro pin's current over the arrays on that pin, and
fails when anything exceeds 70% of the DC limit, when a segment has no shape under it, when a
row of a table cannot be read, or when a macro pin carries current but has no array. It ends
with the worst share of every layer on each rail.

You see the check fail on bad inputs with::

   TECH_LEF=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
      tests/cases/current_density/run.sh build/radio_trigger/6_final.odb \
      build/signoff/radio_trigger/ir build/checks/current_density

It writes a copy of the layout that keeps one in twenty of the via arrays on each supply pin of
the south delay line, and tables with an unreadable row and with a current that is not a
number. The check must fail on each of them, and on a missing table, with the lines in
tests/cases/current_density/expected. Removing half of the arrays would not do, because it
only doubles a share that stays far below the bar.

The drop map is drawn from the IR run's voltage tables::

   python3 scripts/drop_map.py build/signoff/radio_trigger/ir build/radio_trigger/6_final.def \
      build/checks/drop_map.png $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef

It bins the worst drop of the cell pins into a picture of the die for VDD and VSS side by side,
outlines the macros, and fails when a table, the DEF or a LEF is missing or unreadable.

The TopMetal2 spacing rule is measured on the final GDS::

   $PYTHON_EXE scripts/tm2_spacing.py build/radio_trigger/6_final.gds

It merges drawn TopMetal2 and its fill, keeps the parts wider than 5 um, and fails where such a
part and another line are closer than 5 um along a run of over 50 um.

Signoff modes
-------------

=======  ====================================================================
Mode     Conditions
=======  ====================================================================
func     ``test_mode`` = 0, ``test_scan_en`` = 0, both clocks at speed
mbist    as func, with the MBIST controller running
shift    ``test_mode`` = 1, ``test_scan_en`` = 1, both clocks at 20 MHz
=======  ====================================================================

ECO 1, noise levels
-------------------

Release 1.2 made each lane's envelope mean M readable as NOISE_A (0x034) and NOISE_B (0x038),
as the interface specification gives. The RTL of release 1.1 was frozen, so the change was made
on release 1.1's routed database, and the RTL and bench changes were patches in eco/eco1/ that
the build applied to a copy.

Release 2.0 lays the block out again, so ECO 1 is now in rtl/ and tb/, and the changes by unit
below are those of the RTL as it is. The rest of this section records how ECO 1 was taken into
release 1.1's layout. The files it names (eco/eco1/, flow/eco1.tcl, the configuration
signoff/radio_trigger_eco1.toml with its frozen exceptions, ``make eco1-frozen``) are release
1.2's, at commit 266032f. The same stage, with flow/eco1.tcl renamed flow/eco_edit.tcl and
reading the ECO folder's files, now takes a folder eco/NAME for a later change (README, Late
changes).

Changes by unit
~~~~~~~~~~~~~~~

==============  ===================================================================
Unit            Change
==============  ===================================================================
envelope        the mean register ``mean`` drives a new output ``noise``
lane            passes ``noise`` up
radio_trigger   two 26-bit nets ``noise_a`` and ``noise_b`` from the lanes to the register file
register_file   word addresses 0x00D and 0x00E read ``noise_a`` and ``noise_b`` and no longer
                raise ``access_error``
==============  ===================================================================

No register is added. The mean registers stay as they are, and what changes is the fan-in of
the bridge's response registers, ``u_apb_bridge.rdata_hold[25:0]`` and
``u_apb_bridge.error_hold``, which take the register file's read data and error flag at one
edge of an access. The read thus behaves as a COEF read does.

Read path timing
~~~~~~~~~~~~~~~~

The new paths run from the 52 mean registers through the register file's read multiplexer to
``rdata_hold`` within one ``sample_clk`` period of 8.333 ns, less the 0.25 ns of uncertainty
at the slow corner. In the release-1.1b run's final layout the mean registers of lane A lie
between (1,611, 850) and (1,741, 1,013) um, those of lane B between (1,522, 820) and
(1,834, 854) um, and ``rdata_hold`` between (1,446, 1,017) and (1,704, 1,142) um, all east of
the macro rows beside the register file. The longest pair of ends is some 700 um apart, less
than the COEF read path of the same multiplexer, whose coefficient registers of lane A sit
about (1,003, 909) um. The budget at the slow corner is about 0.5 ns clock to output, 1 ns of
wire and repeaters, 2 ns for the address decode and multiplexer, and 0.2 ns of setup, which
leaves about 4 ns. The mean registers also feed their own update and the threshold compare,
so the new load on their outputs is left to the timing ECO's repairs. Both ends hang on the
same ``sample_clk`` tree, so hold needs at most the delay cells that the timing ECO adds. These
are estimates from the placement and the slow Liberty, not a timed path.

Cells
~~~~~

Synthesis of the patched RTL with the frozen script changes the logic of 27 register inputs,
the 26 read data bits and the error flag, and builds their cones from 494 cells. Where a net of
the same logic exists in the database, the new cone reads it instead of copying its cells. The
old cones' cells that nothing else reads are removed. On a copy of the release-1.1b run's final
layout the edit added 415 cells, reading 77 nets of the database, swept 328 and routed 1,220
nets again, and antenna repair added its diodes. The edit's result read -4.04 ns of setup and
67 electrical pins, since the synthesized cones carry no buffers, and the timing ECO's two
rounds closed it at +0.029 ns extracted. Sign-off's frozen check then counted 493 cells added,
328 removed, 27 resized, 12 moved and 1,906 nets rerouted against release 1.1. The 12 moved
cells are ones that the timing ECO resized and the legalizer shifted. The ECO's sign-off bounds
cells added at 650, cells removed at 400 and nets rerouted at 2,500, and lists the removed and
moved cells as frozen exceptions (signoff/radio_trigger_eco1_frozen.toml, written by
``make eco1-frozen``). The eco1 run (runs/eco1.rst), which rebuilt release 1.1 from
a fresh clone and ran the ECO on it, gave the same figures at every step and signed off at
+0.138 ns of setup and +0.051 ns of hold.

Taking the cones into the database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis also restructures logic that the patch does not touch, and no tool computes a
functional patch, so the ECO finds the changed logic itself (scripts/eco_cones.py).

1. The patched copy is synthesized with flow/synth.tcl as it stands.
2. Both netlists are read through Yosys. Each net is signed by the logic behind it down to
   registers, macros and ports, which match by name. The mean registers, which the patched
   netlist names after the new top-level nets, are mapped back by eco/eco1/registers.txt.
3. A register input whose signature differs and whose value differs over 262,144 random
   patterns of the leaves is changed. Any other input that synthesis restructured keeps its
   cells in the database, and sign-off's equivalence check proves the whole netlist against
   the patched synthesis.
4. flow/eco1.tcl (now flow/eco_edit.tcl) reads release 1.1's database, adds the new cells,
   moves each changed input to its new cone, sweeps the gates behind the moved inputs that
   drive nothing, places each new cell at the centre of the cells it connects and legalizes it
   with every other cell locked, routes the changed nets incrementally, repairs antennas and
   fills. It stops on a router marker, an antenna left after three repairs or a clock net
   without wire.
5. The result takes the place of 5_route.odb in the ECO's build folder, and the timing ECO
   (flow/eco.tcl), the final fix, the GDS and the views then run there unchanged, with
   ``ECO_ESTIMATES`` at its default. The edit's own nets are routed and extracted before the
   timing ECO's first round, so only that round's repairs go without wire until the next
   extraction.

The base is release 1.1's final database, 6_final.odb after the final fix, as ``make``
rebuilds it from the frozen RTL and scripts. The ECO keeps the ports, pins, pin order, outline,
clock tree and placement of release 1.1,
which the ECO's sign-off checks against release 1.1's database, and its LEF must equal
release 1.1's.
