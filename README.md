# radio_trigger

radio_trigger is the signal path of a cosmic-ray radio station's digitizer
chip. Two polarizations of 12-bit ADC data, two samples per 120 MHz clock, are
whitened by an adaptive linear predictor (delayed normalized LMS). The energy
of each residual triggers on a coincidence of both polarizations, and the raw
and whitened traces of each event are read out with a 1PPS time stamp over a
32-bit valid/ready port. The block is flat, in IHP SG13G2, with 11 SRAM macros,
APB3 registers and memory BIST.

![layout](runs/layout.png)

## Targets and results

The figures come from the release 1.1 run (runs/release-1.1.rst), a fresh
clone built by `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit
df5a523 from an empty build folder and without a stop, to make release 1.1.
`signoff` ended in **SIGNOFF FAIL** on one check: electrical passed 25 of
28 items, with 4 slew pins over the Liberty limit in every mode on the
outputs of two drivers that have no larger size. Every other check passed or
had nothing to judge. Of the project's own checks, `current-density` missed
its target at one Via1 stack (72.1% against 70%), and the other six passed,
the clock tree's skew among them. Release 1.1 was therefore **not made**, and
release 1.0 stays the project's release.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | +0.247 ns, met in func, mbist and shift at every corner (slack 60 of 60) | release-1.1 |
| Hold, fast corner | met | +0.054 ns, met in every mode and corner | release-1.1 |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | release-1.1, sdc |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met (clocks 24 of 24) | release-1.1 |
| Clock tree | insertion 2.0 ns, skew 0.8 ns (slow), pin slew 150 ps (typical) | 1.751 ns, 0.497 ns, slew 83 ps slow, within 150 ps at typical | release-1.1, clock-report |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench |
| Coefficient update in use | within 6 clocks | 4 clocks | bench |
| Sustained readout | at most 2,060 clocks per traced event | 2,050 | bench, workload |
| Scan | 4 chains within 10% | 4 chains of 1,073 flops, shift simulated on the final netlist | release-1.1, scan-sim |
| Outline | die 2,030.40 x 1,364.58 um (frozen) | 2,030.40 x 1,364.58 um | release-1.1 |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | release-1.1 |
| Static IR drop | 2% at 1.25 times the peak workload | 0.31% (VDD), 0.29% (VSS) at 1.25 x 87.69 mW | release-1.1 |
| Current density | under 70% of the DC limit at 1.25 times | **Via1 72.1%** at one stack beside the clock port; Via4 33.3%, every other layer at or below 69.9% | release-1.1, current-density |
| Routing, LVS | no open, no marker, LVS clean | routing 6 of 6, LVS clean (12 of 12) | release-1.1 |
| DRC | clean | clean (3 of 3; the deck's density rules were not run) | release-1.1 |
| Hand-off views | GDS, LEF, Liberty at two corners, netlists, SPEF, SDC by mode | all written; both tools load them (view-check) | release-1.1 |
| Electrical | Liberty slew, capacitance, fanout 8 | **4 slew pins over in each mode** (25 of 28) | release-1.1 |
| Antenna | ratio at most 200 | met | release-1.1 |
| MBIST on the final netlist | every macro passes | all 11 pass; a stuck bit in one macro's model fails that macro alone | release-1.1, mbist-sim |
| Cells | about 31,000 (62,000 ceiling) | 38,930 after synthesis at ORDER 3 | release-1.1 |

The two misses of this run stand in signoff/pending with their causes, both
traced to single cells. The slew pins sit on an o21ai_1 and a nand2_2 that
the ECO could only upsize, and the ECO and the final fix stage now buffer the
output of such a driver instead (commit af846d5; on a copy of this run's ECO
result, sign-off's timing group then passed with electrical 28 of 28). The Via1 stack feeds only the macro
branch's clock driver, 107 uW beside the clock port, and the tree now places
that driver at the centre of its lane buffers. Neither change has been
through a whole run. The run fixed the two misses of release 1.0: register
skew 0.497 ns against 0.8 ns (1.143 ns in release 1.0) and Via4 33.3% (105.2%).
`signoff run --release` was not run.

Release 1.0 is commit e7f3531 with the records of the clean run
(runs/clean-run.rst). It passed sign-off with two of the project's targets
missed, register skew (1.143 ns against 0.8 ns) and current density (Via1
79.4% and Via4 105.2% against 70%), and was not signed off at the
requirements' targets. doc/design_review.rst (Release 1.0 review) traces both
misses to their causes.

## RTL freeze

The RTL is frozen. The die outline is fixed at 2,030.40 x 1,364.58 um
(2,770,643 um2), with a core of 2,010.24 x 1,341.90 um sized at 56%
utilization at 1.5:1 from the first synthesis, counting macros and every flop
at its scan equivalent's area. A later RTL change needs a reason from a report,
a review or a failing test. The one made since, a register for each lane's
trace word beside its banks with the lanes merged by OR at the readout, rests
on the clean rebuild's worst setup path (runs/clean-rebuild.rst) and the
closure run's first global route (runs/closure.rst).

## Using the repository

You need these tools on the path: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, GNU make, jq, and the
`signoff` command, which is the project's sign-off and the only judge of it.
The IHP SG13G2 kit must be installed under `$PDK_ROOT`. Only SIGNOFF PASS
from `signoff` is a sign-off. The project's own checks cover what `signoff`
does not measure, and `make own-checks` runs them all: the scan shift
simulation of the final netlist (`make scan-sim`), memory BIST on the final
netlist with a stuck-bit run (`make mbist-sim`), the four-state reset
simulation (`make xcheck`), the clock tree against its targets (`make
clock-report`), current density (`make current-density`), TopMetal2 spacing
(`make tm2-spacing`) and the hand-off views in OpenROAD and OpenSTA (`make
view-check`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and the early sign-off |
| `make model` | writes the test cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into build/radio_trigger |
| `make signoff` | every stage to GDS, the final fix and the whole sign-off with the project's own checks; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make eco-checks` | shows the ECO's clock-wire and router-marker stops on a routed layout (`ANTENNA_ODB=` adds the antenna count) |
| `make views` | GDS, LEF, Liberty at both corners, netlists, SPEF and SDC by mode in the build's views folder |
| `openroad -python -exit scripts/supply_trace.py ...` | traces the worst Via4 arrays and Via1 stacks of each rail to their landings and cells, from a layout, sign-off's current tables and its instance power |
| `ESTIMATE_ODB=... ESTIMATE_POWER=... ESTIMATE_OUT=... openroad scripts/grid_estimate.tcl` | builds the grid of `flow/pdn.tcl` again on a routed layout and estimates its drop and current density at that layout's power |

`build/` is best made a link to a scratch disk. Every stage is redone only
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the test case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and review |
| runs/ | run table and run records |
