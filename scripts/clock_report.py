#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import statistics
import subprocess
import sys
import textwrap
from collections import defaultdict, namedtuple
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
EARLY_DERATE, LATE_DERATE = 0.95, 1.05
ROOT = ""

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
  emit sink [get_property $cell ref_name] [get_full_name $cell] [get_property $pin lib_pin_name] [get_full_name $pin] \
    [join $clocks ,] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# clock network
proc clocked_feeders {pin} {
  set feeders {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from_pin]
    # timing checks are edges of the graph too, pulse width ones from the pin to itself
    if {[regexp {setup|hold|recovery|removal|width|period|skew|nochange} [$edge role]]} continue
    if {[$edge is_disabled_constant] || ![llength [get_property $from clocks]]} continue
    lappend feeders [list $from [$edge role] [$edge sense]]
  }
  $edges finish
  return $feeders
}

# Every pin from each clocked register pin back to its clock port is written once with its
# early and late rising arrival and the pin that feeds it. The walk passes only wires and
# non-inverting cell arcs, so that the rising arrival holds along the whole path, and any
# other pin is written as a stop.
array set walked {}
foreach sink [all_registers -clock_pins] {
  if {![llength [get_property $sink clocks]]} continue
  set pin $sink
  while {![info exists walked([set name [get_full_name $pin]])]} {
    set walked($name) 1
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[$pin is_top_level_port]} {
      emit node $name $early $late -
      break
    }
    set feeders [clocked_feeders $pin]
    if {[llength $feeders] != 1} {
      emit stop $name "[llength $feeders] clocked arcs in"
      break
    }
    lassign [lindex $feeders 0] from role sense
    if {$role ni {wire combinational} || $sense ne "positive_unate"} {
      emit stop $name "$role $sense arc from [get_full_name $from]"
      break
    }
    emit node $name $early $late [get_full_name $from]
    set pin $from
  }
}

