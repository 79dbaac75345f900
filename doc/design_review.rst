Design review
=============

The plan was reviewed before design work against the requirements alone, and
again later against the plan as written. Each
row gives a failing case that was shown, its severity, the fix that is now in
the specification, and the bench run, assertion or script that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``readout_ready`` only registered, the output register cannot
       tell whether its word was taken, so each word goes twice or valid
       drops every other clock (about 4,100 clocks per event).
     - serious
     - ``readout_ready`` is the load enable of the output register in the
       same clock, the prefetch is limited by buffer space, and the buffer
       holds every word in flight.
     - ``workload`` (FIGURE event_clocks, limit 2,060) and ``backpressure``
       (random and burst ready, each word once and in order, valid and data
       held while ready is low)
   * - R2
     - At delays of about 6 samples the delay line reads and writes one
       address of the two-port macro in one clock, and below that the pair
       is not written yet.
     - serious
     - Delays below 8 come from registers with the macro read disabled, and
       from 8 up the read trails the write by at least one word.
     - ``delays`` (D = 0 to 8 and 510 to 512 against the model) and the
       assertion in ``delay_line`` that the two ports never share an address
   * - R3
     - A bank freed by the readout and triggered at once ships up to 412
       samples of the previous event, or unwritten words after reset.
     - serious
     - A bank takes a trigger only after recording PRETRIG pairs since it
       started recording, and the event is otherwise queued without traces.
     - ``settle`` (triggers soon after a start and soon after a bank is
       freed give events without traces)
   * - R4
     - MBIST started while data flows lets test patterns reach the taps,
       fires ``trig_out`` and pushes into the event queue under test.
     - serious
     - MBIST holds the whole sample path, all functional enables are low one
       clock around each BIST_EN change, and ``trig_out`` and pushes are
       blocked.
     - ``mbist`` (started mid-traffic) and the enable-rule assertion in each
       SRAM wrapper
   * - R5
     - A reset of one domain during an APB transfer completes a read of 0
       without error, or clears held write data under the edge that uses it.
     - serious
     - Holding registers have no reset and load only at start or
       acknowledge, and a transfer that meets a sample-domain reset ends with
       ``apb_slverr`` and no effect.
     - ``resets`` (each reset alone at its minimum length in each cycle of a
       write and a read, both together, random start state, first-cycle
       access)
   * - R6
     - After reset or MBIST the delay line returns unwritten words, the
       coefficients become X for good, and a zero envelope mean triggers at
       once.
     - serious
     - Taps read zero until D samples are written, adaptation and trigger
       wait SETTLE pairs, and the power estimate and mean start from PFLOOR
       and MFLOOR.
     - ``settle`` and ``mbist`` (no ``trig_out`` while settling), and the
       four-state Icarus simulation of the control outputs after reset
   * - R7
     - MBIST started from APB during a readout cuts the event, and the next
       header is read as trace words.
     - serious
     - An APB start waits until the ``readout_last`` word is taken and the
       output register is empty.
     - ``mbist`` (requested mid-event)
   * - R8
     - Four rows of 191.34 um and two 250 um lanes need 1,265 um, more than
       the core height.
     - moderate
     - The lane height is derived from the core height (about 237 um between
       macro edges).
     - floorplan check in CI
   * - R9
     - An outline sized before scan replacement starts at about 57.6%.
     - moderate
     - Flops are counted at the area of their scan equivalent when the
       outline is sized.
     - floorplan check in CI
   * - R10
     - A bridge that waits for the setup phase misses an access phase in the
       first cycle after ``apb_rst_n`` ends.
     - moderate
     - The bridge starts on ``apb_sel``.
     - ``resets`` (first-cycle access)
   * - R11
     - Without a 1PPS since reset, events carry a wrong time stamp with no
       mark, and the count wraps after 17.9 s.
     - moderate
     - Each event carries a flag for a 1PPS seen since reset, and the count
       saturates.
     - ``pps`` (no 1PPS, and an early second 1PPS)
   * - R12
     - The macro Liberty views time read data from the functional clock only.
     - note
     - Each BIST clock pin is on the net of its clock pin.
     - MBIST run on the final netlist, and sign-off timing in the mbist mode
   * - R13
     - Stock TopMetal straps near a tap use most of the drop budget, and the
       cut-layer current limits of the technology LEF have no units.
     - note
     - Straps are sized from the current, and the current-density script
       states its reading of the cut limits and uses the stricter one.
     - sign-off ir and the current-density script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With both banks frozen and the event queue full, a bank that became
       free takes a trigger whose entry cannot be pushed, and it is never
       freed again.
     - serious
     - The queue push and the bank capture are one decision. With the queue
       full a trigger does neither, does not pulse ``trig_out`` and is
       counted in LOST.
     - ``full`` (later events carry traces again after the queue drains)
   * - S2
     - A station controller that waits for ``readout_valid`` before raising
       ``readout_ready`` hangs a readout whose output register loads only on
       ready.
     - serious
     - The output register loads when it is empty or ``readout_ready`` is
       high, and valid never waits for ready.
     - ``backpressure`` (controller waiting for valid)
   * - S3
     - A pending MBIST start is taken on the edge that also loads the next
       event's first header word, which is then cut or withdrawn.
     - serious
     - A pending start blocks the next event's first word, and MBIST begins
       only with the output register empty.
     - ``mbist`` (two events queued, start requested during the first)

Closure review
--------------

