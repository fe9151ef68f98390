# Top settings for the ECO on the routed design (flow/eco.tcl). They live
# apart from the backend settings, so that a change here reruns only the ECO
# and what follows it.

# Steps, in this order: buffer the ports that meet logic directly,
# repair slew and capacitance, then setup, then hold
set eco_repairs {ports design setup hold}
set eco_setup_margin 10
set eco_port_buffer BUFx4_ASAP7_75t_L
