# Power grid

source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# Read the floorplan
read_kit_views $block_lefs $block_libs
read_db $out/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macro grids
foreach {name grid} $macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells [dict get $grid cells] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid $name -layers [dict get $grid connect]
}

# Resistance for the layers that the kit leaves without
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Build the grid, which placement checks once every cell sits on it
pdngen

# List the bumps as the grid's supply points for sign-off. A bump stands
# where a net's straps on the two bump layers cross, and feeds each strap of
# the net on the upper layer under its pad. Bumps take every strap, or group
# of straps, at the bump pitch, the ground's half a pitch on from the power's.
proc bump_groups {positions grouped half_step} {
  global bump_pitch bump_size
  set groups {}
  foreach position [lsort -real -unique $positions] {
    if {$grouped && [llength $groups] > 0 && $position - [lindex $groups end end] < $bump_size / 2} {
      lset groups end [concat [lindex $groups end] $position]
    } else {
      lappend groups [list $position]
    }
  }
  if {[llength $groups] < 2} {
    return $groups
  }
  set step [expr {max(1, round($bump_pitch / ([lindex $groups 1 0] - [lindex $groups 0 0])))}]
  set taken {}
  for {set index [expr {$half_step ? $step / 2 : 0}]} {$index < [llength $groups]} {incr index $step} {
    lappend taken [lindex $groups $index]
  }
  return $taken
}
if {[llength $bump_layers]} {
  lassign $bump_layers vertical_layer horizontal_layer
  set bumps [open $out/bumps.txt w]
  foreach net {VDD VSS} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq $vertical_layer} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {$layer eq $horizontal_layer} {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
    }
    set half_step [expr {$net eq "VSS"}]
    foreach column_group [bump_groups $columns 1 $half_step] {
      foreach row_group [bump_groups $rows 0 $half_step] {
        foreach x $column_group {
          foreach y $row_group {
            puts $bumps [format "%s %s %.3f %.3f" $net $vertical_layer $x $y]
          }
        }
      }
    }
  }
  close $bumps
  puts "power_grid: bumps listed in $out/bumps.txt"
}

# Write the checkpoint
write_db $out/power_grid.odb
