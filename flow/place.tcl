# Placement

source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# Read the grid and the functional constraints
read_kit_views $block_lefs $block_libs
read_db $out/power_grid.odb
read_constraints func
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]
set start [clock seconds]

# Report each step with its run time
proc progress {step} {
  global start
  puts "place: $step after [expr {[clock seconds] - $start}] s"
}

# Check that every macro is placed, inside the die and clear of the others
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "place: macro [$inst getName] is unplaced or outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros placed legally"

# Swap every flop for its scan twin, so placement sizes the scan netlist.
# The chains are stitched after the clock tree.
source flow/scan_swap.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
global_connect
progress "taps"

# Anchor the registers that the level ties to a port beside that port,
# fixed while global placement runs, so that the logic between them and the
# port is placed near it. The top's credit counter and grant registers
# answer out_ready on the east edge, and a placement that put them 500 um
# away lost 200 ps of setup there (run r49). They stand in a column along
# the port's edge, one row each, and are legalized with the rest.
set anchored {}
if {[info exists anchored_cells]} {
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set row_y [lindex [$row getOrigin] 1]
  set row_x [lindex [$row getOrigin] 0]
  set core [$block getCoreArea]
  foreach {pattern port_name} $anchored_cells {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
      error "place: no port $port_name to anchor $pattern"
    }
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set insts {}
    foreach inst [$block getInsts] {
      foreach glob $pattern {
        if {[string match $glob [$inst getName]]} {
          lappend insts $inst
          break
        }
      }
    }
    if {[llength $insts] == 0} {
      error "place: no cell matches $pattern"
    }
    # A column inward of the port, centred on it, on the rows and sites
    set x [expr {$port_x > ([$core xMin] + [$core xMax]) / 2 ? [$core xMax] - $anchor_offset : [$core xMin] + $anchor_offset}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set y [expr {$port_y - [llength $insts] * $row_height / 2}]
    set y [expr {$row_y + (($y - $row_y) / $row_height) * $row_height}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
      incr y $row_height
    }
    puts "place: [llength $insts] cells of [join $pattern {, }] anchored beside port $port_name"
  }
}

# Global placement
global_placement -density $place_density {*}$place_options
progress "global placement"
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# Move the cells that the level ties to a macro pin next to that pin, ahead
# of repair and legalization. The clock muxes of the partitions go beside each
# partition's clock pin, because the net from a mux to its one sink gets no
# buffers from the tree builder.
if {[info exists held_cells]} {
  foreach {prefix target} $held_cells {
    lassign $target target_inst target_pin
    lassign [[[$block findInst $target_inst] findITerm $target_pin] getAvgXY] found pin_x pin_y
    if {!$found} {
      error "place: no location for $target_inst/$target_pin"
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
        $inst setLocation [expr {$pin_x - $held_cell_offset - [[$inst getMaster] getWidth]}] $pin_y
        incr moved
      }
    }
    if {$moved == 0} {
      error "place: no cell named $prefix*"
    }
    puts "place: $moved cells of $prefix moved beside $target_inst/$target_pin"
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
progress "repair"

# Repair setup at the slow corner. SLVT swaps are allowed here and counted
# against their share below.
repair_timing -setup -skip_pin_swap -max_passes 5 -setup_margin 10
progress "setup repair"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
progress "detailed placement"

# Check the supplies of every placed cell
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that every endpoint is constrained
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_issues [utl::teeStringEnd]
if {[string trim $setup_issues] ne ""} {
  error "place: check_setup found unconstrained or unclocked logic"
}

# Timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Share of SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match $slvt_pattern [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_pct]
if {$slvt_pct > $slvt_limit_pct} {
  error "place: SLVT share above $slvt_limit_pct%"
}

# Write the checkpoint
report_design_area
write_db $out/place.odb
write_def $out/place.def
