#!/usr/bin/env bash
# Trials of run r14: the partition's tree stage up to its repair, with the
# clock gates left at the leaves, moved up the tree without a cap, or moved
# with at most two pins a net within 60 um. The trial script is the flow's
# tree stage cut before its repair, with the settings taken from the
# environment, and a hold report added. Needs the placed partition
# (make partition-place). Results in build/trials/r14_*.
set -euo pipefail
cd "$(dirname "$0")/.."
trial=build/trials/r14_trial.tcl
mkdir -p build/trials
python3 - "$trial" <<'PY'
import sys
text = open("flow/cts.tcl").read()
text = text[:text.index("# Repair slew and capacitance")]
text = text.replace("source flow/corners.tcl\n", """source flow/corners.tcl
set gate_move_threshold_ps $::env(TRIAL_THRESHOLD)
set gate_reach_um $::env(TRIAL_REACH)
""", 1)
text += """foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "trial: %s hold TNS %.1f ps, %d endpoints" $corner \\
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] [sta::endpoint_violation_count min]]
}
report_checks -scenes ss -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \\
  > $out/trial_hold.rpt
"""
open(sys.argv[1], "w").write(text)
PY
# name, threshold (ps), reach (um)
for variant in leaves:100000:40 moved:20:40; do
  IFS=: read -r name threshold reach <<< "$variant"
  dir=build/trials/r14_$name
  mkdir -p "$dir"
  cp build/pba_partition/place.odb "$dir/"
  TRIAL_THRESHOLD=$threshold TRIAL_REACH=$reach LEVEL=pba_partition BUILD_DIR=$dir THREADS=5 \
    openroad -exit -no_init -threads 5 "$trial" > "$dir/trial.log" 2>&1 &
done
wait
grep -H "^cts before\|^trial:\|moved up" build/trials/r14_*/trial.log
