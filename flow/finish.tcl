# Hand-off netlist and abstract

source flow/kit.tcl

set out $::env(BUILD)
set views $out/views
file mkdir $views

read_db $out/6_final.odb

# Write netlists
# Fill cells have no signal pins and are left out. The second netlist keeps the supplies for LVS.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill $views/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fill $views/$::env(DESIGN)_power.v

# Write abstract
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