The first whole sign-off ended in SIGNOFF FAIL, and the flow was read again
for the causes. The cases below were found by reading the first pass's
record, the flow scripts, the constraints and the layout picture, and each
was then run on the clean rebuild of the scripts as they stood (run
clean-rebuild) and on the closure run with the fixes (run closure).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The stock tree builder, rooted at the west-edge port and split
       afterwards, gave the ``sample_clk`` registers 17 levels, a mean
       insertion delay of 2.66 ns at the slow corner and 0.66 ns of slew at
       register clock pins hung on long nets (clean-rebuild, clock tree
       stage).
     - serious
     - ``flow/clock_tree.tcl`` builds the tree: a port buffer and a trunk at
       twice the width and spacing to a root at the register centre, leaf
       clusters of 8 within a quarter lane, gated subtrees joined two levels
       above their top, two balancing rounds. Targets are in the plan's
       Clock tree section.
     - ``make clock-report`` against the targets, which fails on the
       clean-rebuild tree; sign-off ``clocks``. Closure: 7 levels, 1.669 ns,
       62 ps and ``clocks`` passed, but register skew 1.191 ns misses its
       0.8 ns target (open)
   * - C2
     - The Via1 to Via3 rail stacks reached 91.9% of the DC limit at 1.25
       times the workload, and Via4 182% at an SRAM supply pin that the
       solver models as one node.
     - serious
     - Metal4 straps of 4.4 um give 11-cut stacks. Short Via4 crossings get
       full arrays. The current-density check spreads a macro pin's current
       over every array on the pin's shapes.
     - ``make current-density`` and its bad inputs in
       ``tests/cases/current_density``. Closure: no macro pin over, but Via1
       stacks at 90.0% and one Via4 array at 92.5% (open)
   * - C3
     - A queue output drove 91 fF against 64 fF, and a trace macro's BIST
       address input saw 0.861 ns of slew against 0.595 ns, because the
       BIST bus runs from the controller at the east end to every macro.
     - moderate
     - Placement holds each wrapper's capture flops and one BIST buffer per
       macro and BIST net beside the macro pins. The route and ECO stages
       report the load on every macro output.
     - ``5_1_grt_macro_loads.txt`` and ``6_final_macro_loads.txt`` (closure:
       every macro output at most 10 fF); sign-off ``electrical``, where no
       macro pin is over in the closure run
   * - C4
     - With the crossing bounds in shift, the hop of chain 0 from the
       ``apb_clk`` flops through the lockup latch into the ``sample_clk``
       flops had no hold check.
     - moderate
     - ``constraints/shift.sdc`` times both clocks in phase. Functional D
       and GATE pins fed from the other clock keep the crossing bound
       without hold, since every flop selects its scan input in shift.
     - sign-off ``slack`` in shift, the hop's paths in the closure record
   * - C5
     - Five nets broke the antenna ratio after the ECO's second route.
     - moderate
     - The ECO repairs antennas after its own route, in each of its rounds.
     - sign-off ``antenna``: 0 nets in clean-rebuild, one net at 200.99
       against 200 in closure (open)
   * - C6
     - The worst setup path ran from a lane's trace read select to the
       readout buffer at the east end (-0.070 ns in clean-rebuild).
     - moderate
     - A register holds each lane's read word beside its banks, zero unless
       the read was its own, and the readout merges the lanes by OR. The
       prefetch is 7 words deep.
     - ``workload`` (FIGURE event_clocks, limit 2,060) and
       ``backpressure``; sign-off ``slack``
   * - C7
     - The scan shift simulation ran on the placed netlist only.
     - moderate
     - ``make scan-sim`` shifts all four chains of the final netlist, with
       its clock tree, hold and repair buffers, in ``make signoff``.
     - ``make scan-sim``
   * - C8
     - runs/signoff.csv had no row.
     - minor
     - ``make signoff SIGNOFF_ARGS=--record`` writes the row.
     - runs/signoff.csv
   * - C9
     - The documents spoke of ten taps per rail, and ``own-checks`` looked
       for ``scan-sim`` by searching the Makefile.
     - minor
     - Each rail has five taps, ten in all. ``own-checks`` runs a plain
       list of the checks.
     - ``make own-checks``

Second closure review
---------------------

The closure run (runs/closure.rst) ended in SIGNOFF FAIL. Its record, the
pending list and the layout picture were read again, and the cases below were
then run where the closure run's layouts still stood, and in the clean run
(runs/clean-run.rst), which carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two tree nets with twice the width and spacing,
       ``sample_clk_tree_level4_0`` and ``_1``, came out of the ECO open,
       with 10 minimum-area markers, although no pin on them had changed.
       Run again on the closure run's routed layout, the ECO's first
       detailed route changed 20 clock nets, among them the wide trunk,
       root and level-4 nets: the router's repair passes rip up wires beside
       the changes, and it reports neither opens nor minimum-area shapes.
     - serious
     - No clock net takes a wider rule. The ECO makes every clock buffer,
       gate and net dont-touch, fixes the clock cells before legalization,
       reports each route's rerouted clock nets and stops on a clock net
       without wire or on a router marker. ``make eco`` then runs
       sign-off's ``routing`` check on the ECO's result and stops if it
       fails.
     - ``make eco-checks`` (clock-wire and marker stops seen on the closure
       layouts); the clean run's ECO routing check and sign-off
       ``routing``, ``drc``, ``lvs`` and ``parasitics``: the ECO's routes ripped up and routed again 7 to 34 leaf clock nets, and routing passed 6 of 6 on the ECO's and the final fix's results; LVS and parasitics passed; DRC passed 3 of 3
   * - D2
     - Via1 rail stacks at 90.0% and 76.1% and a Via4 array beside the
       north VDD tap at 92.5% of the DC limit at 1.25 times the power. Each
       of the five stacks over 70% sat on the rail bay of a large clock
       buffer, two of them beside the port, which drew 48 to 107 uW on the
       workload, 72 to 96% of the bay's current. The Via4 array took the current of a tap that landed beside
       the east edge of a trace bank, where the core's Metal5 runs on one
       side only.
     - serious
     - Upper tree levels take at most 4 loads, buffers above 200 fF hand
       half their loads to a copy, and the macro branch's driver stands two
       strap pitches from the trunk buffer (plan, Clock tree). The east
       north VDD tap moves from 0.8333 to 0.9 of the edge (plan, Taps).
     - ``make current-density`` in the clean run: the Via1 stacks on clock-buffer bays are gone, but Via1 reaches 79.4% and Via4 105.2% at other places (open, plan Power grid Results)
   * - D3
     - Ten pins over the slew limit and eight over the capacitance limit
       after the ECO, on diode and split nets that no repair judged after
       they were added; global routes read setup 0.9 ns better than the
       extracted layout.
     - moderate
     - Each ECO round ends with its antenna repair and the next round
       measures the diodes' load; up to three rounds. Wire estimates take
       layer and via values fitted to extraction (plan, Parasitic
       estimates). A final fix stage reads the ECO's result in the shift
       constraints, upsizes the drivers of what is left and delays scan
       data pins that miss shift hold, which the ECO in the functional
       constraints cannot see.
     - sign-off ``electrical``: the ECO's three rounds left 3 pins (0.65 ns against 0.595 ns on a queue data pin, 318 and 308 fF against 300 fF), which the final fix stage upsized; 28 of 28 items passed
   * - D4
     - ``lane_bist_addr[5]`` at an antenna ratio of 200.99 after the ECO.
     - moderate
     - The ECO repairs and routes again until ``check_antennas`` finds no
       net, and stops after three passes.
     - ``make eco-checks`` (antenna count); sign-off ``antenna``: passed in the clean run, where the ECO's last check found 0 nets
   * - D5
     - The floorplan sized the core from the grown netlist, and the die
       grew to 2,038.08 x 1,368.36 um.
     - moderate
     - The floorplan keeps the frozen core of 2,010.24 x 1,341.90 um.
     - ``make check-floorplan``; sign-off ``goals``: 5 of 5 passed, die 2,030.40 x 1,364.58 um (2,770,643 um2), core aspect 1.498
   * - D6
     - The tree had 1,213 buffers for 4,219 registers, leaves cut by
       halving held 4.2 registers on average, and the tree took 20.6% of
       the power.
     - moderate
     - Leaf clusters are cut into parts that hold whole clusters, so leaves
       fill to 8 where the span allows: 848 leaves at 5.06 registers each,
       where the closure run had 977. The upper levels gained buffers for
       the current bound of D2, so the tree has 1,168 buffers at the clock
       tree stage of the clean run. Clock gates move to the centre of their
       registers, and the register skew at that stage is 0.600 ns on
       estimated wires (0.742 ns in the closure run).
     - ``make clock-report``: on extracted wires mean insertion 1.901 ns and skew 1.143 ns at the slow corner, the skew over its 0.8 ns target (open)
   * - D7
     - Mutants 15, 29 and 103 survive.
     - minor
     - No bench fix kills them (below). The ``apb`` run now also resets the
       sample domain at the clock a trigger is lost and checks every
       register's reset value. Mutant 15 leaves the APB request
       synchronizer's first stage without reset; with the specified reset
       of 100 ns and both clocks running, the request clears within one APB
       clock and the stage takes the 0 long before release. Mutant 29 holds
       the event queue's BIST enable at 0, which only a failing macro would
       show; a port-only bench has fault-free macro models. Mutant 103
       leaves ``lost_pulse`` without reset; a trigger cannot be lost during
       reset, so the pulse clears at the first sample clock of the reset.
     - sign-off ``mutants`` (28 of 30 caught); ``make mbist-sim`` covers the
       queue's BIST on the final netlist with a stuck bit in the queue and
       in a delay line; sign-off ``equiv`` covers the reset connections of
       15 and 103
   * - D8
     - tb/mbist_final_tb.sv repeated the APB driver and port list of the
       other two benches.
     - minor
     - tb/radio_trigger_harness.svh holds the register map, the ports,
       the clocks and the APB driver, and each bench includes it.
     - ``duplicates`` finds no repeat between the benches; sign-off
       ``bench``, ``make xcheck`` and ``make mbist-sim`` pass
   * - D9
     - The closure record named no worst path.
     - minor
     - Each run record gives the worst setup and hold path of every routed
       stage.
     - runs/clean-run.rst

