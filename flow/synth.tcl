yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/platform.tcl
file mkdir $build_dir/reports $build_dir/lib

# abc reads no compressed liberty
set synth_libs {}
foreach lib $slow_libs {
  set plain $build_dir/lib/[file tail [string map {.gz ""} $lib]]
  exec gunzip -cf $lib > $plain
  lappend synth_libs $plain
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read
# A level that keeps its modules is mapped module by module and flattened at the end, so that every cell keeps
# its module's name for fences and cell counts. Registers are then never merged across modules.
if {![info exists synth_keep_modules]} {
  set synth_keep_modules 0
}
set slang_args {}
if {$synth_keep_modules} {
  lappend slang_args --keep-hierarchy
}
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_slang -D SYNTHESIS --top $design {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis
if {$synth_keep_modules} {
  synth -top $design -noabc
} else {
  synth -top $design -flatten -noabc
}
yosys rename -wire
opt -purge

# clock gates ahead of flop mapping
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops
set seq_lib [lsearch -inline $synth_libs *SEQ_[lindex $vt_list 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for delay at the clock period
# the load is four BUFx2 inputs, in fF
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args

# clean up for placement and equivalence
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
if {$synth_keep_modules} {
  tee -o $build_dir/reports/synth_modules.txt stat {*}$stat_args
  yosys rename -enumerate
  flatten
  opt_clean -purge
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
