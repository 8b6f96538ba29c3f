#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

RESULTS = Path("build/zrtr_link/results/ihp-sg13g2/zrtr_link/base")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CLOCKS = ["clk_core", "clk_link", "clk_bin"]
SKEW_LIMIT = 0.7
LEAD_LIMIT = 0.3
INSERTION_WINDOW = (4.2, 5.1)

SCRIPT = r"""
foreach lib {{libs}} { read_liberty $lib }
read_db {odb}
{parasitics}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]
set out [open {facts} w]

# the clock pin that a net descends from, through buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "-" }
    set net [[$driver findITerm A] getNet]
  }
  return "-"
}

proc sink {kind inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return }
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  puts $::out "sink $kind [$inst getName] $pin [clock_root $net] [get_property $sta_pin arrival_min_rise] [get_property $sta_pin arrival_max_rise]"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    sink flop $inst CLK
  } elseif {$master eq "{sram}"} {
    sink sram $inst A_CLK
    sink sram $inst B_CLK
    set from [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "lib_pin_name =~ B_DOUT*"]
    foreach pin [get_fanout -from $from -endpoints_only -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} { puts $out "read [$inst getName] [[$iterm getInst] getName]" }
    }
  }
}

# flip-flops on both ends of the paths between two clocks
foreach {from to} {clk_core clk_link clk_link clk_core clk_core clk_bin clk_bin clk_core} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend ends [expr {$iterm eq "NULL" ? "-" : [[$iterm getInst] getName]}]
    }
    puts $out "talk $from $to [join $ends { }]"
  }
}
close $out
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and SRAM clock lead of the routed zrtr_link at the slow corner.")
    parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--spef", default=str(RESULTS / "6_final.spef"), help="or 'estimate' for placement parasitics")
    parser.add_argument("--sdc", default="constraints/zrtr_link.func.sdc")
    args = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    libs = [pdk / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
            pdk / f"libs.ref/sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"]
    for path in [Path(args.odb), Path(args.sdc), *libs] + ([] if args.spef == "estimate" else [Path(args.spef)]):
        if not path.exists():
            fail(f"no file at {path}")

    with tempfile.TemporaryDirectory() as scratch:
        script, facts = Path(scratch, "clocks.tcl"), Path(scratch, "facts.txt")
        text = SCRIPT.replace("{libs}", " ".join(map(str, libs))).replace("{sram}", SRAM)
        if args.spef == "estimate":
            parasitics = f"source {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/setRC.tcl\nestimate_parasitics -placement"
        else:
            parasitics = f"read_spef {args.spef}"
        text = text.replace("{parasitics}", parasitics)
        for key, value in (("odb", args.odb), ("sdc", args.sdc), ("facts", facts)):
            text = text.replace("{" + key + "}", str(value))
        script.write_text(text)
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                                 capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not finish: {error}")
        if run.returncode or not facts.exists():
            fail(f"openroad could not time {args.odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        rows = [line.split() for line in facts.read_text().splitlines()]

    # insertion delay: midway between the early and late arrival of the rising edge
    arrival, clock_of, kind_of = {}, {}, {}
    for row in rows:
        if row[0] == "sink":
            _, kind, inst, pin, clock, early, late = row
            arrival[inst, pin] = (float(early) + float(late)) / 2
            clock_of[inst, pin] = clock
            kind_of[inst, pin] = kind
    flops = {inst: arrival[inst, pin] for (inst, pin), kind in kind_of.items() if kind == "flop"}
    flop_clock = {inst: clock_of[inst, "CLK"] for inst in flops}
    if not flops:
        fail("no flip-flop has a clock arrival")

    failures = []

    def judge(name, value, limit, detail):
        good = value <= limit
        print(f"{'ok  ' if good else 'FAIL'} {name}: {value:.3f} ns (at most {limit:g}){detail}")
        if not good:
            failures.append(name)

    print(f"insertion delay from each clock pin, slow corner, {args.spef}")
    print(f"{'clock':9} {'sinks':>5} {'min':>7} {'mean':>7} {'max':>7}   (ns)")
    for clock in CLOCKS:
        times = [time for key, time in arrival.items() if clock_of[key] == clock]
        if not times:
            fail(f"{clock} reaches no flip-flop or SRAM")
        print(f"{clock:9} {len(times):5d} {min(times):7.3f} {statistics.mean(times):7.3f} {max(times):7.3f}")
    unclocked = sorted({f"{inst}/{pin}" for (inst, pin), clock in clock_of.items() if clock not in CLOCKS})
    if unclocked:
        print(f"FAIL {len(unclocked)} sinks descend from no clock pin {unclocked[:3]}")
        failures.append("clock roots")
    low, high = INSERTION_WINDOW
    print(f"note the window of {low:g} to {high:g} ns applies from the top's clk_core port, so it is not judged here")

    print("skew within each clock, at the flip-flops")
    for clock in CLOCKS:
        times = [time for inst, time in flops.items() if flop_clock[inst] == clock]
        judge(f"skew {clock}", max(times) - min(times), SKEW_LIMIT, f", {len(times)} flip-flops")

    print("skew between clk_core and each divided clock, at the flip-flops that talk across the ratio")
    for divided, ratio in (("clk_link", 2), ("clk_bin", 4)):
        sides = defaultdict(set)
        for row in rows:
            if row[0] == "talk" and divided in row[1:3]:
                for inst in row[3:5]:
                    if inst in flops:
                        sides[flop_clock[inst]].add(inst)
        core, other = [flops[inst] for inst in sides["clk_core"]], [flops[inst] for inst in sides[divided]]
        if not core or not other:
            fail(f"no paths found between clk_core and {divided}")
        skew = max(max(core) - min(other), max(other) - min(core))
        judge(f"skew clk_core to {divided} (1:{ratio})", skew, SKEW_LIMIT,
              f", {len(core)} clk_core and {len(other)} {divided} flip-flops, means {statistics.mean(core):.3f} and {statistics.mean(other):.3f}")

    print("SRAM B_CLK lead over its read-data flip-flops (the latest of them)")
    reads = defaultdict(set)
    for row in rows:
        if row[0] == "read" and row[2] in flops:
            reads[row[1]].add(row[2])
    srams = sorted(inst for (inst, pin), kind in kind_of.items() if kind == "sram" and pin == "B_CLK")
    if not srams:
        fail("no SRAM clock pin found")
    for sram in srams:
        if not reads[sram]:
            fail(f"{sram} has no read-data flip-flops")
        times = [flops[inst] for inst in reads[sram]]
        pin = arrival[sram, "B_CLK"]
        judge(f"lead {sram}", max(times) - pin, LEAD_LIMIT,
              f", B_CLK at {pin:.3f}, {len(times)} flip-flops at {min(times):.3f} to {max(times):.3f}, A_CLK at {arrival.get((sram, 'A_CLK'), float('nan')):.3f}")

    if failures:
        print(f"FAIL {len(failures)} clock budget limits missed: {', '.join(failures)}")
        return 1
    print("PASS clock budget at the partition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
