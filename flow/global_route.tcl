# Global routing and repair

source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
set start [clock seconds]

# Report each step with its run time
proc progress {step} {
  global start
  puts "global_route: $step after [expr {[clock seconds] - $start}] s"
}

# Read the design with its tree
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints func
free_scan_ports
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set block [ord::get_db_block]

# A net that reaches this stage over its limits is repaired on placement
# estimates first: repair with global-route parasitics routes each new
# buffer's nets at once, and on a net with thousands of loads it did not
# finish (runs r54 and r56)
estimate_parasitics -placement
report_design_rule_counts "global route, placement estimates"
if {"design" in $global_route_repairs && [sta::max_slew_violation_count] > 0} {
  repair_design
  report_design_rule_counts "global route, placement estimates after repair"
  detailed_placement
}

# Route with the layer adjustments of this level
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose {*}$global_route_options \
  -congestion_report_file $out/congestion.rpt
set route_log [utl::teeStringEnd]
progress "global route"

# Record the total overflow from the router's final congestion table
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  error "global_route: no total overflow in the router's report"
}
puts "global_route: overflow $overflow"

# Repair with global-route parasitics, in the steps that the level allows.
# Each buffer that repair adds reroutes its nets at once, which on the
# partition kept hold repair running for most of an hour, so there hold
# rests on the repair after the tree.
estimate_parasitics -global_routing
report_corner_slack "global route before repair"
report_design_rule_counts "global route before repair"
if {"design" in $global_route_repairs} {
  # A level may ask for slew and capacitance margin here, for what the
  # detailed routes add to the estimates
  set margin [expr {[info exists global_route_slew_margin] ? $global_route_slew_margin : 0}]
  repair_design -slew_margin $margin -cap_margin $margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
  estimate_parasitics -global_routing
}
if {"setup" in $global_route_repairs} {
  repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin 5
}
if {"hold" in $global_route_repairs} {
  repair_hold_within_budget global_route
}
if {[llength $global_route_repairs] > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
}
progress "repair"

# Report both corners
estimate_parasitics -global_routing
report_corner_slack "global route"
report_design_rule_counts "global route"
report_corner_timing $out/global_route_timing.rpt
check_placement -verbose

# Write the checkpoint with its guides
write_db $out/global_route.odb
write_guides $out/global_route.guide
