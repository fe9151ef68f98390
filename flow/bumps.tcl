# Bump array
# One array on the bump pitch serves both nets, which alternate like the
# squares of a checkerboard. Each bump column stands over a band of straps on
# the upper bump layer that holds both nets under one pad, and each bump row
# over the lower layer's straps of its net nearest the row. A bump feeds
# every strap of its net in its column's band.
lassign $bump_layers vertical_layer horizontal_layer

# Collect the straps of each net on the two bump layers
set columns {}
foreach net {VDD VSS} {
  set rows($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq $vertical_layer} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $net]
      } elseif {$layer eq $horizontal_layer} {
        lappend rows($net) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set rows($net) [lsort -real -unique $rows($net)]
}

# Group the upper layer's straps into bands no wider than a pad
set bands {}
foreach strap [lsort -real -index 0 -unique $columns] {
  if {[llength $bands] > 0 && [lindex $strap 0] - [lindex $bands end 0 0] <= $bump_size} {
    lset bands end [concat [lindex $bands end] [list $strap]]
  } else {
    lappend bands [list $strap]
  }
}
set band_nets {}
foreach band $bands {
  set nets [lsort -unique [lmap strap $band {lindex $strap 1}]]
  if {$nets ne {VDD VSS}} {
    error "bumps: the $vertical_layer band at [lindex $band 0 0] um holds only $nets"
  }
}
set band_pitch [expr {[lindex $bands 1 0 0] - [lindex $bands 0 0 0]}]
if {abs($band_pitch - $bump_pitch) > 0.01} {
  error "bumps: $vertical_layer bands stand $band_pitch um apart, not on the $bump_pitch um bump pitch"
}

# Place the rows on the bump pitch, centred on the die
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set row_count [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_row [expr {[$die yMin] / double($dbu) + ($die_height - ($row_count - 1) * $bump_pitch) / 2.0}]

# List each bump's feed points, the net's straps under its pad
proc nearest {positions target} {
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return $best
}
set bumps [open $out/bumps.txt w]
set counts {VDD 0 VSS 0}
for {set column 0} {$column < [llength $bands]} {incr column} {
  for {set row 0} {$row < $row_count} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set y [nearest $rows($net) [expr {$first_row + $row * $bump_pitch}]]
    if {abs($y - ($first_row + $row * $bump_pitch)) > $bump_size / 2.0} {
      error "bumps: no $net $horizontal_layer strap under the pad of row $row"
    }
    foreach strap [lindex $bands $column] {
      lassign $strap x strap_net
      if {$strap_net eq $net} {
        puts $bumps [format "%s %s %.3f %.3f" $net $vertical_layer $x $y]
      }
    }
    dict incr counts $net
  }
}
close $bumps
puts "power_grid: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps on a $bump_pitch um array\
  ([llength $bands] columns, $row_count rows), listed in $out/bumps.txt"
