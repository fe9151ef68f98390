# Scan stitching and clock tree

source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads
set start [clock seconds]

# Report each step with its run time
proc progress {step} {
  global start
  puts "cts: $step after [expr {[clock seconds] - $start}] s"
}

# Read the placed design at both corners
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db $out/place.odb
read_constraints func
source $rc_script
set_dont_use $dont_use
# The kit bars every cell of less than unit drive, the delay cells too. Hold
# repair may use the level's listed delay cells.
if {[llength $hold_delay_cells] > 0} {
  unset_dont_use $hold_delay_cells
}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Stitch the chains by location. The top counts each partition's segments
# from the partition's own chain report.
set ::scan_report $out/scan_chains.txt
if {$scan_partition_report ne ""} {
  set ::scan_partition_lengths {}
  set report [open $scan_partition_report]
  gets $report
  while {[gets $report line] >= 0} {
    lappend ::scan_partition_lengths [lindex $line 1]
  }
  close $report
}
source flow/scan_stitch.tcl
progress "scan stitching"

# Time the scan paths too (flow/corners.tcl)
free_scan_ports

# Estimate clock wires on M5, whose resistance the tree mostly sees
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net while the tree is built. The
# tree builder would otherwise put them on its macro tree with the clock
# gates, balanced early against the registers (run r09).
set sram_clock_pin clk
set flop_pattern {[DS]DF*_ASAP7_75t_*}
set clock_gate_pattern {ICG*_ASAP7_75t_*}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# Take the level's early clock pins off the clock net too (at the top, each
# partition's clock mux), to hang them on the tree at the arrival that the
# partition's insertion delay asks for
set early_pins {}
foreach {inst_name pin_name} $early_clock_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cts: no early clock cell $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  lappend early_pins $pin
  $pin disconnect
}

# Copy clock inverters to their loads, then build the tree with the level's
# options
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -root_buf $clock_root_buffer \
  -buf_list $clock_buffers {*}$clock_tree_options
progress "clock tree"

# Hang each SRAM on the nearest leaf net of the ungated register tree, so
# that it is clocked with the registers around it
proc ungated_leaf {inst} {
  # Walk up through buffers (the tree's, and those that its wire repair
  # adds) to the clock port; a clock gate or other cell on the way makes the
  # branch gated
  while {1} {
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated_leaf $inst]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set flops 0
  set others 0
  foreach term [$net getITerms] {
    if {$term eq $output} {
      continue
    }
    if {[string match $flop_pattern [[[$term getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0} {
    lappend leaves [$inst getLocation] $net
  }
}
if {[llength $sram_clock_pins] > 0 && [llength $leaves] == 0} {
  error "cts: no ungated register leaf net to hang the SRAMs on"
}
foreach {pin old_net} $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach {location net} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" [[$pin getInst] getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}

# Clock arrival at SS on a pin, in ps
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean clock arrival at the register clock pins below a net, walking down
# through buffers
proc mean_register_arrival {net} {
  global flop_pattern
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match $flop_pattern $master]} {
        set sum [expr {$sum + [clock_arrival [$inst getName]/[[$term getMTerm] getName]]}]
        incr count
      } elseif {[string match BUF* $master] && [$inst getFirstOutput] ne "NULL" &&
                [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $sum $count]
}

# The latest register arrival that a partition's view gives on its clock pin
# as a max_clock_tree_path arc
proc partition_insertion_delay {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> delay]} {
    error "cts: no max_clock_tree_path arc in $lib"
  }
  return $delay
}

# Reconnect a clock pin to the ungated tree net within reach whose arrival,
# with the wire to the pin counted at the level's rate, is nearest the target
proc hang_by_arrival {pin target reach} {
  global candidates early_wire_ps_per_um
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost inf
  foreach {location net arrival} $candidates {
    lassign $location x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > $reach} {
      continue
    }
    set cost [expr {abs($arrival + $distance * $early_wire_ps_per_um - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts: no ungated tree net within $reach um of [[$pin getInst] getName], left as built"
    return 0
  }
  $pin disconnect
  $pin connect $best
  puts [format "cts: %s on %s, arrival %.1f ps for a target of %.1f ps, %.1f um away" \
    [[$pin getInst] getName] [$best getName] $best_arrival $target $best_distance]
  return 1
}

# Arrivals on the built tree, and the free registers' mean arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc free_register_arrival {} {
  global leaves
  set sum 0.0
  set count 0
  foreach {location net} $leaves {
    lassign [mean_register_arrival $net] leaf_sum leaf_count
    set sum [expr {$sum + $leaf_sum}]
    incr count $leaf_count
  }
  return [expr {$sum / $count}]
}
set register_arrival [free_register_arrival]
puts [format "cts: free registers' mean arrival %.1f ps" $register_arrival]

# Candidate nets: the outputs of the ungated tree's buffers. Moved pins slow
# the subtree below their net (twelve clock gates on one net made it 50 ps
# slower in the r14 trials), but capping them at two or four a net left twice
# the hold misses, so there is no cap.
proc tree_candidates {} {
  global block
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![ungated_leaf $inst]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clknet* [[$output getNet] getName]]} {
      continue
    }
    set net [$output getNet]
    lappend candidates [$inst getLocation] $net [clock_arrival [$inst getName]/[[$output getMTerm] getName]]
  }
  return $candidates
}
set candidates [tree_candidates]

