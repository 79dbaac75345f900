radio_trigger interface specification
=====================================

This page gives everything that can be seen at the ports and registers of
radio_trigger, in enough detail to verify the block from outside. The
arithmetic of the signal path and the pipeline are defined in the radio_trigger
specification, sections Signal path and Pipeline. Edge and pair numbers follow
its Notation section.

Ports
-----

=====  ========================  ====  ==========  ==================================================
Edge   Port                      Dir   Clock       Function
=====  ========================  ====  ==========  ==================================================
west   ``sample_clk``            in    --          sample clock, 120 MHz
west   ``sample_rst_n``          in    async       sample domain reset, active low
west   ``adc_a_sample0[11:0]``   in    sample      polarization A, earlier sample of the pair
west   ``adc_a_sample1[11:0]``   in    sample      polarization A, later sample
west   ``adc_b_sample0[11:0]``   in    sample      polarization B, earlier sample
west   ``adc_b_sample1[11:0]``   in    sample      polarization B, later sample
east   ``trig_out``              out   sample      one-clock pulse for each queued event
east   ``readout_data[31:0]``    out   sample      readout word
east   ``readout_valid``         out   sample      readout word valid
east   ``readout_last``          out   sample      last word of an event
east   ``readout_ready``         in    sample      the station controller takes the word
north  ``apb_clk``               in    --          APB clock, 50 MHz, asynchronous
north  ``apb_rst_n``             in    async       APB domain reset, active low
north  ``apb_sel``               in    apb         APB3 select
north  ``apb_enable``            in    apb         APB3 enable
north  ``apb_write``             in    apb         APB3 direction, 1 for write
north  ``apb_addr[11:0]``        in    apb         byte address, bits 1:0 ignored
north  ``apb_wdata[31:0]``       in    apb         write data
north  ``apb_rdata[31:0]``       out   apb         read data
north  ``apb_ready``             out   apb         transfer complete
north  ``apb_slverr``            out   apb         transfer failed, with ``apb_ready``
south  ``pps_in``                in    async       station 1PPS, synchronized
south  ``test_mode``             in    static      test mode, bypasses reset synchronizers
south  ``test_scan_en``          in    static      scan shift enable
south  ``test_scan_in[3:0]``     in    shift       scan chain inputs
south  ``test_scan_out[3:0]``    out   shift       scan chain outputs
south  ``test_mbist_en``         in    async       rising edge requests an MBIST run
south  ``test_mbist_done``       out   sample      the last MBIST run has finished
south  ``test_mbist_fail``       out   sample      the last MBIST run found a fault
=====  ========================  ====  ==========  ==================================================

Samples are two's complement. Every output is driven by a register. In
functional use ``test_mode``, ``test_scan_en`` and ``test_scan_in`` are held
low. ``test_scan_out`` is low until scan insertion connects the chains.

Sample port timing
~~~~~~~~~~~~~~~~~~

The ADC words present at edge j form pair j. ``pps_in`` is sampled on every
edge. If it is low at edge k - 1 and high at edge k, pair k + 2 gets time stamp
0 for its ``sample0``. Drive ``pps_in`` away from the rising edge of
``sample_clk`` if you need this relation exactly.

Start and stop
--------------

After reset the sample path is stopped. It is *started* when CTRL.ENABLE is 1,
no MBIST run is pending or active, and either CTRL.SYNC_START is 0 or a 1PPS
edge arrives. With SYNC_START = 1 the first pair m0 is the pair that gets time
stamp 0 from the next 1PPS edge, so you can align a run exactly. A 1PPS edge
at edge k starts the path at pair k + 2 if the write that sets ENABLE has
arrived by edge k + 1, and a later write waits for the next 1PPS edge. With
SYNC_START = 0 the first pair m0 is the pair after the write arrives.

At each start the lanes begin from a defined state. The coefficients are 0,
the delay line counts as empty, the power estimate is PFLOOR, the envelope mean
is MFLOOR and the residual history is zero. DELAY and PRETRIG are copied at the
start and keep their values until the next start. SETTLE, PFLOOR and MFLOOR are
read only at the start. MU, THRESH, WINDOW, DEADTIME, CTRL.ADAPT and
CTRL.TRIG_EN act from the pair after the write arrives.

