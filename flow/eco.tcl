# Timing ECO on the routed design: repair on extracted parasitics, then
# route only what the repair touched

source flow/$::env(LEVEL)_backend.tcl
source flow/$::env(LEVEL)_eco.tcl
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

# Each instance's master before repair, so that only new and resized cells
# move in legalisation
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# An input port that meets logic directly gets a buffer next to it. The
# flow buffers no ports itself, and repair buffers only the nets that need
# it, so a few ports reach the routed design unbuffered.
proc buffer_input_ports {cell} {
  global block
  set added 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    # Clock ports stay as they are: the tree begins there
    if {[$port getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$master isBlock] && ![string match "BUF*" [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set box [$port getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
        -buffer_name "eco_port_[incr added]"
      puts "eco: input port [$port getName] buffered"
    }
  }
  return $added
}

# Legalise the cells that a repair added or changed, with every other cell
# locked in place
proc legalise_changes {masters} {
  global block
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[$inst getPlacementStatus] eq "PLACED"
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked, $added cells added"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repair in the steps that the level allows, on extracted parasitics:
# port buffers, slew and capacitance, setup, then hold within the level's
# budget. The hold delay cells are freed for the hold step alone: the nets
# that a repair creates have no extracted parasitics, so the slew repair
# took them for buffers of long wires (run r39: 40 fF on an HB1xp67).
remove_fillers
global_route -start_incremental
if {"ports" in $eco_repairs} {
  puts "eco: [buffer_input_ports $eco_port_buffer] input ports buffered"
}
if {"design" in $eco_repairs} {
  repair_design
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin $eco_setup_margin
}
if {"hold" in $eco_repairs} {
  if {[llength $hold_delay_cells] > 0} {
    unset_dont_use $hold_delay_cells
  }
  repair_hold_within_budget eco
  set_dont_use $hold_delay_cells
}
progress "repair"
legalise_changes $masters
progress "legalisation"

# Route the new and changed nets globally, letting them pass congested
# cells rather than ripping up the nets there
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco.rpt

# Repair slew and capacitance once more on the global routes, which the new
# nets lack in the extraction. The repair passes over nets that case analysis
# holds constant, so the level's test controls are freed for this step alone
# (run r39: 5.3 ns on the test_mode net).
if {"design" in $eco_repairs} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  dict for {port value} $eco_slew_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  dict for {port value} $eco_slew_free_ports {
    set_case_analysis $value [get_ports $port]
  }
  legalise_changes $masters
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_eco.rpt
  progress "second slew repair"
}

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

# With the scope "all", take the wires off every net and route the whole
# design again from the guides
if {$eco_route_scope eq "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: every signal wire taken off"
} elseif {$eco_route_scope ne "changed"} {
  error "eco: unknown route scope $eco_route_scope"
}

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
