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

