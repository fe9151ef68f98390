# Top outline, partitions and staging SRAMs

# Size the outline from the partition row at the fixed aspect ratio
set partitions [macros_with_role partition]
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
set die_height [expr {$partition_height + 2 * $partition_margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set west_strip_width [snap [expr {($die_width - $row_width) / 2}] $width_step]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, strips %.3f and %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel_width $west_strip_width \
  [expr {$die_width - $row_width - $west_strip_width}]]
if {$west_strip_width < $min_strip_width} {
  error "floorplan: strips of $west_strip_width um are narrower than $min_strip_width um"
}
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
  [expr {$die_height - $core_margin_y}]]
set west $core_margin_x
set east [expr {$die_width - $core_margin_x}]
set south $core_margin_y

# Partitions in one row, west to east
set x $west_strip_width
set partition_spans {}
foreach partition $partitions {
  place_at $partition $x $partition_margin [dict get $macro_roles partition orient]
  lappend partition_spans $x-[expr {$x + $partition_width}]
  set x [expr {$x + $partition_width + $channel_width}]
}

# Query staging stacked in the south-west corner, gate staging in the south-east
set query [macros_with_role query_staging]
lassign [macro_size [lindex $query 0]] sram_width sram_height
set bottom [snap_up $south $track_step]
set orient [dict get $macro_roles query_staging orient]
place_at [lindex $query 0] $west $bottom $orient
place_at [lindex $query 1] $west [expr {$bottom + $sram_height + $macro_stack_gap}] $orient
set gate [macros_with_role gate_staging]
set orient [dict get $macro_roles gate_staging orient]
place_at [lindex $gate 0] [expr {$east - $sram_width}] $bottom $orient
place_at [lindex $gate 1] [expr {$east - $sram_width}] [expr {$bottom + $sram_height + $macro_stack_gap}] $orient

# Stream pins above the staging SRAMs, APB and test pins above the strips
set stack_top [expr {$bottom + 2 * $sram_height + $macro_stack_gap + $macro_halo}]
set pin_spans [dict create \
  stream_in $stack_top-$die_height \
  stream_out $stack_top-$die_height \
  apb 0-[expr {$west_strip_width - $macro_halo}] \
  test [expr {$x - $channel_width + $macro_halo}]-$die_width]
foreach partition {0 1 2 3} span $partition_spans {
  dict set pin_spans chain_out$partition $span
  # The shift clock pin over the channel west of the partition, where its
  # clock mux stands beside the partition's clock pin (flow/place.tcl)
  set partition_west [lindex [split $span -] 0]
  dict set pin_spans shift_clock$partition [expr {$partition_west - $shift_clock_pin_reach}]-[expr {$partition_west - $macro_halo}]
}
set pin_exclusions {}