Clearing ENABLE stops the path at the stop pair s, the first pair after the
write arrives at which no bank records a post-trigger trace, so that every
queued event with traces has its full trace. Every pair before s gets its
trigger decision. The pairs already taken, up to pair s + 1, still update M
and the coefficients, which then keep their values. Those from the pair after
the write on are taken with the settings that the write brings, so a CTRL
write that clears ENABLE and sets ADAPT adapts the coefficients on them.
STATUS.RUNNING falls at edge s + 6. Setting ENABLE again before the path has
stopped, with a write that arrives by edge s + 5, cancels the stop, and the
path runs on without a start. A stop leaves queued events and frozen banks in
place, and the bank that was recording becomes free. The time stamp, the event
queue and the readout keep running whether the path runs or not.

Adaptation and the trigger stay off for the first SETTLE pairs after each start
(STATUS.SETTLED is 0), as defined in the specification's Signal path section.

Triggers and events
-------------------

A trigger at pair j either becomes an event or is lost. It becomes an event
when the event queue has room at that clock. The event is then pushed,
``trig_out`` pulses from edge j + 8 to edge j + 9, and if a bank can take the
trigger its traces are frozen. With the queue full the trigger does neither.
It is counted in LOST, it starts a dead time as any trigger does, and the next
queued event carries the LOST flag. An MBIST run keeps a pending LOST flag for
the next queued event. The queue push and the bank capture are one decision,
so no bank is frozen without an event that refers to it. A dead time runs on
through a stop, an MBIST run and the next start.

An event's time stamp is the time stamp of its trigger sample. The time stamp
of ``sample0`` of pair j is C(j), and that of ``sample1`` is C(j) + 1. C counts
by 2 on every pair, is 0 for the pair named in Sample port timing, and stops at
0xFFFFFFFE instead of wrapping. After reset C starts at 0 at the pair given in
Resets, and STATUS.PPS_SEEN stays 0 until the first 1PPS edge.

Event queue entry
~~~~~~~~~~~~~~~~~

========  ========  ====================================================
Bits      Name      Meaning
========  ========  ====================================================
31:0      STAMP     time stamp of the trigger sample
43:32     PEAK      peak of the trigger
44        TRACED    the event has traces
45        BANK      bank that holds the traces (0 when not traced)
46        PPS       a 1PPS edge was seen since reset
47        LOST      triggers were lost since the previous queued event
========  ========  ====================================================

The queue holds 256 entries in one single-port macro and is read first in,
first out. The readout takes up to six events out of the queue ahead of its
port, the one on the port among them. QUEUE_COUNT counts only the entries
still in the queue.

The queue makes at most one access per clock. When a push and a pop fall in
the same clock, the push goes first and the pop waits for the first clock
without a push. With a trigger on every pair (DEADTIME = 0) the readout
therefore waits until the pushes stop or the queue is full. A pop never misses
an entry, and an entry that is pushed into an empty queue can be popped one
clock later.

Trace banks
~~~~~~~~~~~

Each bank holds 512 pairs of each of four streams: A raw, A whitened, B raw
and B whitened. At most one bank records at a time. Bank 0 starts recording
at the start if it is free, else bank 1 if it is free. A recording bank writes
every pair into a circular buffer.

A trigger at pair j takes the recording bank only if the bank has recorded at
least PRETRIG pairs since it started recording. The bank then records pairs
up to j - PRETRIG + 511 and freezes, holding pairs j - PRETRIG to
j - PRETRIG + 511 of all four streams. A trigger that finds no such bank gives an
event without traces. When a bank freezes, the other bank starts recording
at the next pair if it is free. A bank is freed when the last word of its
event is taken at the readout port, at edge L. If no bank records then, the
freed bank starts recording at pair L - 5 while the path runs.

Readout
-------

Events leave in queue order. Each event is two header words, followed for a
traced event by its 2,048 trace words.

======  =================================================================
Word    Content
======  =================================================================
0       STAMP
1       bits 11:0 PEAK, 12 TRACED, 13 BANK, 14 PPS, 15 LOST, 31:16 zero
2       A raw, pair j - PRETRIG (the oldest)
...     A raw, 512 words in time order
514     A whitened, 512 words in time order
1026    B raw, 512 words in time order
1538    B whitened, 512 words in time order
======  =================================================================

A trace word holds ``sample0`` in bits 15:0 and ``sample1`` in bits 31:16,
each sign-extended from 12 bits. ``readout_last`` is high with the last word of
each event (word 1 of an untraced event, word 2049 of a traced one).

A word is taken at an edge where ``readout_valid`` and ``readout_ready`` are
both high. ``readout_valid`` never waits for ``readout_ready``. Once
``readout_valid`` is high it stays high, with ``readout_data`` and
``readout_last`` unchanged, until the word is taken. With ``readout_ready``
held high a traced event takes 2,050 clocks, and the output moves one word on
every clock while words are available. A traced event is started, with its
first header word, only once its bank has frozen, so that its words leave
without a gap.

