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

# Route only the nets that the repair changed ("changed"), or take every
# signal wire off and route the whole design again from its guides ("all").
# Only "all" has routed: with "changed" the first pass of the detailed
# router ended with 1,069,980 violations (runs r35 and r39).
set eco_route_scope all

# Setup repair aims this far past zero, since the flow's extraction and
# sign-off's differ by a few picoseconds
set eco_setup_margin 10

# Buffer for ports that meet logic directly
set eco_port_buffer BUFx4_ASAP7_75t_L
