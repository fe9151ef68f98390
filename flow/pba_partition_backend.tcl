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
# Clock gates move up the tree when they would clock their registers more
# than the threshold late, to a net within reach (flow/cts.tcl), and the wire
# to a moved pin counts at the given delay for each micrometre. Before repair
# this took the partition's hold misses from 8,493 endpoints and -172.3 ns to
# 5,237 and -40.3 ns at SS (r14 trials).
# Wider reach was tried (run r52): on r24's placement 120 um and 10 ps
# clocked the registers within 97 ps at SS before repair against 148 ps, but
# on the rebuilt placement the gates crowded one net (17 on one) and setup
# after the tree fell to -196.3 ps, hold to -83.6 ps at FF; 80 um and 20 ps
# gave -83.2 ps and -22.7 ps against -91.3 ps and -13.6 ps with the settings
# below.
set gate_move_threshold_ps 20
set gate_reach_um 40
set early_wire_ps_per_um 0.2
# The moved gates of each tree net, where there are at least this many, get
# a clock buffer of their own (flow/cts_gates.tcl), hung within its reach.
# On r62's tree the moved gates loaded nine nets, up to 16 on one, and the
# branch below the net with 15 clocked the worst setup path's launch
# register 116.8 ps after its capture register. In the tree stage's own
# estimate after legalization (run r66, r62's placement), the free leaf
# nets' registers spread from -31.3 to +54.1 ps of their mean without the
# buffers and from -15.9 to +23.4 ps with them, and the gated registers
# from -12.3 to +88.2 ps and -15.8 to +14.0 ps. A reach of 60 um left two
# buffers 35 and 76 ps late; BUFx12f changed little. At global route after
# repair setup was -5.7 ps at SS (TNS -0.05 ns) against r62's -26.9 ps
# (TNS -1.55 ns), with hold +22.1 ps at SS and -6.1 ps at FF (r66).
set gate_clock_buffer BUFx8_ASAP7_75t_L
set gate_buffer_min_gates 2
set gate_buffer_reach_um 100
set port_register_ports {}
set early_clock_pins {}
# The partition has no ECO repair, so the tree stage buffers the ports that
# sign-off found meeting logic directly (scan_enable and scan_in[0], run
# r27). Buffering all 356 bare ports stacked their buffers along the west
# edge, and global route kept 137 overflows there after 30 iterations
# (run r54's first attempt).
set cts_port_buffer BUFx4_ASAP7_75t_L
set cts_buffered_ports {scan_enable scan_in*}
set hold_margin 15
set hold_buffer_percent 20
# Repair left hold at -30.3 ps at SS and -49.8 ps at FF after the tree (run
# r24), ending its chains of small buffers short; a delay cell in front of
# each endpoint still under the margin, for up to six rounds, took it to
# +26.5 and +4.5 ps with 943 cells, setup at SS from -28.7 to -34.9 ps (run
# r52 trial on r24's tree). The tree stage mends; global route does not.
set hold_mend_cells {HB2xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_mend_rounds 6
# Delay cells for hold repair, which the kit's dont-use list bars
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing. M2 carries most pin access, so it keeps the largest cut.
# With cuts of 0.5, 0.3, 0.2 and 0.2 the router needed 26 extra iterations
# and detoured nets until setup fell to -735 ps (run r15). With the cuts
# below, and the worst tenth of nets by slack routed first, it needed none,
# and setup read -343.6 ps on the same tree (run r23). Detailed routing had
# cleared all but the macro-pin errors by its fifth pass, so it has room
# for the denser guides.
set clock_min_layer M4
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1}
set global_route_options {-critical_nets_percentage 10}

# Repairs at global routing. What the router leaves are long nets with a
# single distant sink (168 ps of wire on the worst path in run r23), which
# buffering mends. Hold rests on the repair after the tree, since hold repair
# had not finished after 50 minutes on 156,000 cells (run r10).
set global_route_repairs {design setup}
# Slew and capacitance margin of that repair, in percent. The routed
# partition had 109 pins over the 0.32 ns slew limit at SS (worst 0.571 ns,
# run r27). On the rebuilt tree the repair, which routes each new buffer's
# nets at once, printed no progress line in 55 minutes with 20% nor in
# 2 h 15 min with none (run r54). The cause was the scan-enable port buffer's
# net, left with all its 16,355 loads by the tree stage (run r56), not the
# margin, which stays at zero.
set global_route_slew_margin 0

# Detailed routing passes, capped so that a first pass ends within the hour
set detail_route_passes 20
