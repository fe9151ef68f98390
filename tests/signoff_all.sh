#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff_logs
mkdir -p "$logs"
source tests/checks.sh

# Build the partition to GDS and its views, then sign it off in full
check flow_partition make THREADS=8 partition-final
check signoff_partition signoff run signoff/pba_partition.toml -j 4 --record --out build/signoff/pba_partition

# Build the top on the routed partition's views, then sign it off in full
check flow_top make THREADS=8 top-final
check bump_sources python3 flow/bump_sources.py --check
check signoff_top signoff run signoff/tabor_pba.toml -j 4 --record --out build/signoff/tabor_pba

# Hold the placed levels to the floorplan targets
check floorplan make floorplan-check floorplan-check-bad

# Simulate the final netlists, and walk the chains
check netsim make netsim
check netsim_bad make netsim-bad

# Time both levels flat, and check the stagger, clock slew and IR drop
check flat_timing python3 checks/flat_timing.py
check stagger python3 checks/stagger.py
check clock_slew python3 checks/clock_slew.py
check ir_drop python3 checks/ir_drop.py
check signoff_checks_bad make signoff-checks-bad

summary
