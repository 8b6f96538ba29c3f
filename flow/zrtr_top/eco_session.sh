#!/bin/bash
# eco_session.sh MAKE-COMMAND...: the top's ECO_MAKE (mk/top_flow_eco.mk). A session given
# ECO_SDC runs flow/zrtr_top/eco_mode.tcl in place of flow/common/eco.tcl, which it sources
# after loading the database with that mode's constraints; any other session runs as given.
# The round drivers (flow/common/eco_rounds.sh, eco_held.sh) and flow/common/eco.tcl are
# inputs of the partition's ECO as well, so the top's shift-mode session is added here,
# where it is an input of the top's ECO only.
set -euo pipefail
args=("$@")
mode=0
for arg in "${args[@]}"; do
  case "$arg" in ECO_SDC=?*) mode=1 ;; esac
done
if [ "$mode" = 1 ]; then
  for i in "${!args[@]}"; do
    if [ "${args[$i]}" = "RUN_SCRIPT=flow/common/eco.tcl" ]; then
      args[$i]="RUN_SCRIPT=flow/zrtr_top/eco_mode.tcl"
      mode=2
    fi
  done
  if [ "$mode" != 2 ]; then
    echo "eco_session.sh: ECO_SDC given to a run of another script: ${args[*]}" >&2
    exit 1
  fi
fi
exec "${args[@]}"