An event's first word is on the port within 13 clocks of the latest of these:
its push at edge j + 6 for a trigger at pair j, the take of the previous
event's last word, and for a traced event the last pair of its trace. A pop
that waits for the pushes to stop, as given in Event queue entry, delays it
further.

The mean number of clocks per traced event in a sustained run, with
``readout_ready`` held high and triggers arriving at least as fast as the
readout can send them, is at most 2,060. It is measured from the first word of
the first traced event to the last word of the last traced event, divided by the
number of traced events in between, both counted.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read 0 and
ignore writes. A read of an address that is not listed returns 0 with
``apb_slverr``, and a write to it has no effect and also returns
``apb_slverr``. Writes to read-only registers are ignored without error,
except LOST.

=======  ========  ====  ===========  ============================================================
Offset   Name      Kind  Reset        Fields
=======  ========  ====  ===========  ============================================================
0x000    CTRL      RW    0x0000000C   0 ENABLE, 1 SYNC_START, 2 ADAPT, 3 TRIG_EN, 8 MBIST_START (write 1, reads 0)
0x004    STATUS    RO    0            0 RUNNING, 1 SETTLED (the path runs and its SETTLE pairs have
                                      passed), 2 MBIST_BUSY (from a request to the end of its run),
                                      3 MBIST_DONE, 4 MBIST_FAIL, 5 PPS_SEEN, 6 BANK0_FROZEN,
                                      7 BANK1_FROZEN, 16:8 QUEUE_COUNT
0x008    DELAY     RW    16           9:0 D, in samples, 0 to 512; a field value above 512 is stored as 512
0x00C    MU        RW    6            3:0 MU, step size 2^-MU
0x010    SETTLE    RW    2048         15:0 pairs after a start without adaptation or trigger
0x014    PFLOOR    RW    4096         22:0 start value of the power estimate
0x018    MFLOOR    RW    32768        25:0 start value of the envelope mean
0x01C    THRESH    RW    0x50         7:0 K, threshold multiple in Q4.4
0x020    WINDOW    RW    8            5:0 coincidence window in samples; 0 acts as 1, above 32 as 32
0x024    DEADTIME  RW    512          15:0 pairs after a trigger in which no trigger fires
0x028    PRETRIG   RW    256          8:0 pre-trigger length in pairs
0x02C    LOST      RW    0            15:0 triggers lost to a full queue since reset, saturating;
                                      any write clears it
0x030    MBIST     RO    0            10:0 fail flag of each macro in the last run
0x034    NOISE_A   RO    0            25:0 envelope mean of lane A, added in release 1.2
0x038    NOISE_B   RO    0            25:0 envelope mean of lane B, added in release 1.2
0x040    COEF_A    RO    0            15:0 coefficient w_k of lane A at 0x040 + 4(k - 1), sign-extended
0x060    COEF_B    RO    0            15:0 coefficient w_k of lane B at 0x060 + 4(k - 1), sign-extended
=======  ========  ====  ===========  ============================================================

Each STATUS field follows what it reports within 8 clocks. COEF_A and COEF_B
have ORDER registers each. A read returns the value at one edge during the
access. The MBIST flags are numbered: 0 delay line A, 1 delay line B, 2 to 5
bank 0 (A raw, A whitened, B raw, B whitened), 6 to 9 bank 1 in the same
order, 10 event queue.

NOISE_A and NOISE_B were added in release 1.2, so that the station can log the
noise level of each polarization. Each returns the running mean M of its lane's
envelope, the value that THRESH multiplies, and a read returns the value at one
edge during the access, as a COEF read does. Both read 0 after
``sample_rst_n`` and until the first start. Each start loads MFLOOR. While the
path runs, M moves once for each pair, a few clocks after the pair is taken, so
a read returns M after a pair taken shortly before that edge. The reference
model gives M after every pair. When the path stops, the pairs already taken
still update M, which then keeps its value, through an MBIST run as well, until
the next start loads MFLOOR again. Writes to NOISE_A and NOISE_B are ignored
without error. In release 1.1 both addresses were unlisted and returned
``apb_slverr``.

APB transfers
~~~~~~~~~~~~~

