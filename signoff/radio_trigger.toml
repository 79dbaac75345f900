# radio_trigger sign-off

include = ["signoff/radio_trigger.limits.toml", "signoff/radio_trigger_common.toml"]
design = "design.json"
patience = 2

# Build folder, set by the Makefile for a build of its own
[vars]
build = "build/radio_trigger"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
