# Synthesis

yosys -import

set design $::env(DESIGN)
set out $::env(BUILD)
set slow_lib $::env(CELL_SLOW_LIB)

# Read kit cells and macros
read_liberty -lib -overwrite $slow_lib
foreach lib $::env(MACRO_SLOW_LIB) {
  read_liberty -lib -overwrite $lib
}

# Read RTL
read_slang --top $design -G ORDER=$::env(ORDER) -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate and flatten
synth -flatten -top $design -run :fine
synth -top $design -run fine:check -noabc
opt -purge

# Name flip-flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -D $::env(SYNTH_PERIOD_PS) -liberty $slow_lib {*}$dont_use -constr $constraints \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c;stime -p"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Check and count
tee -o $out/reports/synth_check.txt check -mapped
set libs [list -liberty $slow_lib]
foreach lib $::env(MACRO_SLOW_LIB) {
  lappend libs -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$libs
check -assert -mapped

# Write netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
