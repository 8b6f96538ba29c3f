#!/bin/bash
# eco_held.sh ROUTED DIR ROUNDS SESSION...: the ECO's held rounds, in DIR (emptied first),
# on ROUTED/6_final.odb and .sdc. Each round runs the repair sessions of
# flow/common/eco.tcl (setup or hold steps, no route), each SESSION given as make
# variables; then it routes the nets that the repair changed with every other wire kept
# (flow/common/eco_held.py), in up to ECO_HELD_PASSES passes (6 if unset), each routing again the nets that the
# last ones' violations named or came near (with ECO_HELD_CARRY, only those, every
# other wire of the earlier passes kept). A round's repair times its own new nets by
# estimate, so the next round repairs them again on their routed wires. ECO_MAKE is the
# flow's make command for the ECO's variant.
set -euo pipefail
routed=$1
dir=$2
rounds=$3
shift 3
rm -rf "$dir"
mkdir -p "$dir"
cp "$routed/6_final.odb" "$dir/6_0_routed.odb"
cp "$routed/6_final.sdc" "$dir/6_0_routed.sdc"
# the flow's reports folder of the variant beside its results folder
reports=${dir/\/results\//\/reports\/}
[ "$reports" != "$dir" ] || { echo "ECO held route: $dir is not a results folder of the flow"; exit 1; }
for round in $(seq "$rounds"); do
  if [ "$round" -gt 1 ]; then
    mv "$dir/6_1_fill.odb" "$dir/6_0_routed.odb"
    mv "$dir/6_1_fill.sdc" "$dir/6_0_routed.sdc"
    rm -f "$dir"/6_0_eco.* "$dir"/6_0_held.* "$dir"/6_0_held_* "$dir"/6_0_spliced.odb "$dir"/6_0_routed.def
  fi
  pass=1
  session=0
  for variables in "$@"; do
    session=$((session + 1))
    # shellcheck disable=SC2086
    $ECO_MAKE $variables run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM="6_0_held_${round}_repair_${session}"
  done
  run() { $ECO_MAKE ECO_HELD_STEP="$1" ECO_HELD_PASS="$pass" run RUN_SCRIPT="$2" RUN_LOG_NAME_STEM="6_0_held_${round}_$3"; }
  run prep flow/common/eco_held.tcl prep
  run routed flow/common/eco_held.tcl routed
  run cells flow/common/eco_held.py cells
  violations=
  for pass in $(seq "${ECO_HELD_PASSES:-6}"); do
    run route flow/common/eco_held.py "route_$pass"
    violations=$(grep -c "^violation type" "$reports/6_held_drc.rpt" || true)
    echo "ECO held route: round $round, pass $pass left $violations violations"
    [ "$violations" = 0 ] && break
    rm -f "$dir/6_0_eco.last_spots"
    python3 flow/common/eco_held.py violations "$reports/6_held_drc.rpt" "$dir/6_0_eco.last_spots" > "$dir/6_0_eco.last_release"
    cat "$dir/6_0_eco.last_spots" >> "$dir/6_0_eco.spots"
    cat "$dir/6_0_eco.last_release" >> "$dir/6_0_eco.release"
    sort -u -o "$dir/6_0_eco.release" "$dir/6_0_eco.release"
  done
  if [ "$violations" != 0 ]; then
    echo "ECO held route: round $round, $violations violations after ${ECO_HELD_PASSES:-6} passes"
    exit 1
  fi
  run splice flow/common/eco_held.py splice
  run finish flow/common/eco_held.tcl finish
done
cp "$dir/6_1_fill.sdc" "$dir/6_final.sdc"
