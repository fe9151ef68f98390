# Top settings from the clock tree on

source flow/tabor_pba.tcl

# Scan. The chains continue through the partitions, so the top counts their
# segments from the partition's own chain report.
set scan_partition_report $partition_dir/scan_chains.txt
set scan_free_ports {scan_enable}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree balances each partition's clock pin by the insertion delay that
# the partition's view gives
set clock_tree_options {}
set hold_margin 15
set hold_buffer_percent 20
# Delay cells for hold repair, which the kit's dont-use list bars
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing. M6 and M7 carry the broadcast bus over the partitions.
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Repairs at global routing. Hold repair there had not finished after 40
# minutes (run r11), for the partition's reason, so hold rests on the repair
# after the tree.
set global_route_repairs {design setup}

# Detailed routing passes (the router's default)
set detail_route_passes 64
