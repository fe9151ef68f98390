# Static drop of a placed top on its bump list
# Scratch analysis for run r81, not part of the flow or of any check. It
# compares bump arrays on placed tops: the top's cells draw a stated total,
# spread as the timer spreads 0.5 toggles a core period over them, each
# partition draws its sign-off power and each SRAM its stated power, and
# each bump feeds its net's straps at five points along the pad, as the
# sign-off feed points do.
# Run: LEVEL=tabor_pba BUILD_DIR=<scratch>/tabor_pba PARTITION_DIR=<scratch>/pba_partition
#   PARTITION_VIEWS=placed IR_PARTITION_MW=53.1 IR_TOP_CELLS_MW=25.5 openroad -exit -no_init runs/r81_bump_array_ir.tcl

source flow/tabor_pba.tcl
set out $::env(BUILD_DIR)
set supply 0.7
set pad 16.0

# Read the placed top at TT
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs TT $flavors] $sram_libs $block_libs] {
  read_liberty $lib
}
read_db $out/place.odb
set block [ord::get_db_block]
read_sdc constraints/tabor_pba_func.sdc
source $rc_script
estimate_parasitics -placement

# Take the cells' power at 0.5 toggles a core period
set_power_activity -global -activity 0.5 -clock [get_clocks core_clk]
set_power_activity -input -activity 0
set scene [sta::cmd_scene]
set cell_watts [lindex [sta::design_power $scene] 3]

# Scale the cells to the top's own share of its last sign-off power. With
# ideal clocks at placement the timer reads the flops' internal power about
# a hundred times too high, so only its spread over the cells is kept.
set cell_target [expr {$::env(IR_TOP_CELLS_MW) * 1e-3}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} continue
  set found [lindex [sta::instance_power $cell $scene] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$found * ($cell_target / $cell_watts - 1.0)}]
}
set cell_watts $cell_target

# Give the partitions and SRAMs their stated power
set macro_watts [dict create fakeram_256x64 2e-3 fakeram_256x128 3e-3 fakeram7_64x256 3e-3 \
  pba_partition [expr {$::env(IR_PARTITION_MW) * 1e-3}]]
set total_watts $cell_watts
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set found [lindex [sta::instance_power [get_cells $name] $scene] 3]
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $macro_watts $master] - $found}]
  set total_watts [expr {$total_watts - $found + [dict get $macro_watts $master]}]
}
puts [format "r81: total power %.1f mW" [expr {$total_watts * 1e3}]]

# Feed each net at its bumps and solve the grid
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set source_file $out/r81_$net.vsrc
  set input [open $out/bumps.txt]
  set output [open $source_file w]
  set bumps 0
  while {[gets $input line] >= 0} {
    lassign $line bump_net layer x y
    if {$bump_net ne $net} continue
    incr bumps
    foreach step {-0.5 -0.25 0.0 0.25 0.5} {
      set point [expr {$y + $step * $pad}]
      if {$point > 0 && $point < $die_height} {
        puts $output "$x, $point, 1.6, $voltage"
      }
    }
  }
  close $input
  close $output
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $source_file
  set report [utl::teeStringEnd]
  regexp -line {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop
  puts [format "r81: %s %d bump lines, worst drop %.2f mV, %.3f%%" $net $bumps [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $supply}]]
}
