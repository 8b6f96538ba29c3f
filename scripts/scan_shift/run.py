#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a placed or routed database and check it comes out intact.

usage: scripts/scan_shift/run.py DATABASE.odb OUT_FOLDER
The delay of each chain must be its flip-flop count, and the chains together must hold every scan flip-flop once.
A hardened partition stands as a stub whose outputs are low; the chains that end in one are left to its own run.
"""
import pathlib
import random
import re
import subprocess
import sys

CLOCKS = {"clk_core", "clk_link", "clk_bin", "clk_scan"}
SHIFT_CYCLES = 2600
MATCH_BITS = 400


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: {' '.join(command[:2])} exited {result.returncode}, see {log}")


def main():
    database = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(subprocess.check_output(["sh", "-c", "echo $PDK_ROOT"], text=True).strip()) / "ihp-sg13g2/libs.ref"

    # netlist, hardened partitions' pins and the scan outputs that they drive
    run(["env", f"DATABASE={database}", f"OUT={out}", "openroad", "-no_init", "-exit",
         str(pathlib.Path(__file__).parent / "netlist.tcl")], out / "netlist.log")

    # a stub for each hardened partition, its outputs low
    pins = {}
    macro_chains = set()
    for line in (out / "macros.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "pin":
            name, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", fields[2]).groups()
            direction = "output" if fields[3] == "OUTPUT" else "input"
            width = pins.setdefault(fields[1], {}).get(name, (direction, 0))[1]
            pins[fields[1]][name] = (direction, max(width, int(index) + 1 if index else 0))
        elif fields[2] == "macro":
            macro_chains.add(int(re.fullmatch(r"scan_out\[(\d+)\]", fields[1]).group(1)))
    stubs = []
    for master, ports in pins.items():
        stubs.append(f"module {master} (" + ", ".join(ports) + ");")
        for name, (direction, width) in ports.items():
            stubs.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
            if direction == "output":
                stubs.append(f"  assign {name} = '0;")
        stubs.append("endmodule")
    (out / "stubs.v").write_text("\n".join(stubs) + "\n")

    # cell models from the typical Liberty, and the clock gate, which has no function there
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {kit}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; "
         f"write_verilog -noattr {out}/cells.v"], out / "cells.log")
    cells = (out / "cells.v").read_text()
    cells = re.sub(r"module sg13g2_slgcp_1\(.*?endmodule\n", "", cells, flags=re.S)
    (out / "cells.v").write_text(cells)

    # verilator refuses an instance named like a net
    netlist = re.sub(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+([^\s(]+)\s*\(", r"\1\2 \3_cell (", (out / "netlist.v").read_text(), flags=re.M)
    (out / "netlist.v").write_text(netlist)
    header = re.search(r"^module (\w+)\s*\((.*?)\);", netlist, flags=re.S | re.M)
    top = header.group(1)
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;", netlist, flags=re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = high - low + 1
        ports[name] = (direction, size)
    chains = ports["scan_in"][1]
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, flags=re.M))

    # testbench
    random.seed(7)
    pattern = [random.getrandbits(chains) for _ in range(SHIFT_CYCLES)]
    (out / "pattern.hex").write_text("".join(f"{value:x}\n" for value in pattern))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic clk = 1'b0;",
             f"  logic [{chains - 1}:0] pattern [0:{SHIFT_CYCLES - 1}];",
             f"  logic [{chains - 1}:0] scan_in_value = '0;", f"  logic [{chains - 1}:0] seen [0:{SHIFT_CYCLES - 1}];"]
    connections = []
    for name, (direction, size) in ports.items():
        if direction == "output":
            lines.append(f"  wire [{size - 1}:0] {name}_out;")
            connections.append(f".{name}({name}_out)")
        elif name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in_value)")
        elif name in ("test_mode", "scan_enable") or name.startswith("rst"):
            connections.append(f".{name}({size}'h{(1 << size) - 1:x})")
        else:
            connections.append(f".{name}({size}'h0)")
    lines += [f"  {top} dut ({', '.join(connections)});",
              "  always #20 clk = ~clk;",
              "  initial begin",
              f"    $readmemh(\"{out}/pattern.hex\", pattern);",
              f"    for (int i = 0; i < {SHIFT_CYCLES}; i++) begin",
              "      scan_in_value = pattern[i];",
              "      @(posedge clk);",
              "      #5;",
              "      seen[i] = scan_out_out;",
              "    end",
              f"    for (int i = 0; i < {SHIFT_CYCLES}; i++) $display(\"%h\", seen[i]);",
              "    $finish;",
              "  end",
              "endmodule"]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    (out / "gate.v").write_text(
        "module sg13g2_slgcp_1(input GATE, input SCE, input CLK, output GCLK);\n"
        "  reg enable;\n  always @* if (!CLK) enable = GATE | SCE;\n  assign GCLK = CLK & enable;\nendmodule\n")

    sram = kit / "sg13g2_sram/verilog"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", "scan_shift_tb",
         "+define+FUNCTIONAL", "-Mdir", str(out / "obj"), str(out / "scan_shift_tb.sv"), str(out / "netlist.v"), str(out / "cells.v"),
         str(out / "gate.v"), str(out / "stubs.v"), str(sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v"), str(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")],
        out / "build.log")
    run([str(out / "obj" / "Vscan_shift_tb")], out / "sim.log")
    seen = [int(line, 16) for line in (out / "sim.log").read_text().split() if re.fullmatch(r"[0-9a-fA-F]+", line)][:SHIFT_CYCLES]

    # each chain's delay is where its output repeats its input
    failures = 0
    total = 0
    for chain in range(chains):
        if chain in macro_chains:
            continue
        sent = [(value >> chain) & 1 for value in pattern]
        got = [(value >> chain) & 1 for value in seen]
        delays = [delay for delay in range(0, SHIFT_CYCLES - MATCH_BITS)
                  if got[delay:SHIFT_CYCLES] == sent[:SHIFT_CYCLES - delay]]
        if not delays:
            print(f"chain {chain}: FAIL, output does not repeat the input at any delay")
            failures += 1
            continue
        # sampled after the edge, so a chain of n flip-flops shows the input n - 1 edges later
        print(f"chain {chain}: {delays[0] + 1} flip-flops")
        total += delays[0] + 1
    if total != scan_flops:
        print(f"FAIL: the chains hold {total} flip-flops, the netlist has {scan_flops} scan flip-flops")
        failures += 1
    checked = chains - len(macro_chains)
    if checked == 0:
        print("FAIL: every chain ends in a partition")
        failures += 1
    left = f", {len(macro_chains)} chains of partitions left to their own run" if macro_chains else ""
    print(f"{'SCAN SHIFT PASS' if failures == 0 else 'SCAN SHIFT FAIL'} {top}: {checked} chains, {total} of {scan_flops} scan flip-flops{left}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
