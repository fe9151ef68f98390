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

# Time the scan paths too. The flow leaves the scan enable free, so shift
# paths get hold repair at the core clock, while sign-off holds the enable in
# each mode.
foreach port $scan_free_ports {
  unset_case_analysis [get_ports $port]
}

# Estimate clock wires on M5, whose resistance the tree mostly sees
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net while the tree is built. The
# tree builder would otherwise put them on its macro tree with the clock
# gates, balanced early against the registers (run r09).
set sram_clock_pin clk
set flop_pattern {[DS]DF*_ASAP7_75t_*}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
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
  # Walk up through the tree's buffers to the clock port; a clock gate or
  # other cell on the way makes the branch gated
  global clock_buffers clock_root_buffer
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
    set master [[$inst getMaster] getName]
    if {$master ni $clock_buffers && $master ne $clock_root_buffer} {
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

# Legalize the tree's buffers
detailed_placement
progress "clock tree legalization"

# Take the port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints func
foreach port $scan_free_ports {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_corner_slack "cts before repair"

# Repair slew and capacitance of the new nets, then setup and hold. Hold keeps
# a margin for flat timing, which reads hold inside a block a few ps worse.
repair_design
repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin 10
repair_hold_within_budget cts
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