Release 1.0 review
------------------

Release 1.0 (runs/clean-run.rst) ended in SIGNOFF PASS with two of the project's targets
missed. Its record, the plan's power grid and clock sections, the layout and drop pictures,
the ECO scripts and the current tables of a rebuild of its commit, whose figures equal the
release run's, were read again. The cases below were then traced on that rebuild and fixed
in the release 1.1 run (runs/release-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Via4 arrays at 105.2% (VSS, foot of the south channel) and 94.2%
       (VDD, under the east north tap) of the DC limit at 1.25 times the
       power. The Metal4 straps of a lane carry a large share of the
       current along it and hand it to Metal5 through the one array beside
       a TopVia1 landing where they end at a macro halo or meet a tap's
       current: 617 uA through 54 cuts at the first place, fed by a landing
       of 1.63 mA.
     - serious
     - Core Metal5 4.4 um wide (81 cuts an array) and a 6 um TopMetal1 pair
       half way between the tapped pairs (plan, Landings). Estimated on
       the release layout and power: Via4 32.8% and 35.3%, drop 0.33% and
       0.31%. Cutting Metal4, wider Metal4 and larger arrays at the
       landings were estimated and not taken.
     - ``make current-density`` in the release 1.1 run: Via4 31.7% (VDD)
       and 33.3% (VSS), drop 0.31% and 0.29% at 1.25 times 87.69 mW
   * - E2
     - Via1 stacks at 79.4% (VSS, foot of the north channel) and 74.4%
       (VDD, west edge). The first carried 51 uA where its rail segment's
       cells drew 10 uA, so grid current; the second fed one cell, the
       macro branch's clock driver at 77.7 uW, with no stack to its west.
     - serious
     - The TopMetal1 pairs of E1 take the grid current off the north
       channel's feet. The port's clock buffers stand one Metal4 pitch
       inside the core, and a second copy of a buffer fed by the port or
       the trunk stands two pitches east of the first, not on the same
       rail bay.
     - ``make current-density`` and ``scripts/supply_trace.py`` in the
       release 1.1 run: Via1 68.3% (VDD) and 72.1% (VSS). The stack over
       the limit feeds only ``sample_clk_macro_buffer`` (107.3 uW, 529 fF
       on global routes) one pitch inside the port. In the release-1.1b
       run, with that driver at the centre of its lane buffers (85.9 uW,
       366 fF on global routes), Via1 read 67.8% (VDD) and 62.4% (VSS),
       its own stacks 52.8% and 53.9% (closed; F1 lists the stacks with
       the least margin)
   * - E3
     - Register skew 1.143 ns against 0.8 ns on extracted wires, while the
       tree stage's estimate read 0.600 ns. Global routing put the tree's
       upper nets on Metal2 to Metal4 at about 0.44 ohm/um, and single
       wires of 300 fF there took 0.2 ns each and slowed the edge at
       their far end to 0.4 ns. Placement estimates cannot see that, and
       100 leaves drove a single register.
     - moderate
     - Global routing assigns layers by resistance. On the release tree
       this gave 0.52 ns of skew on global routes and 0.54 ns on extracted
       wires (a rebuild's clock tree stage, routed with the new setting).
       The tree is judged on global routes after the routing stage
       (``reports/5_1_grt``). Leaves of one or two registers join a
       neighbour. The load bound of each level of the tree and its reason
       are in the plan (Clock tree, and F3 below).
     - ``make clock-report`` in the release 1.1 run: register skew 0.485 ns
       on global routes and 0.497 ns extracted, mean insertion 1.751 ns,
       923 buffers and 653 leaves at 6.46 registers each (1,168 and 848 at
       5.06 in release 1.0), 752 delay cells (984)
   * - E4
     - The first extraction lost 0.60 ns against global routes, worst from
       ``u_timestamp.pps_sync`` to ``u_lane_b.delayed1[6]`` (-0.698 ns),
       and the ECO then needed three rounds. The launching register sat on
       the late branch of the tree, 0.89 ns after the capturing one, and
       buffers of the smallest size drove 120 to 230 fF of wire on the
       path.
     - moderate
     - The causes are the tree's and the layer assignment's (E3): with
       resistance-led layers the same layout's first extraction read
       +0.057 ns and the path +0.212 ns. No RTL change was made.
     - The release 1.1 run: global routes +0.009 ns, first extraction
       -0.065 ns (worst in the lane arithmetic, ``coef_a[39]`` to
       ``prediction0[7]``); the ECO still took three rounds (1,774, 1,805
       and 1,097 s), since its first round's result read -0.235 ns when
       extracted
   * - E5
     - The ECO repaired in the functional constraints only, so a shift
       hold miss (test_scan_in[2] to push_entry[33], -0.156 ns) and three
       electrical pins were left to a fix stage that repeated the ECO's
       set-up, clock-tree locking, pin record and routing.
     - moderate
     - ``flow/eco_procs.tcl`` holds the ECO's procedures, and the ECO, the
       fix stage and ``make eco-checks`` source it. The ECO times func,
       mbist and shift side by side: hold repair acts on every mode at
       once, ``repair_design`` runs mode by mode, setup is repaired in
       func, whose budgets are the tightest. The fix stage remains only
       for misses that the ECO's round limit leaves.
     - The release 1.1 run: shift hold -0.010 ns at the first extraction
       and +0.032 ns after the ECO, sign-off ``slack`` 60 of 60. Sign-off
       ``electrical`` failed (25 of 28): two drivers without a larger size
       (o21ai_1 and nand2_2) kept 4 slew pins over the limit in every mode
       through three rounds and the fix stage. The ECO and the fix stage now
       buffer such a driver's output (commit af846d5). On a copy of the
       run's ECO result the fix stage then buffered both, and sign-off's
       timing group on that layout passed, electrical 28 of 28 and slack 60
       of 60. In the release-1.1b run the ECO ended with no electrical pin
       and sign-off passed electrical 28 of 28 and slack 60 of 60 (closed)
   * - E6
     - Mutant 29, the event queue's BIST enable held at 0, survived: the
       benches' macro models never fail.
     - minor
     - The bench run ``mbist_stuck`` gives the queue's macro a model that
       holds one read data bit at 1 during BIST and expects MBIST, by the
       pin and by APB, to fail that macro alone. Mutants 15 and 103 stay
       as D7 says.
     - sign-off ``mutants``: 29 of 30 and 19 of 20 caught, 29 by ``mbist_stuck``;
       ``bench``, ``gatesim`` and ``macros`` pass

Release 1.1 review
------------------

The release-1.1 run (runs/release-1.1.rst) ended in SIGNOFF FAIL on electrical, and the fixes
of its two misses were measured in the release-1.1b run (runs/release-1.1b.rst). Its record,
its traced current tables, the ECO's round reports and its clock tree's driver loads were
read again, and the cases below were traced on that run's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Via1 stacks at 69.9% (VSS, (192.78, 918.54)) and 68.3% (VDD,
       (734.58, 1126.44)) of the DC limit at 1.25 times the power in the
       release-1.1 run, each carrying about twice what its own rail
       segment draws. The first sends 23.9 uA west along its rail to two
       clock buffers of 69.3 and 48.1 uW on the next segments, whose own
       stacks give 45.2 and 39.6 uA for 72.2 and 51.4 uA. The second
       stands on the Metal4 strap that runs up the north channel under a
       TopMetal1 landing and sends 35.1 uA east to clock-gate buffers
       under the macro, where the straps end at the halo. No stack among
       the ten worst of either net feeds a row end, a cut strap or a
       segment without a stack. In both arrays one of the solver's seven
       resistors carries about half the current, and the check reads it
       at 11/7 cuts. Spread over all cuts the first stack carries 2.85 uA
       a cut, 20% of the limit.
     - serious
     - Metal4 straps at a pitch of 18.9 um instead of 25.2 um, set by
       ``PDN_METAL4_PITCH`` (the release value by default), so that every
       cell lies within 9.45 um of a stack of each net (plan, Stack
       spacing). Straps of 5.6 um (13 cuts) read 70.5% and 72.3%. Straps
       of 3.0 um at 16.8 um read 35.9% only because the solver models a
       7-cut array as one resistor, while the worst mean per cut rose and
       a Via4 array at the foot of the south channel took 108.6%. Straps
       of 2.2 um at 12.6 um stopped pdngen.
     - Grid estimate on the release-1.1 run's layout and power: Via1 53.2%
       (VDD) and 50.2% (VSS), every other layer at or below 41.7%, drop
       0.30% and 0.28%, Metal4 tracks taken 50.0% (37.0%). Global routes
       of the release-1.1 run's clock tree stage without overflow, 4.4% longer.
       A stack of 31 uA split as at (192.78, 918.54) would still read 70%,
       and no whole run has used the pitch yet (open). With the release
       grid, the release-1.1b run read 67.8% (VDD, (734.58, 1126.44)) and
       62.4% (VSS, (192.78, 918.54)) at these stacks. In the release-2.0 run, at 1.25 times
       77.69 mW, the worst VDD stack read 61.3% (128.78, 914.76), but a VSS stack at
       (922.10, 699.30) read 82.9%, 10 um east of the macro branch's driver
       ``sample_clk_macro_buffer``, a buf_16 at 65.6 uW that the tree's sizing leaves as it
       is. The stack carries 131 uA at 1.25 times, about twice that driver's draw, and the
       solver's seven resistors on its 11 cuts give one of them more than its share. The
       sized tree and the lower power took the other stacks down, and a second VSS stack
       read 70.0% (720.12, 1047.06). What holds these stacks there is a single heavy
       clock driver in one rail bay with the release grid, whose 18.9 um pitch is not yet in
       a whole run (open)
   * - F2
     - The ECO's first round in the release-1.1 run read +0.019 ns on its
       own timing after the repairs and -0.235 ns once extracted, against
       -0.065 ns at its start. The ECO set no wire estimate, so every net
       that a repair made was timed on its pins alone, and a net that the
       split of wide nets extended kept its extraction without the new
       branch. The kit's Liberty has no wire-load model to fall back on. A
       ``sg13g2_buf_1`` that ``repair_design`` added after
       ``u_lane_b.sample0[2]`` was timed at 0.021 pF and 0.46 ns and drove
       0.176 pF in 1.11 ns once routed, and a split copy hung 0.13 pF on the
       ``sg13g2_nand4_1`` ``_67327_``, timed at 7 fF and 0.12 ns and
       extracted at 1.91 ns. The 35 new nets of the round carried 3.16 pF
       of extracted wire. The ECO then took three rounds and 4,948 s.
       In the release-1.1b run round 1 read +0.104 ns on its own timing
       and -1.219 ns extracted, on a new ``sg13g2_buf_1`` that drove 254
       fF at 1.6 ns of slew, and round 3 ended at +0.088 ns. In the eco1
       run, with the estimates off, ECO 1's round 1 read +0.031 ns on its
       own timing and -0.383 ns extracted, and round 2 ended at +0.029 ns.
     - moderate
     - Each round of the ECO, and the fix stage, estimates every net from
       placement with the calibrated wire values of the plan (Parasitic
       estimates), reads the extraction over the estimate and estimates the
       nets changed so far again. Only the changed nets are then timed on
       estimates, and the repairs estimate each net they touch. A round
       stops when a changed net whose pins lie more than 10 um apart carries
       no wire, and it reports the estimated and extracted wire of the nets
       it changed. Estimates from global routes were tried and not taken,
       since the estimator crashes when a repair inserts a buffer while
       global routes are its source and the incremental route is open.
     - The ECO on a copy of the release-1.1 run's routed layout (runs/eco-estimate.rst,
       3 threads): round 1 read +0.019 ns on estimates and +0.063 ns
       extracted, hold +0.032 ns, with 9.02 pF estimated and 9.19 pF
       extracted on its 140 changed nets. Round 2 repaired two fanout pins
       and the ECO ended after two rounds at +0.063 ns and +0.032 ns with no
       electrical pin. ``make eco-checks`` stops on split nets without
       estimates (case ``unestimated_nets``) and passes them once estimated.
       On a copy of the release-1.1b run's routed layout round 1 read
       +0.028 ns on estimates and -0.208 ns extracted from a start of
       -0.132 ns (-1.219 ns in that run), with 9.71 pF estimated and 10.01
       pF extracted on 137 changed nets, so on that layout the round is
       still worse than its start, on the lane's power-estimate paths, for
       a cause not yet traced. No whole run carries the change (open).
       In the release-2.0 run, with the estimates off, round 1 read +0.086 ns on its own
       timing and -1.092 ns extracted. Its worst paths ran through nets that the round's
       splits lengthened and that it timed without wire: the output of
       ``u_lane_b.residual0[5]`` at 261 fF and 1.64 ns of slew, and the buf_1
       ``place14540`` on the MBIST enable ``lane_bist_men`` at 294 fF and 1.84 ns, ahead of
       ``u_lane_a.u_delay.u_memory.u_macro/A_BIST_MEN`` (-1.092 ns). ``ECO_ESTIMATES`` is
       still 0 at head, so release 2.0's next run can take the estimates (open)
   * - F3
     - The plan bounded every clock driver at 200 fF at the slow corner, and the tree broke
       the bound at its top. In the release-1.1 run seven drivers stood above it on global
       routes, the macro branch's driver at 529 fF, the port's buffer and its copies at 245
       to 292 fF, the root at 282 fF and two upper copies at 207 and 270 fF. The split
       stops after two passes with drivers still above the bound, and a copy cannot shorten
       the trunk, a single wire that holds 254 fF with the root as its only load. The
       plan's 40 uW at 200 fF reads about 51 uW on the release-1.1 run's power of the tree's
       buf_16 buffers.
     - moderate
     - The plan bounds the routed tree for each level on global routes at the slow corner,
       with the reason from the current of each driver's rail bay (plan, Clock tree). The
       port's buffers take 300 fF, since their bays beside the middle macro row draw on the
       worst VSS stack of the grid estimate. The root, the macro branch's driver and levels
       4 to 6 take 400 fF, and every other driver 200 fF. From release 2.0 ``make
       clock-bounds``, one of the own checks, holds every driver to its bound on the routing
       stage's global routes and fails on any above it, and the gates' top buffers take
       400 fF. It passes on release 1.2's global routes and fails on release 1.2's extracted
       wires (``sample_clk_macro_buffer`` at 448 fF).
     - The release-1.1b run on global routes, with eight drivers above 200 fF and
       largest loads of 276 fF (port's buffers), 366 fF (macro branch's driver) and 195 fF
       below level 4, register skew 0.497 ns and mean insertion 1.721 ns. The grid estimate
       on its global routes, with the clock power fitted to the release-1.1 run, reads Via1 67.3%
       (VDD) and 66.7% (VSS) at worst and 49.4% at the macro branch's driver. Its sign-off
       current density read Via1 67.8% (VDD) and 62.4% (VSS) at worst, and
       52.8% (VDD) and 53.9% (VSS) at the stacks of the macro branch's
       driver (85.9 uW). In the release-2.0 run ``make clock-bounds`` failed on one driver,
       ``sample_clk_trunk_split_1_buffer`` at 408 fF against 300 fF, since the root's copies
       hang on the port's copies by wires across half the core (open)