The bridge is an APB3 slave. It starts a transfer when ``apb_sel`` is high and
no transfer is in progress, whether or not ``apb_enable`` is already high, so
an access phase in the first cycle after ``apb_rst_n`` is released is also
served. The access is carried out in the sample domain, and ``apb_ready``
rises after it, at most 7 ``apb_clk`` cycles after the setup phase at the
rated clocks (5 or 6 when the bridge has been idle since the previous
transfer). ``apb_ready`` is high for one cycle per transfer, during the access
phase. A write has taken effect in the sample domain when ``apb_ready`` rises.

Requests that meet on one resource are ordered as follows.

* A configuration write while the path runs acts as given in Start and stop.
* A write to LOST in the same clock as a lost trigger clears the count, and
  that trigger is not counted.
* An MBIST request while a run is pending or active is ignored, whether it
  comes from MBIST_START or from a rising edge on ``test_mbist_en``.
* Registers, including CTRL, can be read and written during an MBIST run.

MBIST
-----

An MBIST run is requested by writing CTRL.MBIST_START or by a rising edge on
``test_mbist_en``. A request is taken at the edge at which the write of
MBIST_START arrives, or one edge after the first edge at which
``test_mbist_en`` is high. The run is pending from that edge until it begins.
A request by either means while a run is pending or active is ignored.

The request waits until the readout is between events, that is, no word of an
event has been offered yet or the ``readout_last`` word has been taken and the
output register is empty. An event can still start up to two edges after the
request is taken. After that the readout starts no new event while the request
waits. The run begins 5 clocks after the request, or up to 7 when an event is
queued and none of its words has been offered (such an event is discarded with
the rest), or at the next edge once the readout is between events if that is
later.

The run stops the path at pair b - 4, where b is the edge at which it begins,
as a stop at that pair does (Start and stop). The pairs before it get their
trigger decision, so ``trig_out`` can pulse until edge b + 4, and their events
are discarded with the rest. Pairs b - 4 and b - 3 still update M and the
coefficients. From edge b + 2 nothing is pushed, and from edge b + 5
``trig_out`` stays low. Every functional memory enable is low from one clock
before the BIST enable of a macro rises until one clock after it falls, and
queued events and frozen traces are discarded.

The run applies March C- to all 11 macros, and ``test_mbist_done`` rises
5,210 clocks after the run begins. At the end of the run STATUS.MBIST_DONE
rises as well, ``test_mbist_fail`` and STATUS.MBIST_FAIL show whether any
macro failed, and the MBIST register shows which. Both done flags and both
fail flags fall, and the MBIST register clears, one edge after the request is
taken. After the run the path starts again under the rule of Start and stop,
with the lanes from their start state. With ENABLE set, the first pair m0
after the run is pair T + 2, where T is the edge at which ``test_mbist_done``
rises.

Resets
------

================  ==========================  ==============================================
Reset             Minimum low time            What it clears
================  ==========================  ==============================================
``sample_rst_n``  100 ns (12 sample clocks,   every sample-domain register: configuration,
                  5 APB clocks)               lanes, banks, event queue, readout, time stamp,
                                              MBIST controller and results
``apb_rst_n``     100 ns                      the APB bridge
================  ==========================  ==============================================

Each reset asserts at once and is released through a two-stage synchronizer
in its own domain. The sample domain runs from the third edge of
``sample_clk`` after ``sample_rst_n`` rises, or from the first with
``test_mode`` high, and the pair of that edge has C = 0. While
``sample_rst_n`` is low, ``trig_out``, ``readout_valid``, ``test_mbist_done``
and ``test_mbist_fail`` are low, so the readout port offers nothing.

A rising edge on ``pps_in`` or ``test_mbist_en`` counts only when the pin is
low at an edge at which the sample domain runs. A pin that is already high at
the first running edge gives no edge until it has been low. After a reset
during a 1PPS pulse, C therefore counts from the reset and PPS_SEEN stays 0
until the next 1PPS edge, and ``test_mbist_en`` held high through a reset
requests no run.

A reset of one domain alone leaves the other domain working. An APB transfer
that meets a sample-domain reset before the sample domain has made its access,
or starts while the reset is in force, completes with ``apb_slverr`` and has
no effect, and a read returns 0. One whose access was made before the reset
completes as usual. The bridge sees the reset state through a synchronizer, so
a transfer in the first three APB cycles after the sample domain has left
reset may still complete with ``apb_slverr``, and is then retried by the
master. During ``apb_rst_n``
``apb_ready`` and ``apb_slverr`` are low and no transfer is accepted. A write
in flight when ``apb_rst_n`` asserts either takes effect in the sample domain
or does not, and nothing else changes there. The sample path, the readout and
the time stamp are not affected by ``apb_rst_n``.
