# Top settings for the ECO on the routed design (flow/eco.tcl). They live
# apart from the backend settings, so that a change here reruns only the ECO
# and what follows it.

# Steps, in this order: buffer the ports that meet logic directly, repair
# slew and capacitance, then setup, then hold. On the r35 top all four ran
# (53 ports buffered, 99 slew buffers, 4,221 hold buffers, 7,553 nets to
# route again), but the detailed router's first pass on the repaired
# database ended with 1,069,980 violations and stopped on 727 broken nets
# (checkConnectivity), so the ECO's routing does not work as written. Until
# it does, the stage passes the routed design on unchanged.
set eco_repairs {}
set eco_setup_margin 10
set eco_port_buffer BUFx4_ASAP7_75t_L
