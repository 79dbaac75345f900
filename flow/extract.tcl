# Parasitic extraction

source flow/kit.tcl

set out $::env(BUILD)
set stage $::env(STAGE)

read_db $out/$stage.odb

# Extract nominal wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write each corner
# The platform's rules are nominal. Max RC at the slow corner and min RC at the fast corner take
# the nominal capacitance times 1.12 and 0.88 with the resistance unchanged, as sign-off reads
# them. Each scaling applies to the nominal values, not to those of the scaling before.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${stage}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${stage}_fast.spef