# The tree builder hangs each clock gate at the leaves, and its own subtree
# then clocks the gated registers about 200 ps after the free ones (run r14).
# Move each gate up the tree by its subtree's latency, to the earliest net
# within reach if none is early enough.
set gates_moved 0
set moved_gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      ![ungated_leaf [$driver getInst]]} {
    continue
  }
  lassign [mean_register_arrival [[$inst findITerm GCLK] getNet]] gated_sum gated_count
  if {$gated_count == 0} {
    continue
  }
  set gate_arrival [clock_arrival [$inst getName]/CLK]
  set subtree [expr {$gated_sum / $gated_count - $gate_arrival}]
  set target [expr {$register_arrival - $subtree}]
  if {$gate_arrival - $target > $gate_move_threshold_ps} {
    if {[hang_by_arrival $clock_pin $target $gate_reach_um]} {
      lappend moved_gates $clock_pin $target
    }
    incr gates_moved
  }
}
puts "cts: $gates_moved clock gates moved up the tree"

# A level that names a gate clock buffer gives the moved gates of each tree
# net a buffer of their own (flow/cts_gates.tcl)
set gate_buffers {}
if {[info exists gate_clock_buffer] && $gate_clock_buffer ne "" && [llength $moved_gates] > 0} {
  source flow/cts_gates.tcl
  set gate_buffers [hang_gate_buffers $moved_gates]
}

# Hang each early clock pin (at the top, each partition's clock mux) where
# the registers' mean arrival less the partition's insertion delay falls, so
# that the partition's registers are clocked with the top's
if {[llength $early_pins] > 0} {
  set insertion [partition_insertion_delay [lindex $block_libs 0]]
  set target [expr {$register_arrival - $insertion}]
  puts [format "cts: partition insertion delay %.1f ps, target %.1f ps" $insertion $target]
  foreach pin $early_pins {
    hang_by_arrival $pin $target inf
  }
}

# A level that names port register ports gives their registers clock
# buffers of their own (flow/cts_ports.tcl)
set port_buffers {}
if {[llength $port_register_ports] > 0} {
  source flow/cts_ports.tcl
  set port_buffers [hang_port_buffers]
}

# Buffer the long wires to the moved and hung pins, which ran up to 410 um
# across the top unbuffered in the r14 top trial (setup -2,382 ps). The
# repair needs the estimate of the changed nets.
if {$gates_moved > 0 || [llength $early_pins] > 0 || [llength $port_buffers] > 0} {
  estimate_parasitics -placement
  repair_clock_nets
}
if {[llength $port_buffers] > 0} {
  hang_port_buffers_again $port_buffers
}

# Legalize the tree's buffers
detailed_placement
progress "clock tree legalization"

# Report the port registers' spread of arrivals, and the gated registers'
if {[llength $port_buffers] > 0} {
  report_port_spread $port_buffers
}
if {[llength $gate_buffers] > 0} {
  report_gate_spread $gate_buffers
}

# Take the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints func
free_scan_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_corner_slack "cts before repair"

# Repair slew and capacitance of the new nets, then setup and hold. Hold keeps
# a margin for flat timing, which reads hold inside a block a few ps worse.
# A level that has no ECO repair buffers its bare ports here (flow/corners.tcl)
if {[info exists cts_port_buffer] && $cts_port_buffer ne ""} {
  puts "cts: [buffer_ports $cts_port_buffer cts $cts_buffered_ports] ports buffered"
  # The port buffers' output nets need estimates before repair sees them:
  # without this the scan-enable buffer kept all 16,355 loads (190 ns of
  # slew at SS) and the repair at global route, which routes each new buffer
  # at once, did not finish on that net (runs r54 and r56)
  estimate_parasitics -placement
}
repair_design
report_design_rule_counts "cts after design repair"
repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin 10
repair_hold_within_budget cts
if {[info exists hold_mend_cells]} {
  puts "cts: [mend_hold cts -placement] delay cells mend hold"
}
progress "repair"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
progress "detailed placement"

# Report both corners
estimate_parasitics -placement
report_corner_slack "cts"
report_corner_timing $out/cts_timing.rpt
report_clock_skew -digits 1

# Write the checkpoint and the stitched netlist
report_design_area
write_db $out/cts.odb
write_verilog $out/cts.v
