# radio_trigger

radio_trigger is the signal path of a cosmic-ray radio station's digitizer
chip. Two polarizations of 12-bit ADC data, two samples per 120 MHz clock, are
whitened by an adaptive linear predictor (delayed normalized LMS). The energy
of each residual triggers on a coincidence of both polarizations, and the raw
and whitened traces of each event are read out with a 1PPS time stamp over a
32-bit valid/ready port. The block is flat, in IHP SG13G2, with 11 SRAM macros,
APB3 registers and memory BIST.

![layout](runs/release-2.1.png)

## Targets and results

Release 2.1 is commit 8d80a2f, signed off by the release-2.1 run
(runs/release-2.1.rst): one `make signoff THREADS=8 SIGNOFF_ARGS=--release
RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals`
in a fresh clone of that commit, with `build/` linked to an empty folder,
without a stop. The record run wrote the run's figures to runs/signoff.csv,
and the release run then ended in **SIGNOFF PASS** with 29 checks passed, the
record check (17 of 17) among them. All nine of the project's own checks
passed on the final layout. The commits after 8d80a2f add the MBIST start
test, the before-mend patches' generator, the picture script, the documents
and the run's records, and then the antenna diodes at the SRAM macros, the
antenna stage and the strict antenna check (doc/plan.rst, Antennas at the
macros). rtl/, the locked testbench, constraints, design.json and the
sign-off configuration are those of 8d80a2f.

The antenna-1 run (runs/antenna-1.rst) laid release 2.1's RTL out with the
flow of cc19493, in a working build folder and not a fresh clone. After a
record run had written its figures to runs/signoff.csv, sign-off ended in
**SIGNOFF PASS** with 30 checks passed; every own check passed, and the strict
antenna check found no gate over the limit on its GDS. Its figures beside
release 2.1's: workload power 78.25 mW, setup +0.324 ns, hold +0.060 ns, cell
area 723,305 um2, with 2,663 antenna diodes. The antenna-1b run
(runs/antenna-1b.rst) then built commit 79b21bf, whose design and flow are
antenna-1's, in a new checkout with an empty build folder by `make signoff`
alone: SIGNOFF PASS with 30 checks, every own check passed, and every figure
and the layout picture equal to antenna-1's.

Release 2.1 is release 2.0 with one RTL mend, laid out again. A start of the
path now waits from the clock in which an MBIST request is taken, so a write
of ENABLE together with MBIST_START, or one that meets a `test_mbist_en`
request, no longer starts the path for a few clocks during the run (design
review, row K4). doc/integration.rst lists what changed for chip integration.

| Figure | Release 2.0 (release-2.0b run) | Release 2.1 (release-2.1 run) |
|---|---|---|
| Workload power, typical | 77.91 mW | 78.00 mW |
| Lanes A and B | 16.66 and 16.98 mW | 16.96 and 16.94 mW |
| Macros | 28.29 mW | 28.30 mW |
| Clock trees (consumer) | 8.83 mW | 8.83 mW |
| Readout and control | 7.15 mW | 6.98 mW |
| Clock buffers and their wires | 1,045 cells, 8.76 mW | 993 cells, 8.76 mW |
| Flops' clock pins | 15.93 mW (4,532 flops) | 15.92 mW (4,532 flops) |
| Clock gates | 25, 0.07 mW | 25, 0.07 mW |
| Hold delay cells | 433, 0.37 mW | 369, 0.25 mW |
| Setup, slow corner | +0.395 ns | +0.100 ns |
| Hold, fast corner | +0.055 ns | +0.064 ns |
| Register skew, slow, extracted | 0.363 ns | 0.353 ns |
| Mean register insertion, slow | 1.977 ns | 1.971 ns |
| Largest clock load over its bound, global routes | none | none |
| Static IR drop, worst, at 1.25 times | 0.27% (VDD), 0.25% (VSS) | 0.27% (VDD), 0.25% (VSS) |
| Current density at worst, 1.25 times | Via1 69.2% (VSS) | Via1 50.9% (VSS) |

