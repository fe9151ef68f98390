# Top functional mode: everything but the scan paths' exceptions

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Partitions and APB registers take their own clocks and scan is idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clock_select]
set_case_analysis 0 [get_ports scan_enable]

# The timer's clock network ignores case analysis, so the unselected clk input
# of the APB clock mux is also cut to keep core_clk off the APB registers
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux.u_mux]

# APB and core crossings
# Requests, acknowledges and status pass through two-stage synchronizers and
# the words they qualify are held, so each crossing is bounded to one core
# period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Reset ports
# rst_n and presetn are asserted asynchronously and enter through reset
# synchronizers, so each is bounded to one core period and has no hold check.
set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports presetn]
set_max_delay 1250 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get 10% instead
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Stream ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pair_inputs [get_ports {pair_valid pair_first pair_data*}]
set_input_delay {*}$core_outside -max 560 $pair_inputs
set_input_delay {*}$core_outside -min 0 $pair_inputs
set token_inputs [get_ports {token_valid token_first token_data* token_kind*}]
set_input_delay {*}$core_outside -max 500 $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs
set_input_delay {*}$core_outside -max 560 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set stream_outputs [get_ports {pair_ready token_ready out_valid out_first out_data*}]
set_output_delay {*}$core_outside -max 625 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Scan ports, with the specification's 4 ns budget for scan I/O
set_input_delay {*}$core_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# The scan paths' exceptions are in constraints/tabor_pba_func.sdc, which
# reads this file: the synthesized netlist has no scan paths yet

# APB port
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
