# Flush and merge synthesis for timing

yosys -import

set lib_dir $::env(BE1_LIB_DIR)
set out_dir $::env(BE1_OUT_DIR)

# Read the units, with the SRAM macros as black boxes
read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
read_verilog -sv rtl/alf_sram_sp_256x128.sv rtl/alf_sram_sp_256x64.sv rtl/alf_ctu_region.sv
read_verilog -sv rtl/alf_group_sum.sv rtl/alf_flush.sv rtl/alf_merge.sv
read_verilog -sv tb/unit/be1_timing_top.sv

synth -top be1_timing_top
opt_clean -purge

# Map flip-flops and logic without the platform's excluded cells
set lib_args {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend lib_args -liberty $lib_dir/asap7sc7p5t_$name.lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}
set dont_use_ff {-dont_use SDF* -dont_use ICG*}
dfflibmap {*}$lib_args {*}$dont_use {*}$dont_use_ff

# Map logic without a driver and load file and without the sequential
# exclusions, because the installed ABC crashes in its mapper on some of
# these combinations and on some orders of the Liberty files
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 909 {*}$lib_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $out_dir/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr $out_dir/be1_timing_top.v

# Drop the macros for timing, which leaves their pins untimed
delete t:fakeram_256x128 t:fakeram_256x64
write_verilog -noattr -noexpr $out_dir/be1_timing_top_logic.v
