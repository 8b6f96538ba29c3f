#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted routed layout.

usage: rc_fit.py DEF SPEF [--nets FILE]

DEF is a routed database written as DEF (the flow's 6_final.def), SPEF its extraction with
the kit's rules and the technology LEF's cut resistances, unscaled (C_UNIT 1 PF, as
flow/common/eco_extract.tcl writes it). For every signal net with 20 um or more of routed
wire, the routed length on each layer and the vias on each cut are read from the DEF, and
the net's total capacitance and the sum of its resistors from the SPEF. Least squares with
no constant term then gives:
  capacitance per um of each routing layer  (C_net = sum of c_layer * length_layer),
  resistance per um of each layer and per cut (R_net = sum of r_layer * length + r_cut * cuts),
and the signal wires' mean capacitance per um. The clock tree's nets are left out. The
values are printed in the units of set_layer_rc (kohm and pF per um), as
flow/common/layer_rc.tcl lists them, with the platform's correlated values beside them.

Fails (exit 1) when a file can't be read, no net of the DEF is found in the SPEF, a routing
segment of the DEF can't be parsed, or a layer carries too little wire to be fitted.
"""
import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
MIN_LENGTH = 20.0
MIN_LAYER_WIRE = 5000.0


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """per-net routed length per layer (um), cuts per via layer, and the set of clock nets"""
    lengths, cuts, clock = {}, {}, set()
    dbu = None
    name = None
    in_nets = False
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) (?:\d+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*)")
    via = re.compile(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d) (?:\d+ )?\( -?\d+ -?\d+ (?:-?\d+ )?\) (\S+)")
    point = re.compile(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d) (?:\d+ )?\( -?\d+ -?\d+ (?:-?\d+ )?\) (RECT|;|$)")
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    lengths[name] = collections.Counter()
                    cuts[name] = collections.Counter()
                if "USE CLOCK" in text:
                    clock.add(name)
                if "ROUTED" not in text and not text.startswith("NEW"):
                    continue
                m = segment.search(text)
                if m:
                    layer, x1, y1, x2, y2 = m.groups()
                    x1, y1 = float(x1), float(y1)
                    x2 = x1 if x2 == "*" else float(x2)
                    y2 = y1 if y2 == "*" else float(y2)
                    lengths[name][layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
                    continue
                m = via.search(text)
                if m and m.group(2) not in ("RECT", ";"):
                    cut = re.match(r"(Via\d|TopVia\d)", m.group(2))
                    if not cut:
                        fail(f"unparsed via in {path}: {text}")
                    cuts[name][cut.group(1)] += 1
                    continue
                if point.search(text):
                    continue
                fail(f"unparsed routing line in {path}: {text}")
    if dbu is None or not lengths:
        fail(f"no units or no nets in {path}")
    return lengths, cuts, clock


def read_spef(path):
    """per-net total capacitance (pF) and sum of resistances (ohm)"""
    names, caps, res = {}, {}, {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                fail(f"{path}: expected C_UNIT 1 PF (unscaled), found {line.strip()}")
            if line.startswith("*R_UNIT") and line.split()[1:3] != ["1", "OHM"]:
                fail(f"{path}: expected R_UNIT 1 OHM, found {line.strip()}")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1].replace("\\", ""))
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None if section != "map" else section
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
                elif fields:
                    fail(f"unparsed resistor in {path}: {line.strip()}")
    if not caps:
        fail(f"no *D_NET in {path}")
    return caps, res


def platform_values():
    # the platform's correlated values (setRC.tcl), per um, for the comparison only
    return {"Metal2": (2.53519e-03, 1.69121e-04), "Metal3": (1.54329e-03, 1.82832e-04),
            "Metal4": (6.31424e-04, 1.66454e-04), "Metal5": (6.84051e-04, 8.57431e-05)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--nets", help="write each fitted net's name, extracted pF and routed um")
    args = parser.parse_args()
    lengths, cuts, clock = read_def(args.def_file)
    caps, res = read_spef(args.spef_file)
    rows, cap, rsum, names = [], [], [], []
    for name, per_layer in lengths.items():
        if name in clock or name not in caps:
            continue
        if sum(per_layer.values()) < MIN_LENGTH:
            continue
        rows.append([per_layer[layer] for layer in LAYERS] + [cuts[name][cut] for cut in CUTS])
        cap.append(caps[name] * 1000.0)
        rsum.append(res[name])
        names.append(name)
    if not rows:
        fail("no routed signal net of the DEF was found in the SPEF")
    a = np.array(rows)
    cap = np.array(cap)
    rsum = np.array(rsum)
    for i, layer in enumerate(LAYERS):
        if a[:, i].sum() < MIN_LAYER_WIRE:
            fail(f"{layer} carries {a[:, i].sum():.0f} um of fitted wire, under {MIN_LAYER_WIRE:.0f}")
    c, *_ = np.linalg.lstsq(a[:, :4], cap, rcond=None)
    r, *_ = np.linalg.lstsq(a, rsum, rcond=None)
    predicted = a[:, :4] @ c
    total = a[:, :4].sum(axis=1)
    print(f"signal nets fitted: {len(rows)} of {len(lengths)} (routed length {MIN_LENGTH:.0f} um or more, clock nets left out)")
    print(f"capacitance fit: rms residual {np.sqrt(np.mean((cap - predicted) ** 2)):.2f} fF, "
          f"mean relative error {np.mean(np.abs(cap - predicted) / cap) * 100:.1f}%")
    plat = platform_values()
    print("layer    R kohm/um (platform)      C pF/um (platform)")
    for i, layer in enumerate(LAYERS):
        print(f"{layer}   {r[i] / 1000:.3e} ({plat[layer][0]:.3e})   {c[i] / 1000:.4e} ({plat[layer][1]:.4e})")
    for i, cut in enumerate(CUTS):
        print(f"{cut}     {r[4 + i]:.2f} ohm a cut")
    print(f"signal wire mean: C {cap.sum() / total.sum() / 1000:.4e} pF/um, "
          f"R {np.average(r[:4], weights=a[:, :4].sum(axis=0)) / 1000:.3e} kohm/um")
    pc = a[:, :4] @ np.array([plat[layer][1] * 1000 for layer in LAYERS])
    print("extracted over the platform's capacitance per um, by routed length:")
    for lo, hi in [(20, 100), (100, 300), (300, 600), (600, 1e9)]:
        sel = (total >= lo) & (total < hi)
        if sel.any():
            print(f"  {lo:.0f} to {hi if hi < 1e9 else 'any':} um: {sel.sum()} nets, {cap[sel].sum() / pc[sel].sum():.3f}")
    if args.nets:
        with open(args.nets, "w") as out:
            for name, extracted, length in zip(names, cap, total):
                out.write(f"{name} {extracted:.3f} {length:.1f}\n")


if __name__ == "__main__":
    main()
