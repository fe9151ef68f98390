# Top scan shift mode

# Staggered shift clocks
# Partition p shifts at 1.25p ns and the top last at 5 ns, so every chain
# crossing runs from a later edge to an earlier one.
create_clock -name shift_clk_top -period 10000 -waveform {5000 10000} [get_ports clk]
create_clock -name shift_clk_part0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name shift_clk_part1 -period 10000 -waveform {1250 6250} [get_ports scan_clk1]
create_clock -name shift_clk_part2 -period 10000 -waveform {2500 7500} [get_ports scan_clk2]
create_clock -name shift_clk_part3 -period 10000 -waveform {3750 8750} [get_ports scan_clk3]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Partitions take scan_clk0 to scan_clk3, the APB registers take clk and every flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_clock_select]
set_case_analysis 1 [get_ports scan_enable]

# The tester holds both resets released during shift (doc/test.rst). With
# scan_enable at 1 every flop takes its scan input, so no register takes a
# reset in this mode. Left free, rst_n was timed from the top's edge into
# partition 0's next edge, 5 ns later less its 4 ns budget, and its setup
# there missed by 39.6 ps at SS through the hold buffers that the scan modes'
# repair put on the rst_n net for the reset synchronizer (run r69). Func and
# capture leave both resets free.
set_case_analysis 1 [get_ports {rst_n presetn}]

# The timer's clock network ignores case analysis, so the unselected clk input
# of each partition clock mux is also cut to keep shift_clk_top out of the partitions
set_disable_timing -from A1 -to Y [get_cells {g_partition_clock[*].u_partition_clock_mux.u_mux}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Test budgets on every port
source /opt/signoff/sdc.tcl
set top_outside [at_mean_arrival shift_clk_top]
set data_inputs [get_ports {rst_n presetn pair_valid pair_first pair_data* token_valid token_first token_data* token_kind*
  out_ready psel penable pwrite paddr* pwdata* scan_in*}]
set_input_delay {*}$top_outside -max 4000 $data_inputs
set_input_delay {*}$top_outside -min 0 $data_inputs
set top_outputs [get_ports {pair_ready token_ready out_valid out_first out_data* prdata* pready pslverr}]
set_output_delay {*}$top_outside -max 4000 $top_outputs
set_output_delay {*}$top_outside -min 0 $top_outputs

# Chain c ends in partition c/4, so each scan output is timed on that partition's clock
foreach partition {0 1 2 3} {
  set chain_ends [get_ports [format {scan_out[%d] scan_out[%d] scan_out[%d] scan_out[%d]} \
    [expr {4 * $partition}] [expr {4 * $partition + 1}] [expr {4 * $partition + 2}] [expr {4 * $partition + 3}]]]
  set outside [at_mean_arrival shift_clk_part$partition]
  set_output_delay {*}$outside -max 4000 $chain_ends
  set_output_delay {*}$outside -min 0 $chain_ends
}
