# Rail stack case

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set out $::env(CASE_OUT)
set variant $::env(CASE_VARIANT)
if {$variant ni {alone neighbour}} {
  puts "current_density_share: FAIL: unknown variant $variant"
  exit 1
}
file mkdir $out
puts "current_density_share: building variant $variant in $out"

# Read the kit
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog [file dirname [info script]]/case.v
link_design stack_case

# Make four rows
# The first VSS strap stands 16.58 um east of the row start and the driver 1.44 um from the row
# end, as beside the macro branch's driver in the release-2.0 layout.
initialize_floorplan -die_area {0 0 60.48 15.12} -core_area {0 0 60.48 15.12} -site CoreSite
set block [ord::get_db_block]

# Place the cells
# Variant neighbour adds a flop abutting the driver and a tie cell in the row above, at the
# offsets of the release-2.0 layout. Their pin edges over the stack are what splits the array.
proc place_cell {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}
place_cell driver 1.44 3.78 MX
if {$variant eq "neighbour"} {
  place_cell neighbour 13.44 3.78 MX
  place_cell tie 13.92 7.56 R0
} else {
  foreach name {neighbour tie} {
    odb::dbInst_destroy [$block findInst $name]
  }
}

# Build the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 4.4 -pitch 25.2 -offset 6.18 -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 7.56 -offset 0.5
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

# List the Metal4 straps
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4"} {
        puts [format "current_density_share: %s Metal4 strap %.2f to %.2f um" $net_name \
          [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
      }
    }
  }
}

# Set the driver's release-2.0 power
set scene [sta::cmd_scene]
psm::set_inst_power [$block findInst driver] $scene 65.65e-6
if {$variant eq "neighbour"} {
  foreach name {neighbour tie} {
    psm::set_inst_power [$block findInst $name] $scene 0.0
  }
}

# Solve both rails
# The Metal5 straps are the sources, so the rails reach the stacks as they would in the block.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -source_type STRAPS -enable_em -em_outfile $out/$net_name.current.csv
  write_pg_spice -net $net_name -source_type STRAPS $out/$net_name.sp
}
write_db $out/case.odb
puts "current_density_share: variant $variant solved"
