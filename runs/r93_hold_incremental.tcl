# Trial r93 (scratch, not a flow stage): hold repair on the routed top that
# reroutes only the nets it changes. Run from the checkout with LEVEL,
# BUILD_DIR, PARTITION_DIR, PARTITION_VIEWS and TRIAL_DIR set, as the
# Makefile sets them for a stage; it reads build/tabor_pba/eco.odb and its
# extraction and writes only into TRIAL_DIR.
source flow/tabor_pba_backend.tcl
source flow/tabor_pba_eco.tcl
source flow/fill.tcl
source flow/corners.tcl
set out $::env(TRIAL_DIR)
set_thread_count 4
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db build/tabor_pba/eco.odb
set ::clock_tree_built 1
read_constraints func
free_scan_ports
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
foreach c {ss ff} { read_spef -corner $c build/tabor_pba/eco.spef }
report_corner_slack "trial: before"
puts "trial: have routes [grt::have_routes]"
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set sig [dict create]
foreach net [$block getNets] { if {![$net isSpecial]} { dict set sig [$net getName] [llength [$net getITerms]]:[join [lsort [lmap t [$net getITerms] {[$t getInst] getName}]] ,] } }
remove_fillers
global_route -start_incremental
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
set_dont_use $hold_delay_cells
set locked {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { incr added } elseif {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters $name] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
puts "trial: $added cells added"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -allow_congestion
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set s [llength [$net getITerms]]:[join [lsort [lmap t [$net getITerms] {[$t getInst] getName}]] ,]
  if {![dict exists $sig $name] || [dict get $sig $name] ne $s} {
    set w [$net getWire]; if {$w ne "NULL"} { odb::dbWire_destroy $w }
    incr changed
  }
}
puts "trial: $changed nets changed"
set_routing_layers -signal $min_layer-$max_layer
set t0 [clock seconds]
detailed_route -output_drc $out/drc.rpt -droute_end_iter 20 -verbose 1
puts "trial: detailed route [expr {[clock seconds]-$t0}] s"
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/hold_inc.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/hold_inc.spef
foreach c {ss ff} { read_spef -corner $c $out/hold_inc.spef }
report_corner_slack "trial: after"
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end
