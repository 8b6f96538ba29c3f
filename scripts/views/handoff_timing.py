#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["zrtr_top", "zrtr_link"]
MODES = ["func", "shift"]
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


class Failure(Exception):
    pass


def port_groups(limits, config, mode):
    groups = []
    for entry in limits.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                groups.append({"label": " ".join(names), "names": names, "direction": direction, "budget": entry[key]})
    return groups


def sdc_delays(sdc):
    # {(direction, port): {"min": [values], "max": [values]}} from the written constraints
    found = {}
    line_pattern = re.compile(r"^set_(input|output)_delay (\S+) .*?-clock \[get_clocks \{(\S+)\}\]")
    for line in Path(sdc).read_text().splitlines():
        match = line_pattern.match(line)
        if not match:
            continue
        direction, value, clock = match[1], float(match[2]), match[3]
        sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
        for port in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
            for side in sides:
                found.setdefault((direction, port), {}).setdefault(side, []).append((value, clock))
    return found


def run_sta(script, env, log, threads):
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    with open(log, "w") as stream:
        run = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **env})
    text = Path(log).read_text(errors="replace")
    if run.returncode or re.search(r"^(Error|\[ERROR)", text, re.MULTILINE):
        tail = "\n".join(text.splitlines()[-15:])
        raise Failure(f"sta failed (exit {run.returncode}), see {log}:\n{tail}")


def libraries(level, corner, link_views):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells, sram = CORNERS[corner]
    libs = [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib", kit / f"sg13g2_sram/lib/{SRAM}_{sram}.lib"]
    if level == "zrtr_top":
        libs.append(Path(link_views) / f"zrtr_link_{corner}.lib")
    return libs


def slack_text(value):
    return "-" if value is None else f"{value:.3f}"


def level_reports(args, level):
    views = Path(args.views) / level
    reports, work = Path(args.reports), Path(args.work)
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    limits = tomllib.loads(Path(config["include"]).read_text()) if "include" in config else {}
    clocks, ports = [], []
    for mode in MODES:
        groups = port_groups(limits, config, mode)
        delays = sdc_delays(views / f"{level}.{mode}.sdc")
        for corner in CORNERS:
            name = f"{level}.{mode}.{corner}"
            facts = work / f"{name}.facts"
            facts.unlink(missing_ok=True)
            env = {"VIEWS_LIBS": " ".join(map(str, libraries(level, corner, args.link_views))),
                   "VIEWS_NETLIST": str(views / f"{level}.v"), "VIEWS_DESIGN": level,
                   "VIEWS_SPEF": str(views / f"{level}_{corner}.spef"), "VIEWS_SDC": str(views / f"{level}.{mode}.sdc"),
                   "VIEWS_MODE": mode, "VIEWS_CORNER": corner, "VIEWS_REPORT": str(reports / f"{name}.paths.txt"),
                   "VIEWS_FACTS": str(facts),
                   "VIEWS_PORT_GROUPS": " ".join("{%s} %s {%s}" % (group["label"], group["direction"], " ".join(group["names"]))
                                                 for group in groups)}
            print(f"timing {name}", flush=True)
            run_sta(Path(__file__).parent / "timing_report.tcl", env, work / f"{name}.log", args.threads)
            if not facts.exists():
                raise Failure(f"sta wrote no {facts}")
            rows = [line.split("\t") for line in facts.read_text().splitlines()]
            for row in rows:
                if row[0] == "clock":
                    _, delay, clock, worst, total, endpoints, failing = row
                    clocks.append((mode, corner, clock, delay, float(worst), float(total), int(endpoints), int(failing)))
            for group in groups:
                slack = {}
                count = 0
                for row in rows:
                    if row[0] == "port" and row[2] == group["label"]:
                        count = int(row[3])
                        slack[row[1]] = (float(row[4]) if row[4] else None, row[5] if len(row) > 5 else "")
                ports.append((mode, corner, group, count, slack, delays))

    lines = [f"Timing of {level} by mode, corner and capturing clock (ns)", "",
             "From the hand-off netlist, parasitics and constraints"
             + (", with the partitions by their Liberty views." if level == "zrtr_top" else "."),
             "Setup rows include recovery, hold rows removal. Full paths in the .paths.txt files beside this one.", "",
             f"{'mode':6} {'corner':6} {'clock':9} {'check':6} {'WNS':>8} {'TNS':>9} {'endpoints':>10} {'failing':>8}"]
    for mode, corner, clock, delay, worst, total, endpoints, failing in clocks:
        check = "setup" if delay == "max" else "hold"
        lines.append(f"{mode:6} {corner:6} {clock:9} {check:6} {worst:8.3f} {total:9.3f} {endpoints:10d} {failing:8d}")
    (reports / f"{level}_timing.txt").write_text("\n".join(lines) + "\n")

    lines = [f"Port budgets of {level} (ns)", "",
             f"The budgets are those of signoff/{level}.toml and the limits it includes. The constraints must set",
             "at least the budget's -max and at most its -min, and the worst path from or to the group must have a",
             "slack of zero or more.", "",
             f"{'mode':6} {'corner':6} {'ports':34} {'dir':4} {'count':>5} {'budget':>13} {'SDC min, max':>15} "
             f"{'setup':>8} {'hold':>8}  verdict"]
    misses = 0
    for mode, corner, group, count, slack, delays in ports:
        low, high = group["budget"]
        values = {"min": [], "max": []}
        for (direction, port), sides in delays.items():
            if direction == group["direction"] and any(fnmatch.fnmatchcase(port, name) for name in group["names"]):
                for side in values:
                    values[side] += [value for value, _ in sides.get(side, [])]
        problems = []
        if not count:
            problems.append("no port")
        if not values["max"] or min(values["max"]) < high - 1e-6:
            problems.append("SDC -max under the budget")
        if not values["min"] or max(values["min"]) > low + 1e-6:
            problems.append("SDC -min over the budget")
        setup, hold = slack.get("max", (None, ""))[0], slack.get("min", (None, ""))[0]
        if setup is None and hold is None:
            note = "no timed path"
        else:
            note = ""
            if setup is not None and setup < 0:
                problems.append(f"setup at {slack['max'][1]}")
            if hold is not None and hold < 0:
                problems.append(f"hold at {slack['min'][1]}")
        sdc = "-" if not values["max"] else f"{max(values['min'] or [0]):.3f}, {min(values['max']):.3f}"
        verdict = ("FAIL " + "; ".join(problems)) if problems else ("PASS" + (f" ({note})" if note else ""))
        misses += bool(problems)
        lines.append(f"{mode:6} {corner:6} {group['label']:34} {group['direction'][:3]:4} {count:5d} {f'{low:g}, {high:g}':>13} {sdc:>15} "
                     f"{slack_text(setup):>8} {slack_text(hold):>8}  {verdict}")
    (reports / f"{level}_ports.txt").write_text("\n".join(lines) + "\n")
    print(f"{level}: {misses} port group rows miss their budget, see {reports / f'{level}_ports.txt'}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing of both levels by mode and corner, with the port budgets.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views, one subfolder per level")
    parser.add_argument("--link-views", required=True, help="the partition's Liberty views that the top was built on")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="3")
    args = parser.parse_args()
    Path(args.reports).mkdir(parents=True, exist_ok=True)
    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        for level in LEVELS:
            level_reports(args, level)
    except Failure as error:
        print(f"FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
