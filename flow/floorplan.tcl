# Floorplan

source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# Read the netlist
read_kit_views $block_lefs $block_libs
read_verilog $out/synth.v
link_design $top
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Drop the synthesis buffers before the core is sized, because placement
# removes them anyway and buffers only what the layout needs
remove_buffers

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, cells %.1f um2, macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

# Find each macro's unit from the synthesis hierarchy
set unit_of {}
set hierarchy [open $out/hierarchy.txt]
while {[gets $hierarchy line] >= 0} {
  lassign $line path type
  if {[string first . $path] < 0} {
    dict set unit_of $path $type
  }
}
close $hierarchy

# Macro helpers for the level's outline script
proc macros_with_role {role} {
  global block macro_roles unit_of
  set master [dict get $macro_roles $role master]
  set unit [dict get $macro_roles $role unit]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [$inst getName]
    set scope [lindex [split $name .] 0]
    if {$unit eq "" ? [string first . $name] < 0 :
        [dict exists $unit_of $scope] && [dict get $unit_of $scope] eq $unit} {
      lappend found $inst
    }
  }
  set expected [dict get $macro_roles $role count]
  if {[llength $found] != $expected} {
    error "floorplan: found [llength $found] $role macros ($master in $unit), expected $expected"
  }
  return [sort_by_name $found]
}

proc sort_by_name {insts} {
  global block
  set sorted {}
  foreach name [lsort -dictionary [lmap inst $insts {$inst getName}]] {
    lappend sorted [$block findInst $name]
  }
  return $sorted
}

proc place_at {inst x y orient} {
  set master [$inst getMaster]
  puts [format "floorplan: %s %s at %.3f %.3f %s" [$master getName] [$inst getName] $x $y $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

source flow/${top}_floorplan.tcl

# Tracks
source $platform_dir/openRoad/make_tracks.tcl

# Keep rows clear of every macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep global placement off each SRAM pin edge, leaving the space for the
# hold buffers that repair will put on the SRAM inputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - round($macro_pin_halo * $dbu)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + round($macro_pin_halo * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Pins by side
set sides {west left east right north top south bottom}
foreach {group side patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region [dict get $sides $side]:[dict get $pin_spans $group]
}
# Keep north and south pins off the straps of their own layer, which the grid
# extends to the die edge. In run r19 a scan pin sat inside a VDD strap, so
# sign-off's LVS found a short and the router a spacing error.
if {[dict exists $grid_straps $pin_layer_vertical]} {
  set strap [dict get $grid_straps $pin_layer_vertical]
  set strap_width [dict get $strap width]
  set strap_pair [expr {2 * $strap_width + [dict get $strap spacing]}]
  set strap_clearance [expr {2 * $track_step}]
  set core [$block getCoreArea]
  set core_west [expr {double([$core xMin]) / $dbu}]
  set core_east [expr {double([$core xMax]) / $dbu}]
  set strap_x [expr {$core_west + [dict get $strap offset] - $strap_width / 2}]
  while {$strap_x < $core_east} {
    foreach edge {top bottom} {
      lappend pin_exclusions -exclude [format "%s:%.3f-%.3f" $edge \
        [expr {$strap_x - $strap_clearance}] [expr {$strap_x + $strap_pair + $strap_clearance}]]
    }
    set strap_x [expr {$strap_x + [dict get $strap pitch]}]
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$pin_exclusions

# Write the checkpoint
report_design_area
write_db $out/floorplan.odb
