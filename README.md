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

The figures come from the first pass to GDS (runs/first-pass.rst) and its
whole sign-off run, with timing read again after the shift constraints were
corrected, except where the run is named. The design is **not signed
off**: that run ended in SIGNOFF FAIL, and every miss is listed in
signoff/pending.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sample clock, slow corner with OCV | 120 MHz (8.333 ns) | setup slack +0.013 ns in func, mbist and shift | first-pass |
| Hold, fast corner | met | +0.051 ns, worst over func, mbist and shift at every corner | first-pass, timing rerun |
| Clock uncertainty | 250 ps setup, 50 ps hold | in every SDC | sdc check |
| Port budgets | ADC 3.3, trigger 4.2, readout 3.7, APB 9 ns | met, port skew 0.41 ns | first-pass |
| Trigger latency | within 10 clocks | 8 clocks, checked on every trigger | bench |
| Coefficient update in use | within 6 clocks | 4 clocks, the loop delay that every residual is checked against | bench |
| Sustained readout | at most 2,060 clocks per traced event | 2,052 | bench, workload |
| Scan | 4 chains within 10% | 1,038 to 1,039 flops | scan-place |
| Outline | 1.5:1 at 56% | core 2,010.24 x 1,341.90 um at 56.0% | order3-place |
| Signal layers | Metal1 to Metal5, TopMetal1 | no signal wire on TopMetal2 | first-pass |
| Static IR drop | 2% at 1.25 times peak (1.6% at the workload) | 0.36% at 87 mW | first-pass |
| Current density | under 70% of the DC limit at 1.25 times | Via4 at 182% at an SRAM supply pin, rail stacks at 91.9% (open) | first-pass |
| DRC, LVS | clean | 0 markers, LVS clean | first-pass |
| MBIST on the final netlist | every macro passes | passes (gate simulation of all bench runs) | first-pass |
| Cells | about 31,000 (62,000 ceiling) | 38,465 after synthesis at ORDER 3 | order3-place |

## RTL freeze

The RTL is frozen. The die outline is fixed at 2,030.40 x 1,364.58 um
(2,770,643 um2), with a core of 2,010.24 x 1,341.90 um that starts at 56%
utilization at 1.5:1, counting macros and every flop at its scan equivalent's
area. A later RTL change needs a reason from a report, a review or a failing
test.

## Using the repository

You need these tools on the path: Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, GNU make, jq, and the
`signoff` command, which is the project's sign-off and the only judge of it.
The IHP SG13G2 kit must be installed under `$PDK_ROOT`. The project's own
checks cover what `signoff` does not measure: the scan shift simulation
(`make scan-sim`), the four-state reset simulation (`make xcheck`), the clock
tree report (`make clock-report`), current density (`make current-density`) and
TopMetal2 spacing (`make tm2-spacing`), all run by `make own-checks`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and the early sign-off |
| `make model` | writes the test cases in tests/cases from the reference model |
| `make place` | synthesis, floorplan, power grid and placement into build/radio_trigger |
| `make signoff` | every stage to GDS and the whole sign-off with the project's own checks |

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
