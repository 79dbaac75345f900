# radio_trigger ECO 1 sign-off

include = ["signoff/radio_trigger_eco1.limits.toml", "signoff/radio_trigger_common.toml", "signoff/radio_trigger_eco1_frozen.toml"]
design = "eco/eco1/design.json"
patience = 2

# Build folders, the ECO's own and release 1.1's, set by the Makefile
[vars]
build = "build/radio_trigger_eco1"
base = "build/radio_trigger"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.1's layout stays as it is
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the change
# The bounds follow the plan's estimate (ECO 1, Cells): the edit adds 415 cells and their
# antenna diodes, sweeps 328 and routes about 1,220 nets again, and the timing ECO's repairs add
# to that.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 2500
