# Partition settings from the clock tree on

source flow/pba_partition.tcl

# Scan
set scan_partition_report ""
set scan_free_ports {scan_enable}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Without insertion-delay balancing, the clock gates' subtrees are not pulled
# early against the free registers: hold at global route went from -628.0 ps
# to -126.8 ps at SS (run r13)
set clock_tree_options {-no_insertion_delay}
set hold_margin 15
set hold_buffer_percent 20
# Delay cells for hold repair, which the kit's dont-use list bars
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing. M2 carries most pin access, so it gets the largest cut,
# which moves long routes up and eases detailed routing.
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}

# Repairs at global routing. Setup repair took 30 minutes and hold repair had
# not finished after 50 minutes on 156,000 cells (run r10), so this pass routes as
# the tree left it.
set global_route_repairs {}

# Detailed routing passes, capped so that a first pass ends within the hour
set detail_route_passes 20