# each partition's three clock pins, at the first cell inside, since a hierarchical pin
# carries no arrival
foreach instance {{partitions}} {
  foreach clock {clk_core clk_link clk_bin} {
    foreach pin [get_pins -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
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
      if {[$start is_top_level_port]} continue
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


def export(odb, spef, name, libs, work, threads):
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
    run_tool(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads, str(script)], work / f"export_{name}.log")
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
        link_netlist, link_spef = export(args.link_odb, args.link_spef, "zrtr_link", libs, work, args.threads)
        netlist, spef = export(args.odb, args.spef, "zrtr_top", libs, work, args.threads)
        netlists, partitions, design = [link_netlist, netlist], PARTITIONS, "zrtr_top"
    else:
        netlist, spef = export(args.odb, args.spef, "zrtr_link", libs, work, args.threads)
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
    log = run_tool(["sta", "-no_init", "-exit", "-threads", args.threads, str(script)], work / "measure.log")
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
    return parse(facts.read_text().splitlines())


FIELDS = {"sink": 7, "node": 4, "stop": 2, "pin": 4, "read": 3, "talk": 4}
Sink = namedtuple("Sink", "kind pin clock early late")


def parse(lines):
    rows = defaultdict(list)
    for number, line in enumerate(lines, 1):
        kind, *fields = line.split("\t")
        if FIELDS.get(kind) != len(fields):
            raise Failure(f"unparsed line {number} of the sta facts: {line[:160]!r}")
        rows[kind].append(fields)
    return rows


def time_of(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def nominal(sink):
    return (sink.early + sink.late) / 2


class Network:
    # clock pins by name with the pin that feeds each, and every port below one common root
    def __init__(self, nodes, stops):
        self.feeder, self.early, self.late = {ROOT: None}, {ROOT: 0.0}, {ROOT: 0.0}
        self.stops = dict(stops)
        for name, early, late, feeder in nodes:
            if name in self.feeder:
                raise Failure(f"clock pin {name} exported twice")
            self.feeder[name] = ROOT if feeder == "-" else feeder
            self.early[name], self.late[name] = time_of(early), time_of(late)
        self.depth = {ROOT: 0}

    def reach(self, sink):
        trail, pin = [], sink
        while pin not in self.depth:
            if pin in self.stops:
                raise Failure(f"the clock path of {sink} stops at {pin}: {self.stops[pin]}")
            if pin not in self.feeder:
                raise Failure(f"the clock path of {sink} leaves the exported network at {pin}")
            if self.early[pin] is None or self.late[pin] is None:
                raise Failure(f"no early or late arrival at {pin} on the clock path of {sink}")
            if len(trail) >= len(self.feeder):
                raise Failure(f"the clock path of {sink} loops through {pin}")
            trail.append(pin)
            pin = self.feeder[pin]
        for pin in reversed(trail):
            self.depth[pin] = self.depth[self.feeder[pin]] + 1

    def pessimism(self, pin):
        return self.late[pin] - self.early[pin]

    def common(self, one, other):
        while one != other:
            if self.depth[one] >= self.depth[other]:
                one = self.feeder[one]
            else:
                other = self.feeder[other]
        return one


def worst_within(network, sinks):
    # Each pin hands up the latest late and the earliest early arrival below it, so that the
    # worst pair dividing at a pin comes from its two best children on either side.
    nodes = set()
    for pin in sinks:
        while pin not in nodes:
            nodes.add(pin)
            if pin == ROOT:
                break
            pin = network.feeder[pin]
    below = defaultdict(list)
    for sink in sinks.values():
        below[sink.pin].append((sink.late, sink.pin, sink.early, sink.pin))
    worst = None
    for pin in sorted(nodes, key=network.depth.get, reverse=True):
        items = below.pop(pin)
        if len(items) > 1:
            latest = heapq.nlargest(2, range(len(items)), key=lambda index: items[index][0])
            earliest = heapq.nsmallest(2, range(len(items)), key=lambda index: items[index][2])
            for one in latest:
                for other in earliest:
                    skew = items[one][0] - items[other][2] - network.pessimism(pin)
                    if one != other and (worst is None or skew > worst[0]):
                        worst = (skew, items[one][1], items[other][3], pin)
        if pin != ROOT:
            late, early = max(items), min(items, key=lambda item: item[2])
            below[network.feeder[pin]].append((late[0], late[1], early[2], early[3]))
    return worst


def pair_skew(network, launch, capture):
    common = network.common(launch.pin, capture.pin)
    pessimism = network.pessimism(common)
    return max(capture.late - launch.early, launch.late - capture.early) - pessimism, common, pessimism


def common_name(pin):
    return pin or "none (separate clock pins)"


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
    parser.add_argument("--threads", default="4", help="threads of openroad and sta")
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
        return judge(args, rows)
    except Failure as error:
        print(f"FAIL {error}")
        return 2


def judge(args, rows):
    sinks, others = {}, defaultdict(int)
    for master, instance, pin, name, clocks, early, late in rows["sink"]:
        kind = "flop" if FLOP.fullmatch(master) else "sram" if master == SRAM else None
        if kind is None:
            others[master] += 1
            continue
        sinks[instance, pin] = Sink(kind, name, clocks, time_of(early), time_of(late))
    flop_clock = {instance: sink.clock for (instance, pin), sink in sinks.items() if sink.kind == "flop"}
    timed = {key: sink for key, sink in sinks.items()
             if sink.clock in CLOCKS and sink.early is not None and sink.late is not None}

    failures, report = [], []

    def verdict(name, good, figure):
        print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
        if not good:
            failures.append(name)

    unclocked = sorted("/".join(key) for key in sinks if key not in timed)
    verdict("clock at every sink", sinks and not unclocked,
            f"{len(timed)} of {len(sinks)} flip-flop and SRAM clock pins reached by one of {', '.join(CLOCKS)}, "
            f"with an early and a late arrival {unclocked[:3]}")
    if not sinks:
        return 2
    if others:
        print(f"note not counted as sinks: {', '.join(f'{count} {master}' for master, count in sorted(others.items()))}")

    # every timed sink must walk back to a clock port
    network = Network(rows["node"], rows["stop"])
    for sink in timed.values():
        network.reach(sink.pin)
    print(f"note clock network: {len(network.depth) - 1} pins on the paths of {len(timed)} sinks, "
          f"at most {max(network.depth.values())} pins deep")

    low, high = INSERTION_WINDOW
    band = (low / EARLY_DERATE, high / LATE_DERATE)
    origin = "the top's clk_core port, flat through the partitions" if args.level == "top" else "the partition's own clock pins"
    report += [f"Clock report of zrtr_{args.level}, slow corner (1.08 V, 125 C)", "",
               f"database     {args.odb}", f"parasitics   {args.spef}"]
    if args.level == "top":
        report += [f"partition    {args.link_odb}", f"             {args.link_spef}"]
    report += [f"constraints  {args.sdc}", ""]
    report += textwrap.wrap(
        f"Arrivals are those of the rising clock edge from {origin}, with every cell and net delay derated by "
        f"{EARLY_DERATE:g} for the early arrival and {LATE_DERATE:g} for the late one and no source latency. "
        f"The insertion window is judged on each sink's early arrival against {low:g} ns and on its late arrival "
        f"against {high:g} ns. The skew between two sinks is the late arrival of one less the early arrival of the "
        "other, less the clock reconvergence pessimism of their common path, which is the late less the early "
        "arrival at the pin where their clock paths divide. Every sink must carry both arrivals and its clock path "
        "must be traced back to a clock port through buffers and clock gates. The nominal arrival is midway "
        "between the early and the late one. It is given for information beside the band "
        f"({band[0]:.3f} to {band[1]:.3f} ns) that the window implies for it, and the partition clock pins and the "
        "SRAM clock lead are judged on it.", 115)
    report += ["", "Insertion delay (ns)", "",
               f"{'clock':9} {'group':9} {'flops':>6} {'SRAM pins':>9} {'early':>7} {'nominal':>7} {'mean':>7} "
               f"{'nominal':>7} {'late':>7}",
               f"{'':9} {'':9} {'':6} {'':9} {'min':>7} {'min':>7} {'':7} {'max':>7} {'max':>7}"]
    groups = sorted({group_of(instance, args.level) for instance, _ in sinks}, key=lambda name: (name != "zrtr_top", name))
    for clock in CLOCKS:
        for group in groups:
            members = [sink for (instance, _), sink in timed.items() if sink.clock == clock and group_of(instance, args.level) == group]
            if members:
                times = [nominal(sink) for sink in members]
                srams = sum(sink.kind == "sram" for sink in members)
                report.append(f"{clock:9} {group:9} {len(members) - srams:6d} {srams:9d} {min(sink.early for sink in members):7.3f} "
                              f"{min(times):7.3f} {statistics.mean(times):7.3f} {max(times):7.3f} {max(sink.late for sink in members):7.3f}")

    # insertion and skew within each clock, over every flip-flop and SRAM clock pin
    report += ["", "Skew within each clock (ns)", "",
               f"{'clock':9} {'sinks':>6} {'skew':>7} {'CRPR':>7}   late sink, early sink, common pin"]
    for clock in CLOCKS:
        members = {key: sink for key, sink in timed.items() if sink.clock == clock}
        untimed = sum(sink.clock == clock for key, sink in sinks.items() if key not in timed)
        if not members or untimed:
            reason = f"{untimed} of its sinks without an early or a late arrival" if untimed else "no flip-flop or SRAM clock pin"
            if args.level == "top":
                verdict(f"insertion {clock}", False, reason)
            verdict(f"skew {clock}", False, reason)
            report.append(f"{clock:9} {reason}")
            continue
        first = min(members.values(), key=lambda sink: sink.early)
        last = max(members.values(), key=lambda sink: sink.late)
        figure = f"early {first.early:.3f} ns at {first.pin} to late {last.late:.3f} ns at {last.pin}, {len(members)} sinks"
        if args.level == "top":
            verdict(f"insertion {clock}", low <= first.early and last.late <= high,
                    f"{figure} (early at least {low:g}, late at most {high:g})")
        else:
            print(f"note insertion {clock} from the partition pin: {figure}")
        times = [nominal(sink) for sink in members.values()]
        print(f"note nominal {clock}: {min(times):.3f} to {max(times):.3f} ns, mean {statistics.mean(times):.3f} "
              f"(the window implies {band[0]:.3f} to {band[1]:.3f})")

        worst = worst_within(network, {sink.pin: sink for sink in members.values()})
        if worst is None:
            verdict(f"skew {clock}", True, f"one sink, {first.pin}")
            report.append(f"{clock:9} {1:6d}")
            continue
        skew, late_pin, early_pin, common = worst
        pessimism = network.pessimism(common)
        verdict(f"skew {clock}", skew <= SKEW_LIMIT,
                f"{skew:.3f} ns, late {late_pin} to early {early_pin}, CRPR {pessimism:.3f} at {common_name(common)} "
                f"(at most {SKEW_LIMIT:g})")
        report.append(f"{clock:9} {len(members):6d} {skew:7.3f} {pessimism:7.3f}   {late_pin}, {early_pin}, {common_name(common)}")

    # The partition was closed with its three clock pins arriving together, within the
    # 0.1 ns that its extra inter-clock uncertainty allows for.
    if args.level == "top":
        pins, unreached = defaultdict(dict), []
        for instance, clock, early, late in rows["pin"]:
            early, late = time_of(early), time_of(late)
            if early is None or late is None:
                unreached.append(f"{instance}/{clock}")
                continue
            time = (early + late) / 2
            pins[instance][clock] = min(time, pins[instance].get(clock, time))
        report += ["", "Partition clock pins, nominal arrival at the first cell inside (ns)", "",
                   f"{'instance':9} " + " ".join(f"{clock:>9}" for clock in CLOCKS) + f" {'spread':>7}"]
        spreads = {}
        for instance in PARTITIONS:
            times = pins.get(instance, {})
            if len(times) < len(CLOCKS):
                report.append(f"{instance:9} no arrival at {', '.join(sorted(set(CLOCKS) - set(times)))}")
                continue
            spreads[instance] = max(times.values()) - min(times.values())
            report.append(f"{instance:9} " + " ".join(f"{times[clock]:9.3f}" for clock in CLOCKS) + f" {spreads[instance]:7.3f}")
        if unreached:
            verdict("partition clock pins", False, f"{len(unreached)} loads of the partition clock pins without an arrival, {unreached[:3]}")
        elif len(spreads) < len(PARTITIONS):
            verdict("partition clock pins", False, f"{len(spreads)} of {len(PARTITIONS)} instances have arrivals at all three pins")
        else:
            instance = max(spreads, key=spreads.get)
            verdict("partition clock pins", spreads[instance] <= PIN_SPREAD_LIMIT,
                    f"{spreads[instance]:.3f} ns nominal between the three pins of {instance} (at most {PIN_SPREAD_LIMIT:g})")

    # skew across each ratio, between each launching and capturing flip-flop of a data path
    talks, untimed = defaultdict(set), defaultdict(set)
    for source, target, launch, capture in rows["talk"]:
        if flop_clock.get(launch) == source and flop_clock.get(capture) == target:
            if (launch, "CLK") in timed and (capture, "CLK") in timed:
                talks[source, target].add((launch, capture))
            else:
                untimed[source, target].add((launch, capture))
    directions = [f"{'launch':9} {'capture':9} {'pairs':>6} {'launch':>7} {'capture':>7} {'min':>7} {'max':>7}"]
    summary = [f"{'ratio':18} {'pairs':>6} {'flops':>6} {'skew':>7} {'CRPR':>7} {'spread':>7}   worst pair (launch to capture), common pin"]
    for one, other in RATIOS:
        worst, sides = None, defaultdict(set)
        for source, target in ((one, other), (other, one)):
            pairs = talks[source, target]
            if not pairs:
                directions.append(f"{source:9} {target:9} {0:6d}")
                continue
            skews = {(launch, capture): pair_skew(network, timed[launch, "CLK"], timed[capture, "CLK"]) for launch, capture in pairs}
            values = [skew for skew, _, _ in skews.values()]
            directions.append(f"{source:9} {target:9} {len(pairs):6d} {len({launch for launch, _ in pairs}):7d} "
                              f"{len({capture for _, capture in pairs}):7d} {min(values):7.3f} {max(values):7.3f}")
            pair = max(skews, key=lambda key: skews[key][0])
            if worst is None or skews[pair][0] > worst[1][0]:
                worst = (pair, skews[pair])
            for launch, capture in pairs:
                sides[source].add(launch)
                sides[target].add(capture)
        name = f"{one}/{other}"
        missed = len(untimed[one, other]) + len(untimed[other, one])
        if worst is None or missed:
            summary.append(f"{name:18} {0 if worst is None else len(talks[one, other]) + len(talks[other, one]):6d}")
            verdict(f"skew {name}", False, f"{missed} flip-flop pairs without an early or a late arrival" if missed
                    else "no data path between the two clocks found")
            continue
        near = [nominal(timed[flop, "CLK"]) for flop in sides[one]]
        far = [nominal(timed[flop, "CLK"]) for flop in sides[other]]
        spread = max(max(near) - min(far), max(far) - min(near))
        count = len(talks[one, other]) + len(talks[other, one])
        (launch, capture), (skew, common, pessimism) = worst
        summary.append(f"{name:18} {count:6d} {len(sides[one]) + len(sides[other]):6d} {skew:7.3f} {pessimism:7.3f} {spread:7.3f}   "
                       f"{launch} to {capture}, {common_name(common)}")
        verdict(f"skew {name}", skew <= SKEW_LIMIT,
                f"{skew:.3f} ns over {count} flip-flop pairs, {launch} to {capture}, CRPR {pessimism:.3f} at "
                f"{common_name(common)} (at most {SKEW_LIMIT:g})")
    report += ["", "Skew across each ratio (ns)", ""]
    report += textwrap.wrap(
        "A pair is a launching and a capturing flip-flop with a timed data path from one clock to the other. Its "
        "skew is the larger of the capture's late arrival less the launch's early one and the launch's late arrival "
        "less the capture's early one, each less the pessimism at the pair's common pin. The ratio's skew is the "
        f"largest over its pairs and is held to {SKEW_LIMIT:g} ns. The spread, the largest difference of nominal "
        "arrivals between any flip-flop of one clock and any of the other among the pairs, is given for information.", 115)
    report += ["", *summary, "", *directions]

    # SRAM read clock against the latest of its read-data flip-flops
    report += ["", "SRAM read clock lead, nominal arrivals (ns)", "",
               f"{'SRAM':44} {'B_CLK':>7} {'A_CLK':>7} {'flops':>6} {'earliest':>8} {'latest':>7} {'lead':>7}"]
    reads = defaultdict(set)
    for sram, flop, pin in rows["read"]:
        if pin == "D" and flop in flop_clock:
            reads[sram].add(flop)
    srams = sorted(instance for (instance, pin), sink in sinks.items() if sink.kind == "sram" and pin == "B_CLK")
    leads = {}
    for sram in srams:
        times = [nominal(timed[flop, "CLK"]) for flop in reads[sram] if (flop, "CLK") in timed]
        if not times or (sram, "B_CLK") not in timed or len(times) < len(reads[sram]):
            report.append(f"{sram:44} no read-data flip-flops or a missing arrival")
            continue
        clock = nominal(timed[sram, "B_CLK"])
        other = nominal(timed[sram, "A_CLK"]) if (sram, "A_CLK") in timed else float("nan")
        leads[sram] = max(times) - clock
        report.append(f"{sram:44} {clock:7.3f} {other:7.3f} {len(times):6d} {min(times):8.3f} {max(times):7.3f} {leads[sram]:7.3f}")
    if not srams or len(leads) < len(srams):
        verdict("SRAM lead", False, f"{len(leads)} of {len(srams)} SRAMs have read-data flip-flops and arrivals at all of them")
    else:
        sram = max(leads, key=leads.get)
        verdict("SRAM lead", leads[sram] <= LEAD_LIMIT,
                f"{leads[sram]:.3f} ns nominal at {sram}, {len(srams)} SRAMs (at most {LEAD_LIMIT:g})")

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
