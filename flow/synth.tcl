yosys -import
source flow/settings.tcl

set liberty_args {}
foreach lib [corner_libs SS $synth_vts] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib [corner_libs SS $synth_vts] {
  read_liberty -lib $lib
}
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The withdrawn shape must not come back through an old netlist or wrapper.
if {[llength [tee -q -s result.string select -list t:fakeram7_2048x39]]} {
  error "synth: the design still instantiates fakeram7_2048x39"
}

# GENERIC SYNTHESIS
# Carry chains map to Kogge-Stone. The default ripple carry put a chain of
# twelve majority gates, 440 ps at SS, on the line-buffer write data.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Name every flop after its register bit before mapping, so the netlist lines
# up with the RTL in equivalence and scan can find the synchronizers.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $synth_vts 0]_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
# No adder map: full adders from extract_fa were slower than ABC's own gates.
setundef -zero
if {$synth_abc_script eq ""} {
  abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args
} else {
  abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args
}
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH NETS
set primary [dict get $vt_suffix [lindex $synth_vts 0]]
hilomap -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped

# WRITE
file mkdir $reports
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v
