# Partition functional mode

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is idle in functional mode, so its enable is held low
set_case_analysis 0 [get_ports scan_enable]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Bus ports
# A channel register drives every input and takes every output, so the outside
# gets 750 ps of each cycle and the edge registers inside the other 500 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set bus_inputs [get_ports {rst_n partition_index* pair_lane_* token_lane_* query_lane_* control_* scan_in*}]
set_input_delay {*}$outside -max 750 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
