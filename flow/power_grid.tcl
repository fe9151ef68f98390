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

# List the bumps as the grid's supply points for sign-off, on levels that
# have bumps
if {[llength $bump_layers]} {
  source flow/bumps.tcl
}

# Write the checkpoint
write_db $out/power_grid.odb
