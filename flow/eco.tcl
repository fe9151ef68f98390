# Timing ECO on the routed design: repair on extracted parasitics, then
# route only what the repair touched

source flow/$::env(LEVEL)_backend.tcl
source flow/fill.tcl
source flow/corners.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
set start [clock seconds]

# Report each step with its run time
proc progress {step} {
  global start
  puts "eco: $step after [expr {[clock seconds] - $start}] s"
}

# A level without ECO repairs passes the routed design on unchanged, without
# reading any views; the final stage extracts and reports it
if {[llength $eco_repairs] == 0} {
  file copy -force $out/route.odb $out/eco.odb
  puts "eco: no repairs at this level, routed design passed on"
  exit
}

# Read the routed design at both corners, with the scan enable free as in
# the tree stage
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints func
free_scan_ports
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use
if {[llength $hold_delay_cells] > 0} {
  unset_dont_use $hold_delay_cells
}
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco: the database holds no global routes"
}

# Extract with the kit's rules, as the final stage does
proc extract {} {
  global platform_dir out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/eco.spef
  }
}
extract
report_corner_slack "eco before repair"
progress "extraction"

# A net's signature: its pins with their cells' masters and placements
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair slew and capacitance, setup, then hold within the level's budget,
# on extracted parasitics, in the steps that the level allows
remove_fillers
global_route -start_incremental
if {"design" in $eco_repairs} {
  repair_design
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin 0
}
if {"hold" in $eco_repairs} {
  repair_hold_within_budget eco
}
detailed_placement
check_placement -verbose
progress "repair"

# Take the wires off every net whose pins changed, so that both routers redo it
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt

# Route the changed nets, fill again and reconnect the supplies
if {$changed > 0} {
  set_routing_layers -signal $min_layer-$max_layer
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $detail_route_passes -verbose 1
  progress "detailed route"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the router's violations
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set report [open $out/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco: $violations violations after the last pass"

# Report on the new extraction
extract
report_corner_slack "eco"

write_db $out/eco.odb
