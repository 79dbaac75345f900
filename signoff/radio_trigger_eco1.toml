# radio_trigger ECO 1 sign-off

include = ["signoff/radio_trigger_eco1.limits.toml", "signoff/radio_trigger_common.toml"]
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
