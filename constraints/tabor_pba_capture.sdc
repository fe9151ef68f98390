# Top scan capture mode

# Capture clock
create_clock -name capture_clk_top -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks capture_clk_top]
set_clock_uncertainty -hold 8 [get_clocks capture_clk_top]

# Every register takes clk for capture, the partitions' and the APB registers included
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clock_select]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test budgets on every port, scan_enable included, because its tree to the
# scan flops and clock gates is timed in this mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival capture_clk_top]
set data_inputs [get_ports {rst_n presetn pair_valid pair_first pair_data* token_valid token_first token_data* token_kind*
  out_ready psel penable pwrite paddr* pwdata* scan_enable scan_in*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
