# Top settings

source flow/asap7.tcl
source flow/outline.tcl
set top tabor_pba

# Outline
set core_margin_x 0.864
set core_margin_y 0.54
set width_step 0.432
set track_step 0.048

# Routing
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Views of the hardened partition: those of the routed partition, or for an
# early top with PARTITION_VIEWS=placed the abstract of the placed one, or
# with PARTITION_VIEWS=cts the views of the partition after its clock tree
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/pba_partition"}]
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "final"}]
if {$partition_views eq "placed"} {
  set block_lefs [list $partition_dir/pba_partition.lef]
  set block_libs [list $partition_dir/pba_partition_placed_ss.lib]
  set block_fast_libs [list $partition_dir/pba_partition_placed_ff.lib]
} elseif {$partition_views eq "cts"} {
  set block_lefs [list $partition_dir/cts_views/final.lef]
  set block_libs [list $partition_dir/cts_views/pba_partition_ss.lib]
  set block_fast_libs [list $partition_dir/cts_views/pba_partition_ff.lib]
} else {
  set block_lefs [list $partition_dir/final.lef]
  set block_libs [list $partition_dir/pba_partition_ss.lib]
  set block_fast_libs [list $partition_dir/pba_partition_ff.lib]
}

# Macros by role: master, owning unit, count and orientation
set macro_roles {
  partition     {master pba_partition   unit {}             count 4 orient R0}
  query_staging {master fakeram_256x128 unit tile_sequencer count 2 orient MY}
  gate_staging  {master fakeram_256x128 unit egress         count 2 orient R0}
}

# Keep-out around every macro, wider on an SRAM pin edge for hold buffers
set macro_halo 1.08
set macro_pin_halo 4.32
# Gap between the stacked staging SRAMs. Abutted, the lowest read_data pin of
# the upper SRAM had its M4 access against the lower one (run r25).
set macro_stack_gap 1.152

# Pins by side, with the APB port above the west strip and the other test
# pins above the east strip
set pin_groups {
  stream_in  west  {clk rst_n pair_* token_*}
  stream_out east  {out_*}
  apb        north {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  test       north {test_mode scan_enable scan_clock_select scan_in*}
}

# Each partition's shift clock pin stands on the north edge above its clock
# mux (the span is set in flow/tabor_pba_floorplan.tcl), so that the four
# shift clocks take alike wires to their partitions. Above the east strip,
# with the other test pins, scan_clk0 crossed the die to partition 0: the
# partitions' earliest shift clock arrivals at SS were 776.4, 579.3, 532.3
# and 420.9 ps, which left 801.9 ps between the edges of partitions 0 and 1
# against the stagger's 1 ns (run r71, on the r67 top).
foreach partition {0 1 2 3} {
  lappend pin_groups shift_clock$partition north [list scan_clk$partition]
}
# How far west of its partition a shift clock pin's span begins, in um: the
# clock mux's origin stands 2.7 um west of the partition (run r67)
set shift_clock_pin_reach 4.5

# Chain c ends in partition c/4, so its scan_out pin stands above that
# partition, next to the partition's own scan pins
foreach partition {0 1 2 3} {
  set names {}
  foreach segment {0 1 2 3} {
    lappend names "scan_out\[[expr {4 * $partition + $segment}]\]"
  }
  lappend pin_groups chain_out$partition north $names
}
set pin_spacing_tracks 2

# Power grid from the bumps: M9 in bands of four straps, VDD and VSS in
# turn, one band under each column of bumps on the 50 um pitch, M8 at an
# eighth of it, M7 and M6 sparse to leave their tracks for the buses, M5 in
# the strips and channels. The deck allows M8 and M9 straps of 2 um at most.
# Fed at the bumps, the stock single M9 and M8 straps dropped 2.99% at the
# partitions' supply pins against the top's 1.8% (run r45); pairs of M9
# straps under each net's own bump columns and the dense M8 dropped 1.40%.
set grid_pin_layers {M9}
set rail_width 0.018
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.976 offset 1.5}
  M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
  M7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
  M8 {width 2.0 spacing 1.125 pitch 6.25 offset 10.0}
  M9 {width 2.0 spacing 2.5 pitch 50.0 offset 3.85}
  M9 {width 2.0 spacing 2.5 pitch 50.0 offset 12.85}
}
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
set macro_grids {
  sram      {cells {fakeram_256x128} connect {M4 M5}}
  partition {cells {pba_partition} connect {M5 M6}}
}

# Bumps on one 50 um array, VDD and VSS alternating in both directions, each
# with a 16 um pad over its net's straps in an M9 band
set bump_layers {M9 M8}
set bump_pitch 50.0
set bump_size 16.0

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
# Each partition's clock mux stands in the channel west of its partition's
# clock pin, this far from the pin in dbu
set held_cells {}
foreach partition {0 1 2 3} {
  lappend held_cells "g_partition_clock\\\[$partition\\\].u_partition_clock_mux." [list u_partition$partition clk]
}
set held_cell_offset 2000
# The credit counter of the egress answers out_ready: anchored beside it
# during global placement (flow/place.tcl), this far inside the core's east
# edge in dbu. The grant registers stay free, since they also drive the
# grant return stages in the west (anchored with the counter, they put
# -86.5 ps on that path after the tree, run r53).
set anchored_cells {u_egress.credits* out_ready}
set anchor_offset 8000
set tap_distance 25
set place_density 0.62
# Routability-driven placement doubles the run time, and global routing
# judges congestion later in the flow
set place_options {-timing_driven}
