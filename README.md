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

Release 1.1 is commit 2b94268. Its figures come from the release-1.1b run
(runs/release-1.1b.rst), a fresh clone of that commit built by `make signoff
THREADS=8 SIGNOFF_ARGS=--record` from an empty build folder and without a
stop. `signoff` ended in **SIGNOFF PASS** with 28 checks passed and six with
nothing to judge, every one of the project's own checks passed, and
`signoff run --release` on the same build, from a checkout of the record
commit with signoff/pending empty, ended in **SIGNOFF PASS** with 29 checks
passed, its record check among them. The run's records and
two flow changes that no whole run has carried yet were committed after the
run's commit, a Metal4 pitch variable whose default keeps the release grid and
the ECO's estimates of changed nets. RTL, benches, constraints and the
sign-off configuration are those of the run's commit.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | +0.279 ns, met in func, mbist and shift at every corner (slack 60 of 60) | release-1.1b, 2b94268 |
| Hold, fast corner | met | +0.056 ns, met in every mode and corner | release-1.1b, 2b94268 |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | release-1.1b, 2b94268 |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met (clocks 24 of 24) | release-1.1b, 2b94268 |
| Clock tree | insertion 2.0 ns, skew 0.8 ns (slow), pin slew 150 ps (typical) | 1.715 ns, 0.558 ns, slew 78 ps slow, within 150 ps at typical | release-1.1b, 2b94268, clock-report |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench, 2b94268 |
| Coefficient update in use | within 6 clocks | 4 clocks | bench, 2b94268 |
| Sustained readout | at most 2,060 clocks per traced event | 2,050 | bench, workload, 2b94268 |
| Scan | 4 chains within 10% | 4 chains of 1,073 flops, shift simulated on the final netlist | release-1.1b, 2b94268, scan-sim |
| Outline | die 2,030.40 x 1,364.58 um (frozen) | 2,030.40 x 1,364.58 um | release-1.1b, 2b94268 |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | release-1.1b, 2b94268 |
| Static IR drop | 2% at 1.25 times the peak workload | 0.32% (VDD), 0.29% (VSS) at 1.25 x 87.64 mW | release-1.1b, 2b94268 |
| Current density | under 70% of the DC limit at 1.25 times | Via1 67.8%, Via2 and Via3 36.1%, Via4 33.3%, TopVia1 24.3%, every metal at or below 20.3% | release-1.1b, 2b94268, current-density |
| Routing, LVS | no open, no marker, LVS clean | routing 6 of 6, LVS clean (12 of 12) | release-1.1b, 2b94268 |
| DRC | clean | clean (3 of 3; the deck's density rules were not run, and the kit's extra rules were left out for a design of over 10,000 cells) | release-1.1b, 2b94268 |
| Hand-off views | GDS, LEF, Liberty at two corners, netlists, SPEF, SDC by mode | all written; both tools load them (view-check) | release-1.1b, 2b94268 |
| Electrical | Liberty slew, capacitance, fanout 8 | met in every mode (28 of 28) | release-1.1b, 2b94268 |
| Antenna | ratio at most 200 | met | release-1.1b, 2b94268 |
| MBIST on the final netlist | every macro passes | all 11 pass; a stuck bit in one macro's model fails that macro alone | release-1.1b, 2b94268, mbist-sim |
| Cells | about 31,000 (62,000 ceiling) | 38,930 after synthesis at ORDER 3 | release-1.1b, 2b94268 |

Release 1.0 is commit e7f3531 with the records of the clean run
(runs/clean-run.rst). It passed sign-off with two of the project's targets
missed, register skew (1.143 ns against 0.8 ns) and current density (Via1
79.4% and Via4 105.2% against 70%), and was not signed off at the
requirements' targets. doc/design_review.rst (Release 1.0 review) traces both
misses to their causes. The release-1.1 run (runs/release-1.1.rst, commit
df5a523) fixed both and ended in SIGNOFF FAIL on 4 slew pins, and release 1.1
was not made from it.

### Power

Sign-off's power run on the `workload` test, at the typical corner, gives
87.64 mW. `scripts/power_split.py` divides it by consumer.

| Consumer | mW | Share |
|---|---|---|
| Lane A | 17.976 | 20.5% |
| Lane B | 17.638 | 20.1% |
| Macros | 28.287 | 32.3% |
| Clock trees | 15.564 | 17.8% |
| Readout and control | 8.175 | 9.3% |
| Total | 87.639 | |

### Drop and current density

At the workload's power the worst static drop is 3.03 mV on VDD at (1173.12,
710.64) um and 2.82 mV on VSS at (906.72, 699.30) um, 0.32% and 0.29% at 1.25
times the power. `make current-density` gives each layer's worst share of the
technology LEF's DC limit at 1.25 times the power.

| Layer | VDD | VSS |
|---|---|---|
| Metal1 | 19.0% | 20.3% |
| Via1 | 67.8% at (734.63, 1126.44) | 62.4% at (190.62, 918.54) |
| Metal2, Metal3 | 2.0%, 0.3% | 1.0%, 0.1% |
| Via2, Via3 | 36.1%, 36.1% | 35.1%, 34.6% |
| Metal4 | 9.8% | 12.7% |
| Via4 | 31.7% | 33.3% |
| Metal5 | 8.0% | 10.0% |
| TopVia1 | 24.3% | 23.9% |
| TopMetal1 | 4.8% | 5.5% |
| TopVia2 | 6.3% | 6.3% |
| TopMetal2 | 6.5% | 6.1% |

