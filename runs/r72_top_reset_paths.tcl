# Analysis: rst_n's paths and the partitions' clock muxes and shift clock
# pins on the routed top (run r72). Reads build/tabor_pba/final.odb and the
# flow's extraction, build/tabor_pba/final.spef, with the partition views in
# build/pba_partition, in one mode (MODE=shift or capture). Run from the
# repository root:
#   MODE=shift LEVEL=tabor_pba BUILD_DIR=build/tabor_pba openroad -exit -no_init -threads 2 runs/r72_top_reset_paths.tcl
source flow/tabor_pba_backend.tcl
source flow/corners.tcl
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db build/tabor_pba/final.odb
set ::clock_tree_built 1
read_constraints $::env(MODE)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner build/tabor_pba/final.spef
}
foreach corner {ss ff} {
  puts "=== $::env(MODE) $corner hold from rst_n"
  report_checks -path_delay min -from [get_ports rst_n] -corner $corner -group_path_count 12 -endpoint_path_count 1 -format end
  puts "=== $::env(MODE) $corner setup from rst_n"
  report_checks -path_delay max -from [get_ports rst_n] -corner $corner -group_path_count 12 -endpoint_path_count 1 -format end
}
report_checks -path_delay min -to [get_pins {u_core_reset_synchronizer.stage1$_DFF_P_/D}] -corner ss -fields {slew cap}

# Where the clock muxes, the partitions and the clock pins stand, in dbu
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "*partition_clock*u_mux" $name] || [string match "u_partition?" $name]} {
    puts "INST $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
foreach port [$block getBTerms] {
  if {[string match "scan_clk*" [$port getName]] || [$port getName] in {clk rst_n}} {
    set box [[lindex [$port getBPins] 0] getBBox]
    puts "PORT [$port getName] [$box xMin] [$box yMin]"
  }
}
