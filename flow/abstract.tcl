# Partition abstract

source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

# Read the placed partition
read_kit_views $block_lefs $block_libs
read_db $out/place.odb
read_constraints func
source $rc_script
estimate_parasitics -placement

# Write the outline, pins and blockages for the top
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Write the slow-corner timing view. The clock port's outside driver is
# replaced by an ideal edge first, because the model would otherwise add its
# delay to every arc.
set_input_transition 0 [get_ports clk]
write_timing_model -library_name ${top}_ss -cell_name $top $out/$top.lib
