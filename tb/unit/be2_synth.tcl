# Unit synthesis for timing and cell counts

yosys -import

set top $::env(BE2_TOP)
set out $::env(BE2_OUT)
set sequential_lib [glob $::env(BE2_LIB)/*SEQ*.lib]
set logic_libs [lsearch -all -inline -not -glob [glob $::env(BE2_LIB)/*.lib] *SEQ*]

# Read the unit
foreach file $::env(BE2_FILES) {
  read_verilog -sv $file
}
hierarchy -check -top $top

# Map to ASAP7 LVT at the slow corner
synth -top $top -booth -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:
set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
dfflibmap -liberty $sequential_lib -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG* -dont_use *x4*
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc {*}$lib_args -D $::env(BE2_PERIOD) -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $out/abc.constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports
opt_clean -purge

# Report and write the netlist
tee -o $out/cells.txt stat {*}$lib_args -liberty $sequential_lib
write_verilog -noattr $out/netlist.v
