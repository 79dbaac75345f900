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

The figures come from the clean run (runs/clean-run.rst), a fresh clone built
by `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit b979150 and resumed
from the final fix stage at commit e7f3531, the commit of release 1.0.
`signoff` ended in **SIGNOFF PASS**: 28 checks passed, and lock, frozen,
rebuilt, levels, faults and record had nothing to judge (the record check
wrote runs/signoff.csv). Two of the project's own checks miss their targets,
`clock-report` on register skew and `current-density`, so `make signoff`
ended in FAIL on them; the other five own checks passed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | setup +0.149 ns, met in func, mbist and shift at every corner (slack 60 of 60) | clean-run |
| Hold, fast corner | met | +0.039 ns, met in every mode and corner | clean-run |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | clean-run, sdc |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met (clocks 24 of 24) | clean-run |
| Clock tree | insertion 2.0 ns, skew 0.8 ns (slow), pin slew 150 ps (typical) | 1.901 ns, **1.143 ns**, slew within 150 ps at typical, 66 ps slow | clean-run, clock-report |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench |
| Coefficient update in use | within 6 clocks | 4 clocks | bench |
| Sustained readout | at most 2,060 clocks per traced event | 2,050 | bench, workload |
| Scan | 4 chains within 10% | 4 chains of equal length, shift simulated on the final netlist | clean-run, scan-sim |
| Outline | die 2,030.40 x 1,364.58 um (frozen) | 2,030.40 x 1,364.58 um | clean-run |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | clean-run |
| Static IR drop | 2% at 1.25 times the peak workload | 0.42% (VDD), 0.41% (VSS) at 1.25 x 90.69 mW | clean-run |
| Current density | under 70% of the DC limit at 1.25 times | **Via1 79.4%, Via4 105.2%** | clean-run, current-density |
| Routing, LVS | no open, no marker, LVS clean | routing 6 of 6, LVS clean | clean-run |
| DRC | clean | clean (3 of 3; the deck's density rules were not run) | clean-run |
| Hand-off views | GDS, LEF, Liberty at two corners, netlists, SPEF, SDC by mode | all written; both tools load them (view-check) | clean-run |
| Electrical | Liberty slew, capacitance, fanout 8 | met, 28 of 28 | clean-run |
| Antenna | ratio at most 200 | met | clean-run |
| MBIST on the final netlist | every macro passes | all 11 pass by the controller's register and `test_mbist_fail`; a stuck bit in one macro's model fails that macro alone | clean-run, mbist-sim |
| Cells | about 31,000 (62,000 ceiling) | 38,930 after synthesis at ORDER 3 | clean-run |

Release 1.0 is commit e7f3531 with the records of this run. It is made with
two misses listed plainly, both own checks of the project that sign-off does
not judge: the register skew of the `sample_clk` tree (1.143 ns against 0.8
ns, limited by the event queue's capture flops on a branch whose upper stages
drive about 0.37 pF) and the current density of the grid (Via1 79.4% and Via4
105.2% against 70%, at the feet of two macro channels, beside the clock port
and under the east north VDD tap, after three attempts). Both stand in
signoff/pending. `signoff run --release` was not run, since its bars allow no
open item, and with these two targets missed the design is **not signed off**
at the requirements' targets.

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
