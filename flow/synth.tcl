yosys -import

set top $::env(DESIGN_TOP)
set out_dir $::env(STAGE_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Flops come from LVT alone, and ABC may also take SLVT cells.
set std_libs {}
foreach vt {LVT SLVT} {
  lappend std_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]

read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs

# DFFHQx4 and DFFLQx4 have no scan twin, and the ICGs stay as the RTL instantiates them.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}

# RTL
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Simulation-only checks
chformal -remove
delete {t:$print}

# REGISTER ARRAYS
# read_slang turns unpacked arrays into memories. They are mapped to flops word by word before synth,
# whose memory pass would first widen them (u_phase_align.stage_tag to three 40-bit words) and leave
# the flops with word names that the RTL does not have.
memory_collect
memory_map

# GENERIC SYNTHESIS
# Booth recoding shortens the phase aligner's 18 x 9 half products by about 16 ps at placement.
synth -top $top -flatten -noabc -booth
opt -purge

# FLOPS
# Flops are named after the register they hold, with the suffix _flop. flow/dff_map.v puts the register's
# inverse on D, and the rtl check of signoff reads a flop named exactly after a register (or with _reg or
# a cell type as suffix) as holding that register on D, which pairs every flop with the inverse of its
# register. With _flop the check pairs each flop through its QN net, which keeps the register's name.
splitnets
yosys rename -wire -suffix _flop {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x -cell {$_DFFSR_PNN_} x
techmap -map flow/dff_map.v
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# COMBINATIONAL MAPPING
# ABC maps the arithmetic for delay against the compute period, with no full-adder map.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set lib_args {}
foreach lib $std_libs {
  lappend lib_args -liberty $lib
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$lib_args {*}$dont_use \
  -script {+strash;dch,-f;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
