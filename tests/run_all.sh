#!/usr/bin/env bash
# Project test run
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
source tests/checks.sh

# Sign-off of some groups; SIGNOFF OPEN and PARTIAL exit 0, FAIL exits 1
signoff_only() {
  local level=$1 groups=$2 out=$3
  signoff run "signoff/$level.toml" --only "$groups" -j 4 --out "$out"
}

# Partition flow through detailed placement and its abstract, in the background
( make THREADS=8 partition-place partition-abstract > "$logs/partition_make.log" 2>&1; echo $? > "$logs/flow_partition.rc" ) &
flow_job=$!

# Model and numeric units
check model python3 -m pytest -q tests/test_model.py
check numeric_units bash tests/units/run_units.sh

# Netlist simulation and chain checks on their bad inputs
check netsim_bad make netsim-bad

# Function sign-off at both levels
check signoff_partition signoff_only pba_partition lock,design,bench,coverage,mutants build/signoff/pba_partition
check signoff_top signoff_only tabor_pba lock,design,bench,coverage,mutants build/signoff/tabor_pba

# Top synthesis
check flow_top_synth make top-synth

# Partition flow, its floorplan targets and its early sign-off
wait "$flow_job"
check flow_partition bash -c "tail -n 40 $logs/partition_make.log; test \"\$(cat $logs/flow_partition.rc)\" = 0"
check floorplan_partition make floorplan-check-partition
check floorplan_bad_case make floorplan-check-bad
check early_partition signoff run signoff/pba_partition.toml --early build/pba_partition/place.odb --out build/signoff/pba_partition.early

# Early sign-off of the top's netlist on the partition's abstract, with the
# functional SDC's base: the netlist has no scan paths for the scan ports'
# exceptions to match
check early_top signoff run signoff/tabor_pba.toml --early build/tabor_pba/synth.v -D partition_lef=pba_partition.lef \
  -D partition_slow_lib=pba_partition_placed_ss.lib -D partition_typical_lib=pba_partition_placed_tt.lib \
  -D partition_fast_lib=pba_partition_placed_ff.lib -D func_sdc=constraints/tabor_pba_func_base.sdc \
  --out build/signoff/tabor_pba.early

summary
