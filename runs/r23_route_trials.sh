#!/usr/bin/env bash
# Trials of run r23: the partition's global route on the r14 tree, once with
# the r15 layer cuts and critical-net ordering, once with lower cuts as well.
# The trial script is the flow's global-route stage without its repairs, with
# the cuts and router options taken from the environment. Needs the r14 tree
# (build/pba_partition/cts.odb from flow commit 840bcdd). Results in
# build/trials/r23_*.
set -euo pipefail
cd "$(dirname "$0")/.."
trial=build/trials/r23_trial.tcl
mkdir -p build/trials
cat > "$trial" <<'TCL'
source flow/$::env(LEVEL)_backend.tcl
source flow/corners.tcl
set out $::env(BUILD_DIR)
set trial_out $::env(TRIAL_DIR)
set_thread_count $threads
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints func
free_scan_ports
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $::env(TRIAL_CUTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose {*}$::env(TRIAL_OPTIONS) \
  -congestion_report_file $trial_out/congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "trial"
report_checks -scenes ss -path_delay max -group_path_count 3 -digits 1 > $trial_out/setup.rpt
write_guides $trial_out/global_route.guide
TCL
# name, layer cuts, router options
while IFS='|' read -r name cuts options; do
  dir=build/trials/r23_$name
  mkdir -p "$dir"
  echo "r23 trial $name: cuts {$cuts}, options {$options}"
  LEVEL=pba_partition BUILD_DIR=build/pba_partition TRIAL_DIR="$dir" TRIAL_CUTS="$cuts" \
    TRIAL_OPTIONS="$options" THREADS=4 openroad -exit -no_init -threads 4 "$trial" > "$dir/log" 2>&1
  grep -E '^trial:' "$dir/log"
  python3 runs/r23_guide_demand.py "$dir/global_route.guide" "$dir/guide_demand.png"
done <<'LIST'
r15_cuts|M2 0.5 M3 0.3 M4 0.2 M5 0.2|-critical_nets_percentage 10
lower_cuts|M2 0.3 M3 0.2 M4 0.1 M5 0.1|-critical_nets_percentage 10
LIST
