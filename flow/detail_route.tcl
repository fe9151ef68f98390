# Detailed routing and fill

source flow/$::env(LEVEL)_backend.tcl
source flow/fill.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
set start [clock seconds]

# Read the globally routed design with its guides
read_kit_views $block_lefs $block_libs
read_db $out/global_route.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# Route, writing the violations every few passes
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $detail_route_passes -verbose 1
puts "detail_route: routed after [expr {[clock seconds] - $start}] s"

# Write the routed design at once, so that a later failure keeps it (run r18
# lost a routing of 1 h 42 min to a filler error), then fill the rows,
# reconnect the supplies and write the checkpoint again before the checks
write_db $out/route.odb
filler_placement $fill_cells
global_connect
write_db $out/route.odb

# Count the router's violations
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "detail_route: $violations violations after the last pass"

# Check the placement and supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
