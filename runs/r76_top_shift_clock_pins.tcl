# Analysis: on the top's global-route database, the shift clock's rising
# arrival at each partition's clock pin and the top registers' earliest and
# latest, in shift mode at one corner (CORNER=ss or ff) in a session of its
# own, on global-route estimates (run r76). Run from the repository root:
#   CORNER=ss LEVEL=tabor_pba BUILD_DIR=build/tabor_pba openroad -exit -no_init -threads 4 runs/r76_top_shift_clock_pins.tcl
source flow/tabor_pba_backend.tcl
set corner $::env(CORNER)
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
set partition_libs [expr {$corner eq "ss" ? $block_libs : $block_fast_libs}]
foreach lib [concat [corner_libs [string toupper $corner] $flavors] $sram_libs $partition_libs] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/global_route.odb
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
source $rc_script
estimate_parasitics -global_routing
foreach partition {0 1 2 3} {
  set pin [get_pins u_partition$partition/clk]
  puts [format "PIN %s u_partition%d/clk: early %.1f ps, late %.1f ps" $corner $partition \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set earliest {}
set latest {}
foreach pin [all_registers -clock_pins -clock [get_clocks shift_clk_top]] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early [get_full_name $pin]]
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
}
puts [format "TOP %s: shift_clk_top earliest %.1f ps at %s, latest %.1f ps at %s" $corner \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
