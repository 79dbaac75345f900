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
