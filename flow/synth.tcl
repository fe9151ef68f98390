# Synthesis

yosys -import
source flow/asap7.tcl
set top $::env(LEVEL)
set black_boxes $::env(BLACK_BOXES)
set out $::env(BUILD_DIR)
file mkdir $out

# Read cells and macros as black boxes
foreach lib [concat $synth_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
set slang_args [list --keep-hierarchy --ignore-assertions -I rtl --top $top]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Record each instance path with its module, for the floorplan's macro query.
# The elaborator names every module copy TYPE$TOP.PATH.
set hierarchy [open $out/hierarchy.txt w]
foreach module [tee -q -s result.string select -list-mod *] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type path]} {
    puts $hierarchy "$path $type"
  }
}
close $hierarchy

# Generic synthesis without the kit adder map
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name flops after the registers they hold
yosys rename -wire {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for speed at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero

# Map the structural choices once, then size. The kit's speed script repeats
# restructuring and mapping five times, and each round turns more of the
# parallel-prefix adders back into carry chains.
set abc_script "+&get,-n;&st;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report and write the netlist
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