ECO 1 review
------------

The plan's ECO 1 section and the interface specification's NOISE_A and NOISE_B paragraph were
read afresh against the requirements and the rest of the specification alone, without the RTL,
scripts or runs. The rows below are the faults found, with what was done about each. ECO 1 is
in the RTL from release 2.0; the files and targets that the rows name (eco/eco1/, the eco1
configuration, the ECO's own checks) are release 1.2's, at commit 266032f.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - NOISE reads the frozen mean register, whose reset value, load at a start and behaviour
       while stopped the specification had never made visible. A register without reset,
       one that moves while stopped or one loaded at the ENABLE write would give other reads
       than the new paragraph states, and the ECO would then need more than the read path.
     - serious
     - The interface specification states what a read returns after reset, before the first
       start, at a start, while running, after a stop and through MBIST. The frozen register
       matches it: it resets to 0, loads MFLOOR at the start and moves only for a pair taken,
       and a start drops pairs in flight. No register is changed.
     - The bench's NOISE checks within ``apb``: reset, after an MFLOOR write, armed for
       1PPS, exactly MFLOOR at two starts, 251 reads while running against the model, held
       after a stop and through MBIST, after each reset. ``xcheck`` on the patched RTL
   * - G2
     - The cone finder called an input changed when its value differed over 16,384 random
       patterns. A read data bit differs only for two addresses of 1,024 with the access on
       and the mean bit set, about 4 hits in 16,384, so one of the 26 bits could be missed
       and keep its old cone.
     - serious
     - 262,144 patterns, about 64 hits for a difference of one in 4,096, so a miss is
       below e^-60. The finder's decision is still not a proof; sign-off's equivalence
       check proves the final netlist against the patched synthesis.
     - ``make eco-cones-check`` (a one-minterm change over 12 inputs is found, a restructured
       cone is kept, an added register stops the finder); sign-off equiv on the ECO's layout
   * - G3
     - The plan named no base database and no rule for cells that the timing ECO resizes,
       whose legalization can move release 1.1's cells and break the frozen placement.
     - serious
     - The base is release 1.1's 6_final.odb after the final fix, as ``make`` rebuilds it.
       The edit places only new cells with every other cell locked. The timing ECO's
       rounds keep release 1.1's scripts, and any cell they move or remove shows in
       sign-off's frozen check.
     - sign-off frozen (placement, clock tree, pins, pin order, outline, ports) against the
       base database
   * - G4
     - The base layout is filled, so new cells and antenna diodes could find no free site.
     - moderate
     - Fill is removed before the edit and placed again after the route, as in the timing
       ECO. The edit stops on a placement failure.
     - the edit's log (placement failures 0), sign-off DRC and LVS
   * - G5
     - The plan's read path figures averaged the registers' places wrongly and put them in
       the macro band, and gave no worst distance.
     - moderate
     - Places read again from the release-1.1b layout, with the worst pair of ends (about
       700 um) and the COEF read path beside it. The mean registers' extra load is left to
       the timing ECO.
     - sign-off timing and electrical on the ECO's layout
   * - G6
     - The plan did not say whether ECO 1's timing rounds estimate changed nets.
     - moderate
     - ECO 1 runs with ``ECO_ESTIMATES`` at its default of 0, release 1.1's ECO, since the
       edit's own nets are routed and extracted before the first round. The plan says so.
     - the ECO's round reports
   * - G7
     - The patched netlist names the mean registers after the new top-level nets, the
       database keeps release 1.1's names, and equivalence might not match them.
     - moderate
     - eco/eco1/registers.txt maps the names for the cone finder. Sign-off's equivalence
       matches renamed registers itself.
     - sign-off equiv on the ECO's layout
   * - G8
     - The value held after a stop was undefined: pairs in flight might or might not update
       the mean.
     - moderate
     - The specification states that pairs already taken still update M after a stop.
     - the bench's read after a stop against the model's window, and its hold through
       300 pairs and an MBIST run
   * - G9
     - "M after the last pair whose envelope was formed at that edge" is one pair off the
       register's timing.
     - minor
     - Reworded: a read returns M after a pair taken shortly before that edge.
     - the bench's window check while running
   * - G10
     - The cell and rerouted-net bounds were words, not numbers.
     - minor
     - The ECO's sign-off goals bound cells added, cells removed and nets rerouted from the
       edit on a copy of the release-1.1b layout (plan, ECO 1).
     - sign-off goals on the ECO's layout

Power review
------------

The plan's Power section and its paragraphs on the tree's buffer sizes were read afresh against
the requirements and the specification alone, without the RTL, scripts or runs. The rows below
are the faults found, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The tree's saving was judged on the clock buffers alone. A smaller tree gives slower clock
       edges, and a 10% rise of the flops' 43.2 fJ a cycle would add 1.9 mW, the whole margin.
     - serious
     - The estimate now reads the whole design with the workload's activity simulated on the
       stage's own netlist (``make workload-activity``), so flops, gates and hold cells are
       compared too. The kit's Liberty gives the flop's clock-pin energy nearly flat in the
       input edge (0.0107 pJ at 0.10 ns, 0.0110 pJ at 0.33 ns).
     - Clock tree stage of the same synthesis, release flow against sized tree: total 88.93 to
       81.83 mW, clock buffers 15.87 to 9.15 mW, flops 25.57 to 25.32 mW (estimates). The
       release-2.0 run's sign-off power: 77.69 mW, clock buffers 8.63 mW, flops' clock pins
       15.87 mW (18.85 in release 1.2)
   * - H2
     - Each buffer is sized with the buffers above it at buf_16 and its parent is sized later,
       so its own output edge is slower than the edge it was sized for.
     - moderate
     - The slew targets (0.16 ns, 0.08 ns from level 3 up) lie well inside the own check's
       0.25 ns at the slow corner and 0.12 ns at the fast corner, and inside sign-off's 150 ps
       at typical, and the edges are measured on global routes and on the final layout. The SDC sets no
       clock-path transition limit.
     - Global routes of the sized tree: register clock-pin slew 0.159 ns at the slow corner;
       typical 0.104 ns on placement estimates. ``make clock-report`` and sign-off ``clocks``
       on the final layout
   * - H3
     - Insertion and skew were given as means on placement estimates, 2.39 ns for a target of
       2.0 ns, with no skew figure for the sized tree and no port register slack.
     - serious
     - The tree is judged on global routes, where insertion and skew are measured against the
       own check's targets. Port budgets count from the mean register arrival, so a later tree
       moves the budgets with it, and sign-off's ``clocks`` holds the port registers near that
       mean.
     - Global routes of the sized tree: mean insertion 1.925 ns, register skew 0.578 ns, latest
       register 2.276 ns (release 1.2: 1.721, 0.497, 2.076 ns). With the new gates the
       release-2.0 run missed both, extracted: mean insertion 2.019 ns and skew 1.095 ns, the
       MBIST gate's registers 0.55 ns late behind three copies of its top buffer on the gate's
       output. The fix (no split of a gate's top buffer) read 1.934 ns and 0.711 ns on trial
       t5's global routes and is not in a whole run (open)
   * - H4
     - The enables of the crossing histories, the window mask, the threshold pipeline and the
       bridge's read hold were said to load never while the path runs, against a specification
       in which WINDOW and THRESH act from the pair after the write and crossings arrive at any
       pair.
     - serious
     - Each enable is exact: the histories load while any bit is set or a valid pair brings a
       crossing, the window mask one clock after any configuration write, the threshold
       pipeline and read hold on their own write and read strobes. The estimates use the
       measured duty.
     - The locked bench's runs, which set THRESH and WINDOW for each case and write and read
       every register in the apb run, and equivalence of the netlist to the RTL. No run writes
       THRESH or WINDOW while the path runs, so that case rests on the enables' definition and
       equivalence alone (open)
   * - H5
     - An enable built from functional reads alone would leave MBIST comparing stale data, and
       a clear at the start could be missed by the short pipeline's gate.
     - serious
     - The capture gates' enables are the functional read or the BIST read of the clock before.
       The short pipeline has no clear, and a tap reads it only once it has been written after
       the start, while the pipeline's gate opens in the start clock itself.
     - mbist-sim on the release-2.0 run's final netlist (all 11 macros pass, and a stuck bit
       fails its macro alone), the bench's MBIST and delay runs
   * - H6
     - The locked bench is a sample, and a mutant that ties an enable high cannot be seen at the
       ports.
     - moderate
     - Equivalence proves the netlist's gates against the RTL's enables. An enable tied high
       changes power only, so such a mutant survives by design and is listed with the others.
     - sign-off ``equiv`` on the release-2.0 run (6 of 6), and ``mutants``
   * - H7
     - P2 counted the delay lines' capture registers, read on 99.2% of the clocks; P3 gave more
       than the 0.22 mW its flops draw; P6 matched neither 99 nor 198 flops.
     - moderate
     - P2 is the 256 trace-bank capture flops, 1.18 mW. P3 is 0.22 mW. P6 is the 72 flops of
       each lane's short pipeline and odd-delay register, 0.75 mW, idle whenever DELAY is 8 or
       more and even. Each gate's own cell and top buffer cost about 10 to 20 uW.
     - Power section, Savings
   * - H8
     - The plan did not say how and when the goal is judged, what margin a trial needs, or what
       happens on a miss.
     - moderate
     - The goal is sign-off's ``power_mw`` on the final layout of one whole run. A trial's
       estimate at the clock tree stage must read at most 79 mW before it is routed. A miss goes
       into signoff/pending with its figure, and the fallbacks are named.
     - Power section, Savings. The release-2.0 run's clock tree stage read 78.80 mW on the
       estimate, and its sign-off 77.69 mW
   * - H9
     - The new gates' enable paths and hold were not budgeted.
     - moderate
     - Sign-off's ``slack`` check times clock gating setup and hold in every mode at both
       corners, and the ECO repairs them with the rest.
     - sign-off ``slack`` on the release-2.0 run passed every mode and corner but setup on 8
       lane endpoints (-0.146 ns, open). The gates' enable paths were not read apart from the
       rest (open)
   * - H10
     - The macros' per-access energies give 2.97 mW for a bank-0 trace macro, against 1.83 mW in
       the report.
     - moderate
     - The power run weighs each of the macro's enable states by the product of its pins'
       duties, as if the enables were independent, so it reads the trace macros below their
       per-access figures. No saving rests on the macros, and the section says so.
     - Power section
   * - H11
     - IR drop and current density were not tied to the new power.
     - minor
     - Sign-off's ``ir`` check and the current-density own check run at 1.25 times the
       workload's power of the final layout.
     - sign-off ``ir``, ``make current-density`` on the run
   * - H12
     - Levels, the port's buffers, 322 against 332 flops, and means against maxima were unclear.
     - minor
     - Level 1 is the leaves. The port's buffers are ``sample_clk_trunk`` and its copies. 322
       flops have an output that never toggles, and the 332 of the energy fit also have data
       inputs that never toggle. Slews are maxima and insertion means, at the corner named.
     - Power and Clock tree sections

Release 2.0 run review
----------------------

The release-2.0 run (runs/release-2.0.rst) met the power goal and missed setup, the tree's skew
and insertion, one load bound and current density. Its databases were traced again, and each
fix was judged on trials from the placement of the head (runs/power-trials.rst, trials t7 to
t9). The rows below are the faults found, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The first extraction read setup 1.017 ns worse than the global routes (+0.015 to
       -1.002 ns), with 29 slew, capacitance or fanout pins. The routing stage repaired antennas
       after its last timing repair, and one of the 103 jumpers took the two-pin net from the
       o21ai_1 ``_57809_`` from about 730 to 1,100 um (120.6 to 207.4 fF), so its slew reached
       3.1 ns. With that net's extracted wire scaled back to its timed length, the first
       extraction read -0.013 ns. Of the 29 pins, 2 lay on that net, 2 were macro ``A_DIN``
       pins on long Metal5 nets with much coupling (93 to 136 fF), 11 were buffers above the
       fanout limit that no repair had split since placement, and 14 were nets that antenna
       diodes took above the fanout limit. Long nets with more than half of their capacitance in
       coupling read 20% to 40% low on global routes. Layers, modes and netlist changes were
       ruled out: every net had the same pins, the routed layers followed the guides, and every
       mode read the same worst path. The stage's comment said global routes read setup about
       half a nanosecond worse than extraction. The worst endpoint read better on global routes,
       by 0.14 ns in release 1.1 and 0.81 ns in release 2.0.
     - serious
     - The routing stage repairs antennas first, splits nets above 8 loads, repairs slew and
       capacitance with a fifth of margin and repairs timing in two rounds, so that its last
       timing sees every route. Detailed routing starts at -0.3 ns or better, and the comment
       gives the measurement. The written 5_1_grt SPEF holds 8.6% less node capacitance than its
       own net totals and reads 0.3 ns optimistic when it is read back. Only the clock report and
       the load bounds read it, and their bounds were set on such files, so it is left as it is.
     - Trial t9 (runs/power-trials.rst): global routes -0.215 ns, first extraction -0.063 ns
       (sign-off after the ECO: +0.225 ns),
       with 8 electrical pins against 29. One of them, the event queue's ``A_REN`` at 1.12 ns
       behind a buf_1 that repair_design had left, was seen on global routes, so the stage now
       repairs slew in each round and once more after the timing rounds, and gives the driver
       of each pin still over its next size: on t9's clock tree stage (trial rt3) its global
       routes end with no electrical pin. Five are trace macro ``A_DIN`` pins at 0.60 to 0.62 ns
       on long coupled nets and two are fanout pins from the diodes of the antenna repair after
       detailed routing. The routing stage of rt3 has not been through detailed routing (open
       until the whole run)
   * - J2
     - Each ECO round timed the nets that it changed without wire, repaired to +0.086, +0.003
       and +0.094 ns on its own timing and read -1.092, -1.000 and -0.381 ns extracted, in
       4,885 s.
     - serious
     - ``ECO_ESTIMATES`` is 1 by default. On a copy of the release-2.0 run's routed layout round
       1 repaired to +0.006 ns and read -0.192 ns extracted (a gap of 0.198 ns, above the bar of
       0.1 ns, on the MBIST enable's new buffers whose long nets read 10% to 15% low), and
       round 2 read +0.098 ns against its own +0.100 ns, 2,715 s in all. On trial t7's layout,
       whose routing stage left -0.103 ns, round 1 read +0.020 ns against its own +0.056 ns.
     - Trial t9: round 1 repaired to +0.007 ns and read +0.003 ns extracted, with 95 changed
       nets at 5.92 pF estimated and 6.31 pF extracted
   * - J3
     - The tree's fix of the MBIST gate was judged on global routes only, where it read skew
       0.711 ns and mean insertion 1.934 ns, and the run's extraction had read insertion 0.042
       ns above its global routes.
     - moderate
     - The plan derives the margins that the tree must keep on global routes from the measured
       changes up to the final extraction, and the tree now keeps them. The MBIST engine's
       subtree, whose registers were the latest of the tree in every run, is sized to 0.08 ns at
       every level, which costs no workload power since its gate is closed outside MBIST, and a
       gate's parents lie within two fifths of the core. The sized tree's slower stages were
       not taken back: sizing added about 0.2 ns of insertion, and taking it back would give up
       about 7 mW (Clock tree).
     - Trial t9: register skew 0.409 ns and mean insertion 1.929 ns on global routes, 0.494 ns
       and 1.982 ns on the final extraction after the ECO, against 0.8 ns and 2.0 ns. Its
       insertion sat at the margin's edge, so level 2 is now sized to 0.12 ns: trial t10 read 0.372 ns and 1.890 ns on global routes,
       not yet through detailed routing
   * - J4
     - One copy of the port's buffer drove 408 fF against its bound of 300 fF, since the root's
       copies hung on the port's copies by wires across half the core.
     - moderate
     - The trunk is designed. The port's buffer drives one wire to a middle buffer, which drives
       the root, the root's copies in a row beside it and the macro branch. Neither is split,
       and the middle buffer takes the site along the trunk at which the larger of the two
       loads is least. The bound of 300 fF stays.
     - Trial t9's global routes: the middle buffer 269 fF, the root 357 fF, no driver above its
       bound of 1,016
   * - J5
     - Via1 at 82.9% (VSS, (922.10, 699.30) um), beside the macro branch's driver.
     - serious
     - Traced: the driver, its straps and the 11-cut stack did not move. The solver split the
       array into 7 resistors of 1, 1, 4, 1, 1, 2 and 1 cuts under a flop and a tie cell placed
       over it, and the check gives each resistor 11/7 cuts, so it read the 4-cut resistor's
       15.04 uA as 11.96 uA a cut. The solver's own currents are 3.76 to 3.79 uA on every cut,
       32.7% of the limit at 1.25 times (34.0% in release 1.2). ``make current-density-share``
       shows the effect on a small layout, and the check is kept as it is. The macro branch's
       driver, 3.8 um inside its row's west end, has no VSS stack on its west side in any
       release, against the plan's claim, which is corrected. The second stack did carry 78%
       more, since the macro branch's copy drives all three lane A buffers from the bay of one
       of them. The grid's Metal4 pitch is 18.9 um from release 2.0: on the release-2.0 layout
       its estimate read 45.8% and 59.9% at worst, the only change estimated that lowers every
       stack's current (moving the driver: 63.3% or 70.2% by the solver's split; a driver for
       each lane: 67.3%).
     - Trial t9, the first layout at 18.9 um: ``make current-density`` at 1.25 times its
       sign-off power of 77.74 mW read Via1 38.9% (VDD) and 39.4% (VSS) at worst, and no layer
       above 39.4% (Via4 35.9%). Not yet in a whole run
   * - J6
     - The hold delay cells rose from 640 to 925 (926 with one buffer) and were not traced.
     - minor
     - Traced on the release-2.0 layout: scan shift hops 372 to 534, MBIST captures 155 to 279
       (218 of them launched under the new macro capture gates into the MBIST engine's
       subtree, which clocked a median 0.31 ns later), ADC inputs into the lanes' sample
       registers 0 to 45, macro data pins 107 to 56, other 6 to 12. 381 of the 926 lie on a path
       with one of the 18 new gates. The clock tree stage inserted 818 and the routing stage
       108. The tree's fix brings the MBIST subtree earlier.
     - Trial t9: 379 hold cells, all from the clock tree stage: scan shift hops 319, MBIST
       captures 15, ADC inputs 29, macro data pins 0, other 16, and 138 with a new gate on one
       side. The capture clock comes after the launch clock for every one of them, by a median
       0.150 ns (release 2.0: 0.261 ns). Why each class fell was not traced register by register
   * - J7
     - No run wrote THRESH or WINDOW while crossings arrived, and the gates' enable paths were
       not read apart from the rest.
     - serious
     - ``make config-write-sim`` writes THRESH, WINDOW, DEADTIME, MU, CTRL.ADAPT and CTRL.TRIG_EN
       43 times while crossings arrive and compares every trigger, every event header and the
       traced events with the model, in which each write acts from the pair after its arrival.
       It found that WINDOW acted from pair t - 4 and DEADTIME from t - 5 after an arrival at t,
       since both were read at the coincidence stage, in every release so far. The coincidence
       unit now carries both through copies behind the window gate, so both act from t + 1. ``make
       config-write-check`` runs the test on copies of the RTL with the window mask's enable,
       the threshold copies' enable or the dead time one clock late, and each fails.
     - ``make config-write-check`` in ``make ci``: rtl/ passes with 557 of 557 ``trig_out``
       pulses, and each of the three copies fails. ``make gate-slack`` on trial t9's final
       layout: every one of the 25 gates in every mode at both corners, worst setup 2.014 ns and
       worst hold 0.335 ns (runs/power-trials.rst)

Release 2.0 RTL review
----------------------

Three RTL faults broke the interface specification with legal input. Each is mended in the RTL
of release 2.0 and has a directed test beside the locked testbench that fails on the RTL before
the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A write that clears CTRL.ENABLE stopped the path at the pair at stage 5 in the first
       clock that saw it, five pairs before the write, so the triggers of the pairs in between
       were dropped without an event or a LOST count. The lanes ran on until that decision, so
       M and the coefficients took up to seven pairs past the stop pair after a trace, with the
       settings of the write. ENABLE set again within those pairs left the path running without
       a start.
     - serious
     - Run control carries each pair's ENABLE to stage 5, and only a pair captured after the
       write can be the stop pair. The stop drops the pairs behind the pair after the stop pair
       from the lanes, so M and the coefficients take the stop pair and the one after it.
       ENABLE set again before the decision cancels the stop. The DELAY and PRETRIG copies also
       load in the stop's clock, which the stop test found when ENABLE arrived at the edge at
       which the path stops. Start and stop states the rules
     - ``make stop-check`` in ``make ci``: 16 cases on rtl/ pass, every case fails on the RTL
       before the mend. The DELAY and PRETRIG writes of ``make config-write-check`` and its
       mutant cover the copies while the path runs
   * - K2
     - The edge detectors of ``pps_in`` and ``test_mbist_en`` reset their synchronizer and
       previous value to 0, so a pin high at the release of ``sample_rst_n`` read as a rising
       edge two clocks later. After a reset during a 1PPS pulse, PPS_SEEN rose, C was zeroed and
       every event carried the PPS flag, and ``test_mbist_en`` held high requested another run.
     - serious
     - Each detector ignores its first compare after reset, so an edge counts only when the pin
       was low at a running edge. Resets states the rule and that a pin high at the first
       running edge gives no edge until it has been low
     - ``make reset-edge-check`` in ``make ci``: 9 cases pass on rtl/, and the 5 cases with
       the pin high at the release fail on the RTL before the mend
   * - K3
     - The APB bridge read its asynchronously asserted copy of the sample reset as data in the
       next-state logic of its responses and cleared its acknowledge synchronizer with it. A
       sample reset near an ``apb_clk`` edge could end a transfer with mixed read data, report a
       write done that the sample domain never kept, or give two ``apb_ready`` pulses. The lint
       warning for it was waived.
     - serious
     - A sample-domain register set at the first running edge passes a ``sync_2ff`` into the
       APB domain, and every response decision reads it. The acknowledge synchronizer has no
       asynchronous clear. Both synchronizers have no reset, so after an APB reset alone the
       first transfer still sees the sample side. The sign-off configuration lists the flag as
       a synchroniser crossing
     - ``make lint`` and ``make lint-check`` in ``make ci``: no SYNCASYNCNET on rtl/, one on the
       bridge before the mend with its waiver removed. The locked testbench's resets and apb
       runs pass with their sample-reset cases. Zero-delay simulation cannot show the race
   * - K4
     - Run control started the path on ``~mbist_busy``, which rises two edges after an MBIST
       request is taken. A CTRL write of ENABLE with MBIST_START, a write of ENABLE at the edge
       at which a ``test_mbist_en`` request is taken or at the next edge, or a 1PPS start in
       those clocks started the path for a few clocks before the run stopped it, so the lanes
       loaded MFLOOR and zero coefficients during the run.
     - serious
     - The MBIST controller's clock gate enable (a request, a phase other than idle, or busy)
       also holds off the start, so a run is pending from the edge at which its request is
       taken. The first pair after a run stays pair T + 2 from the rise of
       ``test_mbist_done``, which MBIST now states
     - ``make mbist-start-check`` in ``make ci``: 7 cases pass on rtl/, and the 6 MBIST cases
       fail their comparisons on the RTL before the mend

Antenna review
--------------

A measurement of the release-2.1 flow's GDS with the kit's KLayout antenna deck, changed so that
a diode or a driver counts only from the metal that joins it and with the metal and gates
inside the SRAM macros, found a macro input over the antenna limit that sign-off's antenna check
had passed. The rows below are the faults, with what was done about each. The antenna-1 run
(runs/antenna-1.rst) is the first whole run with both fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``check_antennas``, which the flow's repairs and sign-off's antenna check use, reads the
       SRAM macros' abstracts. They give each input pin's gate area but none of the macro's own
       wire, and no gate for the nets that a macro's outputs drive, so a net at a macro was
       judged from the wire outside the macro alone and no repair saw it over the limit.
     - serious
     - Every macro input gets a diode of its own just outside the halo, and every gate that a
       macro output drives one beside it, before global routing; each repair round of the
       routing stage and each ECO round gives one to a pin that its changes left without,
       and a diode that serves a pin is FIRM. Net splitting weighs a macro input at 2 and
       keeps each diode with its pin (Plan, Antennas at the macros)
     - ``make antenna-strict`` on the final GDS, listed in signoff/pending as a 'tool:' row
       for sign-off's antenna check; ``make antenna-strict-check`` in ``make ci``. antenna-1
       run: 2,450 macro inputs and driven gates, each with a diode within 49.3 um, and no
       gate over the limit on the final GDS
   * - L2
     - Away from the macros, ``check_antennas`` held ``_56303_/B`` on the antenna-1 run's
       routed layout to the limit with a diode (14,136) at a cumulative ratio of 424 on
       Metal5, while the strict deck found 424.5 on Metal5 with no diode or driver joined to
       the gate up to that level. A second input, ``place14233/A``, read 215.2.
     - serious
     - An antenna stage after the final fix runs the strict check on the streamed layout and
       gives each input that it finds over the limit a diode beside it, then places and routes
       the changes as the ECO does and runs sign-off's routing check (Plan, Antennas at the
       macros)
     - On a copy of the antenna-1 run's routed layout the stage took both inputs under the
       limit (no gate over it afterwards). On the run's final layout, where the ECO had routed
       ``_56303_/B``'s net again (``check_antennas`` read 140.47 on Metal5 there), the stage
       found no gate over the limit and changed nothing
