Integration notes
=================

radio_trigger is delivered as one hard block with its GDS, a LEF abstract,
Liberty timing views at the slow and fast corners, the final netlist, SPEF per
corner and the SDC of each mode. ``make views`` writes them into
build/radio_trigger/views/ from a full build. This page tells you what the chip
around the block must provide.

Supply
------

The block's only supply pins are ten TopMetal2 taps per rail, VDD and VSS, on
the die edge: three of each rail on the north edge and two on the south edge.
Connect each tap to the chip's core ring with TopMetal2. TopMetal2 inside the
block carries power only, so do not route signals over the block on it. Keep
5 um between a TopMetal2 line wider than 5 um and any other TopMetal2 line that
runs beside it for more than 50 um, also where the ring meets the taps. The
grid was sized so that the block alone uses the whole drop budget of 2% at 1.25
times its peak workload. If the ring adds drop, the two drops add.

Signals
-------

Signals use Metal1 to Metal5 and TopMetal1, and the pins lie on Metal2 and
Metal3 at the edges given in the interface specification: the ADC and sample
clock on the west edge, trigger and readout on the east edge, APB on the north
edge, and 1PPS and test pins on the south edge. The port budgets assume the
ADC interface is adjacent to the west edge and the station controller sits
across the die from it.

================  ===========================================================
Interface         What the block assumes
================  ===========================================================
ADC               data valid 3.3 ns after ``sample_clk`` at the pins
Trigger           ``trig_out`` needed 4.2 ns before the next edge
Readout           outputs needed 3.7 ns before the next edge, ``readout_ready``
                  arrives 3.7 ns after the edge
APB               9 ns in and out at 50 MHz
1PPS, MBIST start asynchronous, synchronized inside
================  ===========================================================

Clocks and resets
-----------------

``sample_clk`` (120 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each
other. Both resets assert asynchronously and must stay low for at least 100 ns.
The block releases them through its own synchronizers.

Test
----

Hold ``test_mode``, ``test_scan_en`` and ``test_scan_in`` low in functional
use. In scan shift, both clocks run at 20 MHz from their pins with
``test_mode`` and ``test_scan_en`` high, and the four chains run from
``test_scan_in[i]`` to ``test_scan_out[i]``. A rising edge on
``test_mbist_en`` starts memory BIST, which reports on ``test_mbist_done`` and
``test_mbist_fail``.