The power rows come from sign-off's power run (`make power-table` divides it),
and the tree's figures from `make clock-report`. The drop at 1.25 times is
sign-off's drop at the workload's power (2.56 mV on VDD, 2.37 mV on VSS)
scaled by 1.25, an estimate. The LEF equals release 1.2's (`make lef-check`),
and the scan chains hold 1,133 flops each.

| Target | Required | Measured on release 2.1's layout | Run, commit |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | +0.100 ns, met in func, mbist and shift at every corner (slack 60 of 60) | release-2.1, 8d80a2f |
| Hold, fast corner | met | +0.064 ns, met in every mode and corner | release-2.1, 8d80a2f |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | release-2.1, 8d80a2f |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met (clocks 24 of 24) | release-2.1, 8d80a2f |
| Clock tree | insertion 2.0 ns, skew 0.8 ns (slow), pin slew 150 ps (typical) | 1.971 ns, 0.353 ns, slew 168 ps slow and 69 ps fast (the typical corner was not reported) | release-2.1, 8d80a2f, clock-report |
| Clock loads | the plan's bounds on global routes | no driver above its bound (trunk's middle buffer 271 fF of 300) | release-2.1, 8d80a2f, clock-bounds |
| Workload power | at most 80.0 mW (the lock's goal) | 78.00 mW (goals 6 of 6) | release-2.1, 8d80a2f |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench, 8d80a2f |
| Coefficient update in use | within 6 clocks | 4 clocks | bench, 8d80a2f |
| Sustained readout | at most 2,060 clocks per traced event | 2,050 | bench, workload, 8d80a2f |
| NOISE_A, NOISE_B | the envelope means, read as the interface specification gives | each read while running equals the model's mean at one of the sample edges that its access spans; reset value, start, hold after a stop and through MBIST, the first cycle after each reset, ignored writes and slverr on unlisted addresses checked | bench, 8d80a2f |
| Register writes, stop, MBIST start, pin edges after reset, bridge lint | as the interface specification gives | `make config-write-check`, `make stop-check`, `make mbist-start-check`, `make reset-edge-check` and `make lint-check` pass on rtl/ and fail on their mutants or the RTL before each mend | make ci, 8d80a2f's RTL |
| Scan | 4 chains within 10% | 4 chains of 1,133 flops, shift simulated on the final netlist | release-2.1, 8d80a2f, scan-sim |
| Outline | die 2,030.40 x 1,364.58 um | the same die, ports, pins and pin order (the LEF equals release 1.2's) | release-2.1, 8d80a2f, lef-check |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | release-2.1, 8d80a2f |
| Static IR drop | 2% at 1.25 times the peak workload | 0.27% (VDD), 0.25% (VSS), scaled from the workload's power | release-2.1, 8d80a2f |
| Current density | under 70% of the DC limit at 1.25 times | Via1 42.8% (VDD) and 50.9% (VSS), Via4 35.8%, Via2 and Via3 22.5%, TopVia1 21.1%, Metal1 18.5%, every other metal at or below 11.6% | release-2.1, 8d80a2f, current-density |
| Routing, LVS | no open, no marker, LVS clean | routing 6 of 6, LVS clean (12 of 12) | release-2.1, 8d80a2f |
| DRC | clean | clean (3 of 3; the deck's density rules were not run, and the kit's extra rules were left out for a design of over 10,000 cells) | release-2.1, 8d80a2f |
| Hand-off views | GDS, LEF, Liberty at two corners, netlists, SPEF, SDC by mode | all written; both tools load them (view-check) | release-2.1, 8d80a2f |
| Electrical | Liberty slew, capacitance, fanout 8 | met in every mode (28 of 28) | release-2.1, 8d80a2f |
| Antenna | ratio at most 200 | met by `check_antennas` on the abstracts; on the GDS with the macros' metal and gates, a diode counted only from the metal that joins it, no gate over the limit | release-2.1, 8d80a2f; antenna-1, cc19493, antenna-strict |
| MBIST on the final netlist | every macro passes | all 11 pass in 5,217 clocks; a stuck bit in one macro's model fails that macro alone | release-2.1, 8d80a2f, mbist-sim |
| Cells | about 31,000 (62,000 ceiling) | 39,322 after synthesis at ORDER 3 | release-2.1, 8d80a2f |

Setup keeps 0.100 ns, a quarter of release 2.0's margin. Sign-off's worst
path runs from the register file's access address to the APB bridge's read
data hold (`access_addr[1]` to `u_apb_bridge.rdata_hold[8]`). In the ECO's
first round the start path's fanout tree of small repair buffers read
-0.662 ns before the second round closed it (runs/release-2.1.rst, ECO).

Release 2.0 is commit 9aa7380, signed off by the release-2.0b run
(runs/release-2.0b.rst) with SIGNOFF PASS in a fresh clone. It was release
1.2 with ECO 1 in the RTL, laid out again, and brought the workload's power
from release 1.2's 87.89 mW to 77.91 mW, with the clock tree's buffers sized
to their loads and eighteen new clock gates (doc/plan.rst, Power). The misses
of the first release-2.0 run (runs/release-2.0.rst) were fixed at their causes
(design review, rows J1 to J7), and three RTL mends made the stop, the pin
edges after a sample reset and the APB bridge's view of the sample reset
follow the interface specification (rows K1 to K3).

Release 1.2 is commit 266032f, release 1.1 with ECO 1, which makes each lane's
envelope mean readable as NOISE_A and NOISE_B (ECO 1 below). Its figures come
from the eco1 run (runs/eco1.rst): one `make -j2 signoff THREADS=8` in a fresh
clone of that commit, which rebuilt release 1.1 from the frozen RTL and
scripts and then ECO 1 on it, and ended in **SIGNOFF PASS** in both release
runs. The first whole run of release 2.0 (runs/release-2.0.rst, f84aa86) met
the power goal and missed setup, the tree's skew and insertion, a load bound
and current density. Trial t9 (runs/power-trials.rst) showed the second
round's fixes, and the whole runs of the mended RTL before the release-2.0b
run are recorded there too.

Release 1.1 is commit 2b94268, signed off by the release-1.1b run
(runs/release-1.1b.rst) with `signoff run --release` ending in SIGNOFF PASS;
its figures are in the subsections below and stay release 1.1's. The eco1 run
rebuilt it with the same figures at every stage and in sign-off (record 17
of 17).

Release 1.0 is commit e7f3531 with the records of the clean run
(runs/clean-run.rst). It passed sign-off with two of the project's targets
missed, register skew (1.143 ns against 0.8 ns) and current density (Via1
79.4% and Via4 105.2% against 70%), and was not signed off at the
requirements' targets. doc/design_review.rst (Release 1.0 review) traces both
misses to their causes. The release-1.1 run (runs/release-1.1.rst, commit
df5a523) fixed both and ended in SIGNOFF FAIL on 4 slew pins, and release 1.1
was not made from it.

### Power, release 1.1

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

### Drop and current density, release 1.1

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

### Clock insertion, release 1.1

`make view-check` read both Liberty views. The insertion delay is the range
over the block's clock pins, and the mean arrival at the registers is the
reference of the port budgets (doc/integration.rst).

| Clock | Insertion, slow | Insertion, fast | Mean arrival, slow | Mean arrival, fast |
|---|---|---|---|---|
| `sample_clk` | 0.855 to 2.004 ns | 0.393 to 0.883 ns | 1.611 ns | 0.713 ns |
| `apb_clk` | 0.474 to 0.529 ns | 0.197 to 0.221 ns | 0.498 ns | 0.208 ns |

### Memory BIST, release 1.1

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

### Pins and views, release 1.1

doc/pins.rst lists the 183 signal pins and 10 supply taps. It was written by
`scripts/pin_table.py` from the run's final layout and did not change. `make
views` wrote the GDS, the LEF, Liberty views at the slow and fast corners, the
netlists, SPEF at both corners and the SDC of each mode, and `make
view-check` loaded the LEF and both Liberty views in OpenROAD and in OpenSTA
and passed. doc/integration.rst describes them.

## ECO 1

ECO 1 added NOISE_A (0x034) and NOISE_B (0x038), each lane's envelope mean,
the value that THRESH multiplies (doc/interface.rst, Registers), and made
release 1.2. Release 1.1's RTL and scripts were frozen, so the RTL and bench
changes were patches in eco/eco1/ that the build applied to a copy, and
`flow/eco1.tcl` took the changed registers' cones into release 1.1's routed
database (plan, ECO 1). It changed the inputs of 27 registers, the bridge's 26
read data bits and its error flag. The timing ECO, the final fix, the GDS and
the views then ran on the result with release 1.1's scripts, and ECO 1 had a
sign-off configuration of its own (`signoff/radio_trigger_eco1.toml`).

| Figure | Release 1.1 | ECO 1 |
|---|---|---|
| Cells placed, sign-off's count | 49,592 | 49,807 |
| Cells added, removed, resized, moved | | 493, 328, 27, 12 |
| Nets rerouted | | 1,906 |
| Cells after synthesis | 38,930 | 39,080 |
| Cell area | 703,715 um2 | 705,444 um2 |
| Signal wire, vias | 2,510,076 um, 333,526 | 2,586,214 um, 340,888 |
| Setup, slow corner: func, mbist, shift | +0.279, +0.279, +0.359 ns | +0.138, +0.138, +0.138 ns |
| Hold, fast corner: func, mbist, shift | +0.056, +0.056, +0.056 ns | +0.052, +0.052, +0.051 ns |
| Worst setup path | `u_lane_b.u_delay.older1_sample1[0]` to `u_lane_b.residual1[7]` | `access_addr[0]` to `u_apb_bridge.rdata_hold[10]` |
| Register skew, `sample_clk`, slow | 0.558 ns (mean arrival 1.715 ns) | 0.580 ns (mean arrival 1.738 ns) |
| Power, workload, typical corner | 87.64 mW | 87.89 mW |
| Static IR drop at the workload, VDD and VSS | 3.03 mV, 2.82 mV | 3.05 mV, 2.86 mV |
| Current density at worst, 1.25 times | Via1 on VDD 67.8% | Via1 on VDD 67.9% |

Sign-off's frozen check compared ECO 1's layout with release 1.1's final
database: 7 of 7 items passed. Ports, pins, pin order, outline and clock tree
had no change, and placement had 340 changes, each named under `except` in
`signoff/radio_trigger_eco1_frozen.toml`: the 328 removed cells were the old
read cones' gates that the edit swept, and the 12 moved cells were ones that
the timing ECO resized and the legalizer shifted. That file was written by
`make eco1-frozen` from a trial of the ECO on a copy of the release-1.1b
layout; `scripts/eco_frozen.py` run again on the eco1 run's two final DEFs
wrote the same file. ECO 1's LEF equalled release 1.1's (release 1.2's `make
views` compared them).

The worst setup path became the new read path, from the bridge's address
register to its read data register, within one `sample_clk` period (plan, ECO
1). The ECO's own last measure read +0.06 ns on it, and sign-off read +0.138
ns. The clock tree's cells did not change, but the edit's route routed up to
30 of its nets again and the timing ECO resized clocked registers, and the
register skew of `sample_clk` rose by 22 ps, within the 0.8 ns target; how
much each cause added was not traced.

### ECO 1 in the RTL

Release 2.0 lays the block out again, so ECO 1 is now in the RTL:
eco/eco1/rtl.patch is applied to rtl/, and tb/ holds release 2.0's locked
bench, which is release 1.2's bench with eco/eco1/tb.patch applied. design.json
lists rtl/ as it is, and synthesis of rtl/ gives the same netlist, byte for
byte, as ECO 1's patched copy gave in the eco1 run. The release-2.0 layout
needs none of ECO 1's own pieces, and they stay in eco/eco1/ as they run at
commit 266032f: the patches, design file and register renames, the sign-off
configuration (eco/eco1/signoff/, in signoff/ at that commit) and the stage
script (eco/eco1/flow/eco1.tcl, in flow/ at that commit). Neither make nor CI
reads them here, and ECO 1's make targets (`eco1-*`, `signoff-eco1`,
`own-checks-eco1`, the `ECO1_*` variables) exist only at 266032f, where the
command below runs them. `make signoff` builds and signs off one layout. The
functional ECO stage stays, taking an ECO folder (Late changes below).

Release 1.2 stays buildable from its own commit. In a fresh clone
(REPOSITORY below is where the repository is kept), check out 266032f, link
`build/` to an empty folder and run the eco1 run's command (runs/eco1.rst):

```
git clone REPOSITORY radio_trigger-1.2 && cd radio_trigger-1.2
git checkout 266032f
mkdir -p /scratch/radio_trigger-1.2 && ln -s /scratch/radio_trigger-1.2 build
make -j2 signoff THREADS=8 BASE_SIGNOFF_ARGS=--release ECO1_SIGNOFF_ARGS=--release \
  ECO1_RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen
```

It rebuilds release 1.1 in build/radio_trigger and ECO 1 on it in
build/radio_trigger_eco1, release 1.2's layout, and signs off both with the
own checks on both layouts. `ECO1_RECORD_CHECKS` is needed there: 266032f's
runs/signoff.csv has no ECO 1 rows yet, so ECO 1's figures are recorded in the
clone in a run of their own before its release run compares with them.

## Late changes

A change after a layout is frozen is made as ECO 1 was, by a functional ECO on
the routed layout of the release that make builds from rtl/ (build/radio_trigger).
Its files are a folder `eco/NAME/`:

- one or more `*.patch` files, for `patch -p1` on rtl/ and tb/;
- `design.json`, the project's design.json with every RTL and bench file under
  build/radio_trigger_NAME/src/, the patched copy;
- `registers.txt`, a line for each register prefix that the patched netlist
  names after another net, with the release's prefix (only comments when no
  register is renamed).

Its sign-off configuration is `signoff/radio_trigger_NAME.toml`: the locked
limits (signoff/radio_trigger.limits.toml), radio_trigger_common.toml, `design = "eco/NAME/design.json"`, `[vars]`
`build = "build/radio_trigger_NAME"` and `base = "build/radio_trigger"`, a
`[frozen]` section that starts from `$base/6_final.odb`, goals on the cells
added and removed and the nets rerouted, and, once `make eco-frozen` has
written it, `signoff/radio_trigger_NAME_frozen.toml` among its includes.
Release 1.2's `signoff/radio_trigger_eco1.toml` at 266032f is an example.
Every target takes the folder as `ECO=eco/NAME` and works in
build/radio_trigger_NAME; without `ECO` each of them stops with a message, and
none runs at this commit on a folder of its own. eco/eco1/ keeps ECO 1 as it ran at
266032f, and its patches are already in rtl/, so they do not apply here. `make eco-cones-check`,
part of `make ci`, shows the cone finder's decisions on small netlists of its
own in tests/cases/eco_cones/, which never read eco/eco1/.

| Command | What it does |
|---|---|
| `make eco-src ECO=eco/NAME` | the patched copy of rtl/ and tb/ in build/radio_trigger_NAME/src |
| `make eco-synth ECO=eco/NAME` | its synthesis with flow/synth.tcl |
| `make eco-edit ECO=eco/NAME` | the cone finder (scripts/eco_cones.py) and the database edit (flow/eco_edit.tcl) on the release's final database, after its views; the result is 5_route.odb of the ECO's folder |
| `make eco-fix ECO=eco/NAME` | then the timing ECO and the final fix, with the routing check of the ECO's configuration |
| `make eco-gds ECO=eco/NAME`, `make eco-views ECO=eco/NAME` | the ECO's antenna stage, GDS and views; eco-views fails unless the ECO's LEF equals the release's |
| `make eco-frozen ECO=eco/NAME` | writes the frozen check's exceptions, the release's cells that the ECO removes or moves, to signoff/radio_trigger_NAME_frozen.toml |
| `make eco-signoff ECO=eco/NAME` | the ECO's sign-off against the release's layout (`SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` go to it, and `ECO_RECORD_CHECKS` records those checks' figures in a run of their own first), then `make eco-own-checks`, the own checks on the ECO's layout |

## RTL freeze

The RTL is frozen. The die outline is fixed at 2,030.40 x 1,364.58 um
(2,770,643 um2), with a core of 2,010.24 x 1,341.90 um sized at 56%
utilization at 1.5:1 from the first synthesis, counting macros and every flop
at its scan equivalent's area. A later RTL change needs a reason from a report,
a review or a failing test. The one made since, a register for each lane's
trace word beside its banks with the lanes merged by OR at the readout, rests
on the clean rebuild's worst setup path (runs/clean-rebuild.rst) and the
closure run's first global route (runs/closure.rst). After release 1.1 the RTL
changed only by ECO: in release 1.2 rtl/ stayed release 1.1's, and ECO 1's
change to it was the patch eco/eco1/rtl.patch, taken into the routed layout as
described above. Release 2.0 lays the block out again with ECO 1 in rtl/ and
three mends that directed tests showed were needed (the stop, the pin edge
detectors after a sample reset and the bridge's view of the sample reset,
design review rows K1 to K3). Release 2.1 lays it out again with one more
mend, the start hold of row K4, which the MBIST start test showed was needed,
and a change after its layout is frozen is a late change (Late changes
above).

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
clock-report`), each clock driver against its load bound on global routes
(`make clock-bounds`), current density (`make current-density`), TopMetal2
spacing (`make tm2-spacing`), antenna ratios on the GDS with the macros'
metal and gates (`make antenna-strict`), the hand-off views in OpenROAD and
OpenSTA (`make view-check`) and the LEF against release 1.2's (`make
lef-check`, whose reference hash in tests/fixtures comes from release 1.2's
views).

Sign-off's antenna check runs `check_antennas`, which reads the SRAM macros'
abstracts: they give each input pin's gate area but none of the macro's own
wire, and no gate for the nets that a macro's outputs drive. It therefore
cannot judge the nets at the macros as the GDS has them, and signoff/pending
lists the item with a reason that starts with 'tool:'. `make antenna-strict`
stands in: it runs the kit's KLayout antenna deck on the final GDS, changed at
run time so that a diode counts only from the metal that joins it, lists gates
up to 10% over the limit as standing and fails on any gate further over. It
takes over half an hour. `make antenna-strict-check` in `make ci` shows it
failing two small layouts and passing two (doc/plan.rst, Antennas at the
macros).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the register write test and its mutants, the edge detector test, the stop test and the MBIST start test on rtl/ and before their mends, the lint and its cases, the cone finder's checks, the strict antenna check's cases, the flow through placement, the floorplan check and the early sign-off |
| `make config-write-sim` | writes THRESH, WINDOW, DEADTIME, MU, CTRL, DELAY and PRETRIG while crossings arrive and compares every trigger, event header and traced event with the model, which keeps DELAY and PRETRIG at their start values |
| `make config-write-check` | runs that test on rtl/ and on copies with the window mask's, the threshold copies' or the dead time's enable one clock late, or with the DELAY and PRETRIG copies following their registers while the path runs; passes only if rtl/ passes and every copy fails |
| `make reset-edge-sim` | raises `pps_in` and `test_mbist_en` around sample resets of the minimum length and checks from the events' time stamps and PPS flags, STATUS and the MBIST outputs which rising edges count |
| `make reset-edge-check` | runs that test on rtl/ and on a copy with the edge detectors before their mend; passes only if rtl/ passes and the copy fails |
| `make lint` | Verilator's `-Wall` lint of the RTL with the kit's SRAM models; fails on a SYNCASYNCNET report or a pragma for it in rtl/, and counts the other warnings by kind |
| `make lint-check` | runs the lint on rtl/ and on copies with the APB bridge before its mend, with and without its waiver, with a waiver added, with a syntax error and with a tool that prints nothing |
| `make mend-patches` | writes the before-mend patches of the edge detector, lint, stop and MBIST start checks again from the mends' commits |
| `make stop-sim` | clears CTRL.ENABLE at planned edges around crossings, a post-trigger trace and a full queue, and compares `trig_out`, every event, LOST, NOISE and the coefficients of lane A with the model under the stop rules |
| `make stop-check` | runs that test on rtl/ and on a copy with the stop of the RTL before the mend (tests/cases/stop/before_mend.patch); passes only if rtl/ passes and the copy fails |
| `make mbist-start-sim` | requests MBIST by CTRL.MBIST_START and by `test_mbist_en` next to a start, and checks that the path stays stopped with NOISE and the coefficients held through the run and starts again at pair T + 2 |
| `make mbist-start-check` | runs that test on rtl/ and on a copy with the RTL before the mend of the start (tests/cases/mbist_start/before_mend.patch); passes only if rtl/ passes and every MBIST case fails on the copy |
| `make picture PICTURE=runs/NAME.png` | draws the final GDS at 900 x 620 with the kit's layer colours, the picture of a run record |
| `make gate-slack` | setup and hold of every clock gate's enable in each mode at both corners, on a stage's extraction (`GATE_STAGE=`, default 6_final) |
| `make antenna-strict` | the kit's antenna deck on the final GDS with a diode counted only from the metal that joins it; gates up to 10% over the limit stand and are listed, further over fails |
| `make antenna-strict-check` | the strict antenna check on four small layouts and a missing one: a gate at 230 times its area of Metal1 without a diode, and with a diode that only Metal2 joins, must fail; 210 times must pass as standing, and 230 times with a diode on Metal1 must pass |
| `make current-density-share` | a small layout on which the current-density check reads a Via1 stack 33 points higher once the solver splits its cuts unevenly, while the stack's current falls |
| `make model` | writes the test cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into build/radio_trigger |
| `make signoff` | every stage to GDS and the views in build/radio_trigger, then the whole sign-off of signoff/radio_trigger.toml on it and the project's own checks; `SIGNOFF_ARGS` go to the sign-off run |
| `make eco-... ECO=eco/NAME` | a late change's stages (Late changes) |
| `make eco-cones-check` | shows the cone finder's decisions on a one-minterm change, a restructured cone and an added register |
| `make eco-checks` | shows the ECO's clock-wire and router-marker stops on a routed layout (`ANTENNA_ODB=` adds the antenna count) |
| `make views` | GDS, LEF, Liberty at both corners, netlists, SPEF and SDC by mode in build/radio_trigger/views |
| `make signoff RECORD_CHECKS=...` | records those checks' figures in runs/signoff.csv in a run of their own first, so that the sign-off run after it may be a release run (`SIGNOFF_ARGS=--release`) |
| `make workload-activity` | simulates the workload on the clock tree stage's netlist and writes its activity as SAIF (`NETLIST=`, `ACTIVITY_ODB=` for another stage) |
| `make power-estimate` | estimates the power of a stage (`POWER_STAGE=`, default 4_cts) at the typical corner from that activity, and divides it by consumer and class |
| `make power-table` | divides sign-off's power run by consumer, class and unit into build/checks/power_table.rst |
| `openroad -python -exit scripts/supply_trace.py ...` | traces the worst Via4 arrays and Via1 stacks of each rail to their landings and cells, from a layout, sign-off's current tables and its instance power |
| `ESTIMATE_ODB=... ESTIMATE_POWER=... ESTIMATE_OUT=... openroad scripts/grid_estimate.tcl` | builds the grid of `flow/pdn.tcl` again on a routed layout and estimates its drop and current density at that layout's power |

`build/` is best made a link to a scratch disk. Every stage is redone only
when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| eco/ | each late change's folder: RTL and bench patches, design file and register renames (none at this commit; release 1.2's ECO 1 was eco/eco1/) |
| model/ | the bit-exact reference model and the test case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes and review |
| runs/ | run table and run records |
