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

The figures come from the closure run (runs/closure.rst), a fresh clone built
by `make signoff THREADS=8 SIGNOFF_ARGS=--record` at the commits that the
record names, with sign-off started at commit a56b946. The design is **not
signed off**: that run ended in SIGNOFF FAIL. Two clock nets were routed open
by the ECO, the die came out larger than the frozen outline, and the register
skew, current density, electrical limits and one antenna ratio miss. Each
open item is in signoff/pending with its figure and cause. The outline fix
(commit 82d27eb) and the current-density check's fix were committed after the
run and have not been through a whole run. No release is made: release 1.0
waits for a run that ends in SIGNOFF PASS.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | setup +0.071 ns, met in func, mbist and shift at every corner | closure |
| Hold, fast corner | met | +0.035 ns, met in every mode and corner | closure |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | closure, sdc |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met (clocks 24 of 24) | closure |
| Clock tree | insertion 2.0 ns, skew 0.8 ns (slow), pin slew 150 ps (typical) | 1.669 ns, **1.191 ns**, slew within 150 ps at typical, 62 ps slow | closure, clock-report |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench |
| Coefficient update in use | within 6 clocks | 4 clocks | bench |
| Sustained readout | at most 2,060 clocks per traced event | 2,050 | bench, workload |
| Scan | 4 chains within 10% | 4 chains of equal length, shift simulated on the final netlist | closure, scan-sim |
| Outline | die 2,030.40 x 1,364.58 um (frozen) | **2,038.08 x 1,368.36 um**; the fixed floorplan gives the frozen outline at 56.4% | closure |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | closure |
| Static IR drop | 2% at 1.25 times the peak workload | 0.44% (VDD), 0.41% (VSS) at 1.25 x 91.76 mW | closure |
| Current density | under 70% of the DC limit at 1.25 times | **Via1 90.0%, Via4 92.5%** | closure, current-density |
| Routing, LVS | no open, no marker, LVS clean | **2 clock nets open** after the ECO; LVS fails on the same two nets | closure |
| DRC | clean | **10 minimum-area markers**, all on the two open clock nets | closure |
| Hand-off views | GDS, LEF, Liberty at two corners, netlists, SPEF, SDC by mode | all written; both tools load them (view-check) | closure |
| Electrical | Liberty slew, capacitance, fanout 8 | **10 slew and 8 capacitance pins over** | closure |
| Antenna | ratio at most 200 | **one net at 200.99** | closure |
| MBIST on the final netlist | every macro passes | all 11 pass by the controller's register and `test_mbist_fail`; a stuck bit in one macro's model fails that macro alone | closure, mbist-sim |
| Cells | about 31,000 (62,000 ceiling) | 38,930 after synthesis at ORDER 3 | closure |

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
| `make signoff` | every stage to GDS and the whole sign-off with the project's own checks; `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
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
