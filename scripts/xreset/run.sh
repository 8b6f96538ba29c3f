#!/bin/bash
# four-state reset simulation: the synthesized gate netlist of zrtr_top in Icarus, from unknown flip-flops and memories,
# fails if a control output is unknown after the power-up reset
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/xreset}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zrtr_top.json"))["files"]))')

# generic gates keep four-state behaviour without the kit's timing checks
yosys -q -l "$out/synth.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  read_slang $files
  hierarchy -top zrtr_top
  synth -flatten -top zrtr_top
  write_verilog -noattr $out/zrtr_top_gates.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/xreset.vvp" -s zrtr_xreset_tb \
  scripts/xreset/zrtr_xreset_tb.sv "$out/zrtr_top_gates.v" \
  "$(yosys-config --datdir)/simcells.v" \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_sram/verilog/$sram.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  2> >(grep -v "sorry: ifnone" >&2)

vvp -n "$out/xreset.vvp" | tee "$out/xreset.txt"
grep -q "^XRESET PASS" "$out/xreset.txt"
