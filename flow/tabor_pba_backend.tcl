# Top settings from the clock tree on

source flow/tabor_pba.tcl

# Scan. The chains continue through the partitions, so the top counts their
# segments from the partition's own chain report.
set scan_partition_report $partition_dir/scan_chains.txt
set scan_free_ports {scan_enable}
# Scan inputs out of the flow's setup timing (flow/corners.tcl): from the
# north edge they cannot reach the registers that begin the chains within
# the core clock, which drew the setup repair in the r16 trial
set scan_setup_free_inputs {scan_in*}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder balanced the partition clock muxes, the staging SRAMs
# and the clock gates as one macro tree with insertion delay, and padded it
# with chains of delay buffers (run r11; 7,101 of them in the r14 trial).
# The tree is built without that, and each partition's clock mux is hung on
# the tree afterwards where its arrival meets the registers' less the
# partition's insertion delay (flow/cts.tcl). With the muxes and the SRAMs
# kept off the tree, insertion delay was tried again (run r34): the free
# registers' mean arrival rose from 643.8 to 845.9 ps and hold before repair
# from -154.0 to -255.0 ps at SS, so it stays off.
set clock_tree_options {-no_insertion_delay}
# Clock gates move up the tree when they would clock their registers more
# than the threshold late, to a net within reach (flow/cts.tcl), and the wire
# to a moved pin counts at the given delay for each micrometre. Before repair
# this took the partition's hold misses from 8,493 endpoints and -172.3 ns to
# 5,237 and -40.3 ns at SS (r14 trials).
set gate_move_threshold_ps 20
# The top's tree nets lie in channels and strips far apart. Within 40 um the
# output FIFO's 32 gates found no net earlier than 690.7 ps against targets
# near 562 ps (run r21), and within 120 um only leaf nets, the best at
# 680.8 ps against targets near 532 ps; hold repair after the tree then
# stopped at its buffer budget with 8,901 buffers and -147.8 ps left at SS
# (run r30). Within 400 um they reach the tree's middle levels: hold after
# repair was -58.0 ps at SS and -72.0 ps at FF with 138 buffers, and setup
# -0.7 ps (run r31). The wire to a far gate costs more than the 0.2 ps a
# micrometre counted here (204 ps in the three buffers of a 386 um wire), so
# the FIFO's registers are still clocked about 180 ps after the free ones;
# counting 0.5 ps sent the gates to earlier, further nets and left hold at
# -81.9 ps (run r32).
set gate_reach_um 400
set early_clock_pins {}
foreach partition {0 1 2 3} {
  lappend early_clock_pins "g_partition_clock\\\[$partition\\\].u_partition_clock_mux.u_mux" A1
}
set early_wire_ps_per_um 0.2
# The port registers of these ports get a clock buffer for each leaf net
# (flow/cts.tcl). Before this the port registers' arrivals spread from
# 752.6 to 948.6 ps at global route, 76 of 239 registers more than 62.5 ps
# from their mean, and after it from 783.9 to 881.6 ps (run r46).
set port_register_ports {pair_* token_* out_*}
set port_clock_buffer BUFx8_ASAP7_75t_L
# Passes of the port buffers' hang in all, and the miss from the free
# registers' mean that a pass leaves. On r53's placement six passes took the
# port registers from 791.9 to 953.0 ps to 766.9 to 872.9 ps, the free
# registers' mean ending at 763.7 ps (run r55).
set port_buffer_passes 6
set port_buffer_tolerance_ps 10
# Reach of a port buffer's tap on the tree, where a tap is a tree buffer's
# output or any buffer input on its net (flow/cts_ports.tcl). On r59's
# placement this took the port registers from 823.7 to 876.4 ps to 769.9 to
# 829.0 ps after the tree stage, against a free registers' mean of 764.2 ps
# (run r61): 5.7 to 64.8 ps after it, against 62.5 ps in sign-off
set port_buffer_reach_um 60
# The mean that the port buffers aim at. The SDC's port budgets and
# sign-off's port-register skew count from the mean over every register,
# which lay 37.6 ps after the free registers' mean on r64's placement. Aimed
# at it, the tree stage took the port registers from -25.3..+40.2 ps to
# -23.3..+28.6 ps of that mean there (run r68, a probe of the tree stage
# alone; not yet routed).
set port_buffer_reference all
set hold_margin 15
set hold_buffer_percent 20
# Delay cells mend what hold repair leaves (flow/corners.tcl). On r55's
# tree on the r26 views they took hold from -88.0 ps at SS and -100.3 ps at
# FF to +23.0 and +13.8 ps with 4,319 cells in six rounds, setup unchanged,
# in the flow's timing before legalization (run r55); not yet routed.
set hold_mend_cells {HB2xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_mend_rounds 6
# Delay cells for hold repair, which the kit's dont-use list bars
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing. M6 and M7 carry the broadcast bus over the partitions.
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set global_route_options {}

# Repairs at global routing. Hold repair there had not finished after 40
# minutes (run r11), for the partition's reason, so hold rests on the repair
# after the tree.
set global_route_repairs {design setup}

# Detailed routing passes (the router's default)
set detail_route_passes 64

