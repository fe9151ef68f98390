# Partition scan capture mode

# Capture clock
create_clock -name capture_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks capture_clk]
set_clock_uncertainty -hold 8 [get_clocks capture_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test budgets on every port, scan_enable included, because its tree to the
# scan flops and clock gates is timed in this mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival capture_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
