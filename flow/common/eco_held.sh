#!/bin/bash
# eco_held.sh ROUTED DIR ROUNDS SESSION...: the ECO's held rounds, in DIR (emptied first),
# on ROUTED/6_final.odb and .sdc (ECO_HELD_FROM names another stem). Each round runs the repair sessions of
# flow/common/eco.tcl (setup or hold steps, no route), each SESSION given as make
# variables; then it routes the nets that the repair changed with every other wire kept
# (flow/common/eco_held.py), in up to ECO_HELD_PASSES passes (6 if unset), each routing again the nets that the
# last ones' violations named or came near (with ECO_HELD_CARRY, only those, every
# other wire of the earlier passes kept). A round's repair times its own new nets by
# estimate, so the next round repairs them again on their routed wires. ECO_MAKE is the
# flow's make command for the ECO's variant.
#
# After the last of the ROUNDS, and after each further round, a check session times the
# routed result on its own extraction with nothing changed (ECO_STEPS=check); while it
# reads a miss, up to ECO_HELD_EXTRA further rounds (0 if unset) follow. Without it, the
# last round's changes were never timed on their routed wires before the sign-off: in
# trial E47 the third round's electrical repair put a buffer ahead of an SRAM's A_CLK,
# timed it without the wire to it, read hold +0.028 ns, and the sign-off read -0.075 ns.
#
# ECO_HELD_RESUME=N goes on in DIR as it stands after round N-1 (its 6_1_fill.odb and .sdc),
# as the rounds would have gone on: with round N-1's check when it is the ROUNDS-th or
# later, and round N if it is earlier or its check reads a miss.
set -euo pipefail
routed=$1
dir=$2
rounds=$3
shift 3
extra=${ECO_HELD_EXTRA:-0}
# the routed database's stem in ROUTED: another stage's 6_1_fill, or 6_final
from=${ECO_HELD_FROM:-6_final}
first=${ECO_HELD_RESUME:-1}
# the flow's reports folder of the variant beside its results folder
reports=${dir/\/results\//\/reports\/}
[ "$reports" != "$dir" ] || { echo "ECO held route: $dir is not a results folder of the flow"; exit 1; }
if [ "$first" = 1 ]; then
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$routed/$from.odb" "$dir/6_0_routed.odb"
  cp "$routed/$from.sdc" "$dir/6_0_routed.sdc"
else
  [ -f "$dir/6_1_fill.odb" ] && [ -f "$dir/6_1_fill.sdc" ] || \
    { echo "ECO held route: no 6_1_fill.odb and .sdc in $dir to resume round $first from"; exit 1; }
fi
# the check of the round just done: true when it meets, false when it misses
check_round() {
  rm -f "$dir/6_0_check.txt"
  $ECO_MAKE ECO_STEPS=check run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM="6_0_held_${round}_check"
  [ -f "$dir/6_0_check.txt" ] || { echo "ECO held route: round $round's check wrote no verdict"; exit 1; }
  verdict=$(cat "$dir/6_0_check.txt")
  echo "ECO held route: round $round checked: $verdict"
  case $verdict in
    met*) return 0 ;;
    missed*)
      [ "$round" -ge $((rounds + extra)) ] && \
        echo "ECO held route: round $round still misses by the ECO's extraction after $extra further rounds; the sign-off judges it"
      return 1 ;;
    *) echo "ECO held route: round $round's check: unparsed verdict"; exit 1 ;;
  esac
}
round=$((first - 1))
resumed=$([ "$first" -gt 1 ] && echo 1 || echo 0)
while :; do
  if [ "$resumed" = 1 ]; then
    # round N-1 is done: straight to its check, or on to round N
    resumed=0
    [ "$round" -ge "$rounds" ] && { check_round && break || { [ "$round" -ge $((rounds + extra)) ] && break; }; }
  fi
  round=$((round + 1))
  if [ "$round" -gt 1 ]; then
    mv "$dir/6_1_fill.odb" "$dir/6_0_routed.odb"
    mv "$dir/6_1_fill.sdc" "$dir/6_0_routed.sdc"
    rm -f "$dir"/6_0_eco.* "$dir"/6_0_held.* "$dir"/6_0_held_* "$dir"/6_0_spliced.odb "$dir"/6_0_routed.def \
      "$dir"/6_0_check.*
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
  [ "$round" -lt "$rounds" ] && continue
  check_round && break
  [ "$round" -ge $((rounds + extra)) ] && break
done
cp "$dir/6_1_fill.sdc" "$dir/6_final.sdc"
