ECO estimate run
================

This run repeated the ECO stage of the release-1.1 run (runs/release-1.1.rst) on a copy of that
run's routed layout, ``5_route.odb`` with its extracted parasitics, with the estimates of
changed nets that commit 1b8a9aa adds to ``flow/eco_procs.tcl``. It ran ``make eco`` on 3
threads in a build folder of its own, beside another whole run on 8 threads, and took 5,493 s.
Only the ECO stage ran. The fix stage was started on the release-1.1 run's final layout and
stopped during its detailed route, so it gave no result.

Results
-------

Setup is the worst slack of ``func`` at the slow corner, hold the worst of every mode at the
fast corner. Each round is measured on the extraction of the round before, and the estimate is
the ECO's own timing after its repairs. TNS is that of ``func`` at the slow corner.

===================  ========  =======  ========  ===============  ==========  ======
Round                Setup ns  TNS ns   Hold ns   Electrical pins  Estimate    Time s
===================  ========  =======  ========  ===============  ==========  ======
Start (5_route)      -0.065    -0.213   -0.010    25
Round 1, extracted   +0.063    0.000    +0.032    2                +0.019      3,468
Round 2, extracted   +0.063    0.000    +0.032    0                +0.063      1,690
===================  ========  =======  ========  ===============  ==========  ======

In the release-1.1 run the same start gave -0.235 ns after round 1, +0.015 ns after round 2
and +0.015 ns after round 3. Here round 1 changed 140 nets, whose wire read 9.015 pF on the
estimates and 9.192 pF extracted at the slow corner. The widest gap of a single net was
``_09452_``, 0.068 pF estimated against 0.159 pF extracted. The two pins left after round 1
were fanout misses on ``place14790/X`` (16 loads) and ``bist_rdata_a[79]`` (11 loads), and
round 2 repaired them. The round's estimated and extracted wire of every changed net is in
the stage's ``reports/6_eco_1_estimates.txt``.

``make eco-checks`` passed on the same copy, with the new case ``unestimated_nets`` stopping on
65 changed nets without wire and ``estimated_nets`` passing.

On the release-1.1b layout
--------------------------

The ECO of the same commit then ran on a copy of the release-1.1b run's routed layout
(runs/release-1.1b.rst) on 4 threads, beside that run's release check on 8. Only its first
round was kept; the stage was stopped after round 1's extraction had been measured.

===================  ========  =======  ========  ===============  ==========  ======
Round                Setup ns  TNS ns   Hold ns   Electrical pins  Estimate    Time s
===================  ========  =======  ========  ===============  ==========  ======
Start (5_route)      -0.132    -0.244   +0.024    18
Round 1, extracted   -0.208    -0.352   +0.023    1                +0.028      4,117
===================  ========  =======  ========  ===============  ==========  ======

The release-1.1b run itself read -1.219 ns after round 1 from the same start, without the
estimates. Round 1 changed 137 nets, whose wire read 9.706 pF on the estimates and 10.007 pF
extracted, so the estimates of changed nets held in sum. The result was still 0.076 ns worse
than the start, on the same lane power-estimate paths: ``u_lane_b.sample1[7]`` drove 213 fF
into a new ``sg13g2_buf_2``, ``fanout17138``, which drove 273 fF to 8 loads, and the path to
``u_lane_b.u_power.energy[38]`` read +0.028 ns on the round's own timing and -0.208 ns
extracted. Where the remaining 0.24 ns on that path comes from was not traced, so a first
round that is no worse than its start is shown on the release-1.1 layout only.
