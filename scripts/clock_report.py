#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LINK_RESULTS = Path("build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco")
TOP_RESULTS = Path("build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITIONS = ["u_link0", "u_link1", "u_link2", "u_link3"]
CLOCKS = ["clk_core", "clk_link", "clk_bin"]
RATIOS = [("clk_core", "clk_link"), ("clk_core", "clk_bin"), ("clk_link", "clk_bin")]
FLOP = re.compile(r"sg13g2_s?df\w+")
SKEW_LIMIT = 0.7
LEAD_LIMIT = 0.3
INSERTION_WINDOW = (4.2, 5.1)
PIN_SPREAD_LIMIT = 0.1
THREADS = "4"

EXPORT = r"""
foreach lib {{libs}} { read_liberty $lib }
read_db {odb}

# The SPEF reader takes the inner nodes of a net named like a cell for pins of that cell
# and drops them, so such nets are renamed in memory before anything is written.
set block [ord::get_db_block]
set renamed [open {renamed} w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^\w+$} $name] && [$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} { append new _ }
    $net rename $new
    puts $renamed "$name $new"
  }
}
close $renamed

{parasitics}
write_verilog {netlist}
"""

MEASURE = r"""
foreach lib {{libs}} { read_liberty $lib }
foreach netlist {{netlists}} { read_verilog $netlist }
link_design {design}
read_spef {spef}
foreach instance {{partitions}} { read_spef -path $instance {link_spef} }
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated
set out [open {facts} w]

proc emit {args} { puts $::out [join $args \t] }
proc cell_of {pin} { get_full_name [get_cells -of_objects $pin] }

foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  emit sink [get_property $cell ref_name] [get_full_name $cell] [get_property $pin lib_pin_name] [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# each partition's three clock pins, at the first cell inside, since a hierarchical pin
# carries no arrival
foreach instance {{partitions}} {
  foreach clock {clk_core clk_link clk_bin} {
    foreach pin [get_pins -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin direction] ne "input"} continue
      emit pin $instance $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
  }
}

# flip-flops fed by the SRAMs' read data
foreach sram [get_cells -hierarchical -filter "ref_name == {sram}" *] {
  set dout [get_pins -of_objects $sram -filter "lib_pin_name =~ B_DOUT*"]
  foreach pin [get_fanout -from $dout -endpoints_only -flat -trace_arcs enabled] {
    emit read [get_full_name $sram] [cell_of $pin] [get_property $pin lib_pin_name]
  }
}

# Capturing flip-flops come from the timed paths between two clocks, so that case analysis
# and false paths apply, and launching ones from the fan-in of each capturing data pin,
# which holds every startpoint and not only the worst path's.
foreach {from to} {clk_core clk_link clk_link clk_core clk_core clk_bin clk_bin clk_core clk_link clk_bin clk_bin clk_link} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "D"} continue
    foreach start [get_fanin -to $end -flat -startpoints_only -trace_arcs enabled] {
      emit talk $from $to [cell_of $start] [cell_of $end]
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def run_tool(command, log, timeout=3600):
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{command[0]} did not finish: {error}")
    text = Path(log).read_text(errors="replace")
    if run.returncode or re.search(r"^\[?ERROR|^Error", text, re.MULTILINE):
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"{command[0]} failed (exit {run.returncode}), see {log}:\n{tail}")
    return text


def export(odb, spef, name, libs, work):
    netlist = work / f"{name}.v"
    if spef == "estimate":
        spef = work / f"{name}.spef"
        parasitics = (f"source {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/setRC.tcl\n"
                      f"estimate_parasitics -placement -spef_file {spef}")
    else:
        parasitics = ""
    script, renamed = work / f"export_{name}.tcl", work / f"renamed_{name}.txt"
    text = EXPORT.replace("{libs}", " ".join(map(str, libs))).replace("{parasitics}", parasitics)
    for key, value in (("odb", odb), ("netlist", netlist), ("renamed", renamed)):
        text = text.replace("{" + key + "}", str(value))
    script.write_text(text)
    for stale in (netlist, renamed) + ((Path(spef),) if parasitics else ()):
        stale.unlink(missing_ok=True)
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)], work / f"export_{name}.log")
    for path in (netlist, Path(spef), renamed):
        if not path.exists():
            raise Failure(f"openroad wrote no {path}")
    names = dict(line.split() for line in renamed.read_text().splitlines())
    if names and parasitics == "":
        spef = rename_nets(Path(spef), work / f"{name}.renamed.spef", names)
    return netlist, spef


def rename_nets(source, target, names):
    # the same renaming in a SPEF written before it, by name or by name-map index
    lookup, in_map = dict(names), False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[1] in names:
                    lookup[fields[0]] = names[fields[1]]
                out.write(line)
                continue
            if ":" not in line and not line.startswith("*D_NET"):
                out.write(line)
                continue
            fields = line.split()
            for index, field in enumerate(fields):
                prefix, colon, suffix = field.rpartition(":")
                if colon and suffix.isdigit() and prefix in lookup:
                    fields[index] = f"{lookup[prefix]}:{suffix}"
            if len(fields) > 1 and fields[0] == "*D_NET" and fields[1] in lookup:
                fields[1] = lookup[fields[1]]
            out.write(" ".join(fields) + "\n")
    return target


def measure(args, libs, work):
    if args.level == "top":
        link_netlist, link_spef = export(args.link_odb, args.link_spef, "zrtr_link", libs, work)
        netlist, spef = export(args.odb, args.spef, "zrtr_top", libs, work)
        netlists, partitions, design = [link_netlist, netlist], PARTITIONS, "zrtr_top"
    else:
        netlist, spef = export(args.odb, args.spef, "zrtr_link", libs, work)
        netlists, partitions, design, link_spef = [netlist], [], "zrtr_link", ""

    facts = work / "facts.txt"
    facts.unlink(missing_ok=True)
    values = {"libs": " ".join(map(str, libs)), "netlists": " ".join(map(str, netlists)), "design": design,
              "spef": spef, "partitions": " ".join(partitions), "link_spef": link_spef, "sdc": args.sdc,
              "sram": SRAM, "facts": facts}
    text = MEASURE
    for key, value in values.items():
        text = text.replace("{" + key + "}", str(value))
    script = work / "measure.tcl"
    script.write_text(text)
    log = run_tool(["sta", "-no_init", "-exit", "-threads", THREADS, str(script)], work / "measure.log")
    if not facts.exists():
        raise Failure(f"sta wrote no {facts}")

    # Nets named like the cell that drives them lose their inner SPEF nodes in the reader,
    # which leaves their drivers partly annotated. Only clock drivers matter here. The tree
    # builder's dummy loads (clkload) drive no net.
    found = re.search(r"^Found (\d+) unannotated drivers\.\n(.*?)^Found (\d+) partially unannotated drivers\.\n(.*?)(?=^\S|\Z)",
                      log, re.MULTILINE | re.DOTALL)
    if not found:
        raise Failure("no parasitic annotation report in the sta log")
    drivers = [line.strip() for part in (found[2], found[4]) for line in part.splitlines() if re.match(r" \S", line)]
    clock_drivers = [name for name in drivers if re.search(r"cl(oc)?k", name, re.IGNORECASE) and "clkload" not in name]
    print(f"note parasitics: {found[1]} drivers unannotated and {found[3]} partly, {len(clock_drivers)} of them in the clock network")
    if clock_drivers:
        raise Failure(f"clock drivers without full parasitics: {clock_drivers[:5]}")
    return [line.split("\t") for line in facts.read_text().splitlines()]


def group_of(instance, level):
    head = instance.split("/")[0]
    if level == "link":
        return "zrtr_link"
    return head if "/" in instance and head in PARTITIONS else "zrtr_top"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew per clock and per ratio, and SRAM clock lead at the slow corner.")
    parser.add_argument("level", choices=["link", "top"])
    parser.add_argument("--odb", help="the level's database (default: its final one)")
    parser.add_argument("--spef", help="its parasitics, or 'estimate' to estimate them from placement")
    parser.add_argument("--link-odb", help="the partition's database for the top (default: its final one)")
    parser.add_argument("--link-spef", help="the partition's parasitics, or 'estimate'")
    parser.add_argument("--sdc", help="functional-mode constraints of the level")
    parser.add_argument("--report", required=True, help="text file for the per-ratio skew report")
    parser.add_argument("--work", help="folder for netlists, parasitics and logs")
    args = parser.parse_args()

    results = TOP_RESULTS if args.level == "top" else LINK_RESULTS
    args.odb = args.odb or str(results / "6_final.odb")
    args.spef = args.spef or str(results / "6_final.spef")
    args.link_odb = args.link_odb or str(LINK_RESULTS / "6_final.odb")
    args.link_spef = args.link_spef or str(LINK_RESULTS / "6_final.spef")
    args.sdc = args.sdc or f"constraints/zrtr_{args.level}.func.sdc"
    work = Path(args.work or f"build/clock_report/{args.level}")
    work.mkdir(parents=True, exist_ok=True)

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    libs = [pdk / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib", pdk / f"sg13g2_sram/lib/{SRAM}_slow_1p08V_125C.lib"]
    inputs = [args.odb, args.sdc, *libs] + [args.spef] * (args.spef != "estimate")
    if args.level == "top":
        inputs += [args.link_odb] + [args.link_spef] * (args.link_spef != "estimate")
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL missing input {', '.join(missing)}")
        return 2
    try:
        rows = measure(args, libs, work)
    except Failure as error:
        print(f"FAIL {error}")
        return 2
    return judge(args, rows)


def judge(args, rows):
    # nominal arrival, midway between the early and the late derated one
    arrival, clock_of, kind_of = {}, {}, {}
    others = defaultdict(int)
    for row in rows:
        if row[0] != "sink":
            continue
        _, master, instance, pin, clocks, early, late = row
        kind = "flop" if FLOP.fullmatch(master) else "sram" if master == SRAM else None
        if kind is None:
            others[master] += 1
            continue
        key = (instance, pin)
        kind_of[key], clock_of[key] = kind, clocks
        try:
            arrival[key] = (float(early) + float(late)) / 2
        except ValueError:
            arrival[key] = None
    flop_clock = {instance: clock_of[instance, pin] for (instance, pin), kind in kind_of.items() if kind == "flop"}

    failures, report = [], []

    def verdict(name, good, figure):
        print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
        if not good:
            failures.append(name)

    unclocked = sorted(f"{instance}/{pin}" for (instance, pin), clock in clock_of.items()
                       if clock not in CLOCKS or arrival[instance, pin] is None)
    sinks = len(kind_of)
    verdict("clock at every sink", sinks and not unclocked,
            f"{sinks - len(unclocked)} of {sinks} flip-flop and SRAM clock pins reached by one of {', '.join(CLOCKS)} {unclocked[:3]}")
    if not sinks:
        return 2
    if others:
        print(f"note not counted as sinks: {', '.join(f'{count} {master}' for master, count in sorted(others.items()))}")

    origin = "the top's clk_core port, flat through the partitions" if args.level == "top" else "the partition's own clock pins"
    report += [f"Clock report of zrtr_{args.level}, slow corner (1.08 V, 125 C)", "",
               f"database     {args.odb}", f"parasitics   {args.spef}"]
    if args.level == "top":
        report += [f"partition    {args.link_odb}", f"             {args.link_spef}"]
    report += [f"constraints  {args.sdc}", "",
               "Arrivals are nominal (midway between the early and late derated arrival of the rising edge) and measured",
               f"from {origin}.", "",
               "Insertion delay (ns)", "",
               f"{'clock':9} {'group':9} {'flops':>6} {'SRAM pins':>9} {'min':>7} {'mean':>7} {'max':>7}"]
    groups = sorted({group_of(instance, args.level) for instance, _ in kind_of}, key=lambda name: (name != "zrtr_top", name))
    for clock in CLOCKS:
        for group in groups:
            keys = [key for key in kind_of if clock_of[key] == clock and group_of(key[0], args.level) == group and arrival[key] is not None]
            if keys:
                times = [arrival[key] for key in keys]
                srams = sum(kind_of[key] == "sram" for key in keys)
                report.append(f"{clock:9} {group:9} {len(keys) - srams:6d} {srams:9d} {min(times):7.3f} {statistics.mean(times):7.3f} {max(times):7.3f}")

    # insertion and skew within each clock, over every flip-flop and SRAM clock pin
    low, high = INSERTION_WINDOW
    for clock in CLOCKS:
        timed = {key: time for key, time in arrival.items() if clock_of[key] == clock and time is not None}
        if not timed:
            verdict(f"skew {clock}", False, "no flip-flop or SRAM clock pin")
            continue
        first, last = min(timed, key=timed.get), max(timed, key=timed.get)
        figure = f"{timed[first]:.3f} to {timed[last]:.3f} ns over {len(timed)} sinks"
        if args.level == "top":
            verdict(f"insertion {clock}", low <= timed[first] and timed[last] <= high, f"{figure} (window {low:g} to {high:g})")
        else:
            print(f"note insertion {clock} from the partition pin: {figure}, mean {statistics.mean(timed.values()):.3f}")
        verdict(f"skew {clock}", timed[last] - timed[first] <= SKEW_LIMIT,
                f"{timed[last] - timed[first]:.3f} ns, {'/'.join(first)} to {'/'.join(last)} (at most {SKEW_LIMIT:g})")

    # The partition was closed with its three clock pins arriving together, within the
    # 0.1 ns that its extra inter-clock uncertainty allows for.
    if args.level == "top":
        pins = defaultdict(dict)
        for row in rows:
            if row[0] == "pin":
                _, instance, clock, early, late = row
                try:
                    time = (float(early) + float(late)) / 2
                except ValueError:
                    continue
                if time == time:
                    pins[instance][clock] = min(time, pins[instance].get(clock, time))
        report += ["", "Partition clock pins (ns)", "",
                   f"{'instance':9} " + " ".join(f"{clock:>9}" for clock in CLOCKS) + f" {'spread':>7}"]
        spreads = {}
        for instance in PARTITIONS:
            times = pins.get(instance, {})
            if len(times) < len(CLOCKS):
                report.append(f"{instance:9} no arrival at {', '.join(sorted(set(CLOCKS) - set(times)))}")
                continue
            spreads[instance] = max(times.values()) - min(times.values())
            report.append(f"{instance:9} " + " ".join(f"{times[clock]:9.3f}" for clock in CLOCKS) + f" {spreads[instance]:7.3f}")
        if len(spreads) < len(PARTITIONS):
            verdict("partition clock pins", False, f"{len(spreads)} of {len(PARTITIONS)} instances have arrivals at all three pins")
        else:
            instance = max(spreads, key=spreads.get)
            verdict("partition clock pins", spreads[instance] <= PIN_SPREAD_LIMIT,
                    f"{spreads[instance]:.3f} ns between the three pins of {instance} (at most {PIN_SPREAD_LIMIT:g})")

    # skew across each ratio, between each launching and capturing flip-flop of a data path
    talks = defaultdict(set)
    for row in rows:
        if row[0] == "talk":
            _, source, target, launch, capture = row
            if flop_clock.get(launch) == source and flop_clock.get(capture) == target and arrival[launch, "CLK"] is not None:
                talks[source, target].add((launch, capture))
    directions = [f"{'launch':9} {'capture':9} {'pairs':>6} {'launch':>7} {'capture':>7} {'min':>7} {'max':>7}"]
    summary = [f"{'ratio':18} {'pairs':>6} {'flops':>6} {'skew':>7} {'spread':>7}   worst pair (launch to capture)"]
    for one, other in RATIOS:
        worst, sides = None, defaultdict(set)
        for source, target in ((one, other), (other, one)):
            pairs = talks[source, target]
            if not pairs:
                directions.append(f"{source:9} {target:9} {0:6d}")
                continue
            skews = {(launch, capture): arrival[capture, "CLK"] - arrival[launch, "CLK"] for launch, capture in pairs}
            directions.append(f"{source:9} {target:9} {len(pairs):6d} {len({launch for launch, _ in pairs}):7d} "
                              f"{len({capture for _, capture in pairs}):7d} {min(skews.values()):7.3f} {max(skews.values()):7.3f}")
            pair = max(skews, key=lambda key: abs(skews[key]))
            if worst is None or abs(skews[pair]) > abs(worst[1]):
                worst = (pair, skews[pair])
            for launch, capture in pairs:
                sides[source].add(launch)
                sides[target].add(capture)
        name = f"{one}/{other}"
        if worst is None:
            summary.append(f"{name:18} {0:6d}")
            verdict(f"skew {name}", False, "no data path between the two clocks found")
            continue
        near, far = [arrival[flop, "CLK"] for flop in sides[one]], [arrival[flop, "CLK"] for flop in sides[other]]
        spread = max(max(near) - min(far), max(far) - min(near))
        count = len(talks[one, other]) + len(talks[other, one])
        (launch, capture), skew = worst
        summary.append(f"{name:18} {count:6d} {len(sides[one]) + len(sides[other]):6d} {abs(skew):7.3f} {spread:7.3f}   "
                       f"{launch} to {capture}")
        verdict(f"skew {name}", abs(skew) <= SKEW_LIMIT,
                f"{abs(skew):.3f} ns over {count} flip-flop pairs, {launch} to {capture} (at most {SKEW_LIMIT:g})")
    report += ["", "Skew across each ratio (ns)", "",
               "A pair is a launching and a capturing flip-flop with a timed data path from one clock to the other,",
               "and its skew is the capture arrival less the launch arrival. The ratio's skew is the largest magnitude",
               f"over its pairs and is held to {SKEW_LIMIT:g} ns. The spread, the largest difference between any",
               "flip-flop of one clock and any of the other among the pairs, is given for information.", "",
               *summary, "", *directions]

    # SRAM read clock against the latest of its read-data flip-flops
    report += ["", "SRAM read clock lead (ns)", "",
               f"{'SRAM':44} {'B_CLK':>7} {'A_CLK':>7} {'flops':>6} {'earliest':>8} {'latest':>7} {'lead':>7}"]
    reads = defaultdict(set)
    for row in rows:
        if row[0] == "read" and row[3] == "D" and row[2] in flop_clock:
            reads[row[1]].add(row[2])
    srams = sorted(instance for (instance, pin), kind in kind_of.items() if kind == "sram" and pin == "B_CLK")
    leads = {}
    for sram in srams:
        times = [arrival[flop, "CLK"] for flop in reads[sram] if arrival[flop, "CLK"] is not None]
        clock = arrival.get((sram, "B_CLK"))
        if not times or clock is None:
            report.append(f"{sram:44} no read-data flip-flops")
            continue
        leads[sram] = max(times) - clock
        report.append(f"{sram:44} {clock:7.3f} {arrival.get((sram, 'A_CLK')) or float('nan'):7.3f} {len(times):6d} "
                      f"{min(times):8.3f} {max(times):7.3f} {leads[sram]:7.3f}")
    if not srams or len(leads) < len(srams):
        verdict("SRAM lead", False, f"{len(leads)} of {len(srams)} SRAMs have read-data flip-flops and a B_CLK arrival")
    else:
        sram = max(leads, key=leads.get)
        verdict("SRAM lead", leads[sram] <= LEAD_LIMIT,
                f"{leads[sram]:.3f} ns at {sram}, {len(srams)} SRAMs (at most {LEAD_LIMIT:g})")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"note skew report in {args.report}")
    if failures:
        print(f"FAIL zrtr_{args.level}: {len(failures)} clock targets missed: {', '.join(failures)}")
        return 1
    print(f"PASS zrtr_{args.level}: every clock target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