![drop map](runs/release-1.1b-drop.png)

These figures rest on the typical corner's power.

### Clock insertion

`make view-check` read both Liberty views. The insertion delay is the range
over the block's clock pins, and the mean arrival at the registers is the
reference of the port budgets (doc/integration.rst).

| Clock | Insertion, slow | Insertion, fast | Mean arrival, slow | Mean arrival, fast |
|---|---|---|---|---|
| `sample_clk` | 0.855 to 2.004 ns | 0.393 to 0.883 ns | 1.611 ns | 0.713 ns |
| `apb_clk` | 0.474 to 0.529 ns | 0.197 to 0.221 ns | 0.498 ns | 0.208 ns |

### Memory BIST

`make mbist-sim` ran memory BIST on the final netlist (49,592 cells, 640
delay cells, the 11 macros' simulation models). In the clean run every macro
passed in 5,217 clocks. In the stuck-bit run, with read data bit 17 of
`u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro` held at 0 in its
model, that macro alone failed, on bit 8 of the result register (0x100), and
`test_mbist_fail` rose.

| Macro | Result bit | Clean run | Stuck-bit run |
|---|---|---|---|
| `u_lane_a.u_delay.u_memory.u_macro` | 0 | pass | pass |
| `u_lane_b.u_delay.u_memory.u_macro` | 1 | pass | pass |
| `u_lane_a.u_trace.g_bank[0].g_stream[0].u_memory.u_macro` | 2 | pass | pass |
| `u_lane_a.u_trace.g_bank[0].g_stream[1].u_memory.u_macro` | 3 | pass | pass |
| `u_lane_b.u_trace.g_bank[0].g_stream[0].u_memory.u_macro` | 4 | pass | pass |
| `u_lane_b.u_trace.g_bank[0].g_stream[1].u_memory.u_macro` | 5 | pass | pass |
| `u_lane_a.u_trace.g_bank[1].g_stream[0].u_memory.u_macro` | 6 | pass | pass |
| `u_lane_a.u_trace.g_bank[1].g_stream[1].u_memory.u_macro` | 7 | pass | pass |
| `u_lane_b.u_trace.g_bank[1].g_stream[0].u_memory.u_macro` | 8 | pass | fail |
| `u_lane_b.u_trace.g_bank[1].g_stream[1].u_memory.u_macro` | 9 | pass | pass |
| `u_event_queue.u_memory.u_macro` | 10 | pass | pass |

### Pins and views

doc/pins.rst lists the 183 signal pins and 10 supply taps. It was written by
`scripts/pin_table.py` from the run's final layout and did not change. `make
views` wrote the GDS, the LEF, Liberty views at the slow and fast corners, the
netlists, SPEF at both corners and the SDC of each mode, and `make
view-check` loaded the LEF and both Liberty views in OpenROAD and in OpenSTA
and passed. doc/integration.rst describes them.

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
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, ECO 1's lock, design and bench on the patched copy, the cone finder's checks, the flow through placement, the floorplan check and the early sign-off |
| `make model` | writes the test cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into build/radio_trigger |
| `make signoff` | every stage to GDS of release 1.1 and of ECO 1, and the whole sign-off of both with the project's own checks on both layouts; `make -j2 signoff` runs the two side by side, `SIGNOFF_ARGS` go to both runs and `ECO1_SIGNOFF_ARGS=--record` writes ECO 1's figures to runs/signoff.csv |
| `make eco1` | ECO 1 alone: the patched copy (`make eco1-src`), its synthesis, the edit of release 1.1's routed database, the timing ECO and the final fix, in build/radio_trigger_eco1 |
| `make eco1-frozen` | writes the frozen check's exceptions (release 1.1's cells that ECO 1 removes or moves) from both final layouts |
| `make eco-cones-check` | shows the cone finder's decisions on a one-minterm change, a restructured cone and an added register |
| `make eco-checks` | shows the ECO's clock-wire and router-marker stops on a routed layout (`ANTENNA_ODB=` adds the antenna count) |
| `make views` | GDS, LEF, Liberty at both corners, netlists, SPEF and SDC by mode in each build's views folder, release 1.1's and ECO 1's, and fails unless both LEFs are equal |
| `openroad -python -exit scripts/supply_trace.py ...` | traces the worst Via4 arrays and Via1 stacks of each rail to their landings and cells, from a layout, sign-off's current tables and its instance power |
| `ESTIMATE_ODB=... ESTIMATE_POWER=... ESTIMATE_OUT=... openroad scripts/grid_estimate.tcl` | builds the grid of `flow/pdn.tcl` again on a routed layout and estimates its drop and current density at that layout's power |

`build/` is best made a link to a scratch disk. Every stage is redone only
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| eco/ | each ECO's RTL and bench patches, its design file and register renames |
| model/ | the bit-exact reference model and the test case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and review |
| runs/ | run table and run records |
