# Rail stack case for the current-density check

The case is a block of 60.48 by 15.12 um with four rows of SG13G2 cells. Its grid has the
Metal1 rails, 4.4 um Metal4 straps at a 25.2 um pitch with the flow's 11-cut Via1 to Via3 stacks,
and Metal5 straps that serve as the solver's sources. A buf_16 (`driver`) drawing 65.65 uW is
placed 1.44 um from the row end, and the first VSS strap east of it spans 16.58 to 20.98 um. This
is the position of the macro branch's clock driver and its VSS stack in the release-2.0 layout.

The power grid solver lumps the cuts of an array that share a Metal1 node and a Metal2 node into
one resistor of 20 ohm over its number of cuts. The current-density check
(`scripts/current_density.py`) gives every resistor of an array an equal share of the cuts, so a
resistor that stands for more than its share is read as a higher current per cut. The `alone`
variant has the driver only. In the `neighbour` variant a flop (sdfrbpq_1) abuts the driver and a
tie cell (tiehi) is placed in the row above, both at zero power and at their offsets in the
release-2.0 layout. Their pin edges add Metal1 nodes over the stack, and the solver splits the
array into 7 resistors instead of 2.

## Running the case

You run the case with `make current-density-share`. It writes to
`$(CHECKS)/current_density_share`, reads the kit from `$PDK_ROOT`, uses one thread and takes a
few seconds. For each variant it builds and solves the block (`make_case.tcl`), runs the check on
both rails, and reads the stack's resistors from the VSS current table and the solver's netlist
(`stack_share.py`). Each reading is a share of the Via1 limit at 1.25 times the power.

| Reading | Current per cut |
| --- | --- |
| The check's | largest resistor current / (cuts / resistors) |
| Cut-weighted | largest resistor current over its lumped cuts |
| Mean | stack current / cuts |

The case passes when, from `alone` to `neighbour`, the stack current changes by less than 10%,
the check's reading rises by more than 20 points and the cut-weighted reading rises by less than
5 points. It fails when a variant does not build, when a table, netlist or the check's summary is
missing or cannot be read, when the stack's resistors do not add up to its cuts, or when the
check's Via1 VSS figure does not belong to this stack.

## Results

The run of `make current-density-share` with OpenROAD 26Q2 that added the case printed these
figures.

| Variant | Stack current | Lumped cuts, west to east | The check | Cut-weighted | Mean |
| --- | --- | --- | --- | --- | --- |
| alone | 38.19 uA | 6, 5 | 38.1%, passes | 34.9% | 30.1% |
| neighbour | 35.78 uA | 1, 1, 4, 1, 1, 2, 1 | 71.4%, fails | 28.3% | 28.2% |

In `neighbour` the solver gives every cut 3.24 to 3.27 uA, and the check reads the 4-cut
resistor's current as if it ran through 11/7 cuts. The stack carries 6.3% less current and the
check's reading rises by 33.3 points. Note that the cut-weighted reading falls by 6.7 points,
because the two resistors of `alone` split the current unevenly (2.79 and 4.04 uA per cut).
