# Top settings for the ECO on the routed design (flow/eco.tcl). They live
# apart from the backend settings, so that a change here reruns only the ECO
# and what follows it.

# Steps, in this order: buffer the ports that meet logic directly, repair
# slew and capacitance, then setup, then hold. Slew and capacitance are
# repaired again on global routes once the new nets have them.
set eco_repairs {ports design setup hold}

# Test controls that the func SDC holds constant, with their values, freed
# for the second slew repair: their nets reach every clock mux
set eco_slew_free_ports {test_mode 0 scan_clock_select 0}

# Scan modes whose hold the ECO also repairs, each in a session of its own
# after the func repair. Their chain hops between the APB and core
# registers missed hold by up to 207.8 ps at SS after the func repair alone
# (run r39).
set eco_hold_modes {shift capture}

# Rounds of hold repair in the scan modes, each followed by a func setup
# repair that keeps the hold buffers. Some paths need delay in a scan mode
# that func setup cannot spare. After two rounds func setup was +8.8 ps and
# hold at FF +0.1 ps in shift and +8.9 ps in capture, on the flow's
# estimates, and a third round of six hold buffers cost func setup 52.8 ps
# (run r47).
set eco_scan_rounds 2

# Setup repair aims this far past zero, since the flow's extraction and
# sign-off's differ by a few picoseconds
set eco_setup_margin 10

# Buffer for ports that meet logic directly
set eco_port_buffer BUFx4_ASAP7_75t_L

# Slew and capacitance repair aims 20% inside the limits. With no margin,
# the ECO's two repairs left 53 pins at SS over the 0.32 ns limit after the
# reroute (worst 0.460 ns), 25 at TT and 13 at FF (run r69 on r67).
set eco_slew_margin 20

# Hold repair in the ECO aims this far past zero, in ps, as the tree stage
# and the partition's ECO do. At 25 ps the ECO put about 11,000 hold
# buffers into cell columns already at 87% of the core, most ending on
# scan data inputs, and its reroute did not converge (run r84:
# 171 violations after 17 passes, 535 after 18); at 20 ps the func repair
# alone put in 5,184 (run r90). At 15 ps the reroute ends clean (run r89),
# but a few input port paths lose up to 22 ps of their margin in the later
# phases and the reroute, so hold at FF misses there after it (func -6.9 ps
# in the flow's timing, r89)
set hold_margin 15
