# ECO route that keeps every wire it does not have to move (the ECO stage's last round).
#
# The installed detailed router can't route a few nets on a routed database: it stops on
# the wires that reach the SRAMs' off-grid pins and the ports (DRT-1010), and with those
# nets taken out too it leaves 225,115 violations that its first passes don't reduce
# (runs E2 to E7, runs/eco_incremental). Here the router never reads a kept wire: in a
# session of its own, built from the repaired database's DEF, each kept net becomes a
# special net whose wire is fixed shapes, so that only the nets to route are regular.
# Their new wires are then copied into the repaired database, whose other wires stay
# exactly as they were.
#
# Steps, by ECO_HELD_STEP, in the flow's run target (RESULTS_DIR is the ECO's folder):
#   cells   the cells that the repair added, resized or moved (6_0_routed against 6_0_eco),
#           and the nets whose pins it swapped in cells left in place
#   route   the scratch session: route the changed nets, the nets whose Metal1 and Metal2
#           wires cross a changed cell, and those that the last passes' violations named or
#           (with ECO_HELD_NEAR um given) that have a shape within that reach of one; a
#           pass that would repeat the last one (with ECO_HELD_STUCK_NEAR um given) also
#           routes the kept nets nearest the last pass's spots
#   splice  the routed nets' wires copied into 6_0_eco.odb, written as 6_0_spliced.odb
# and, run by python3 alone, "violations REPORT SPOTS": the nets named in a route's violations,
# whose boxes are added to the file SPOTS.
import os
import re
import sys


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def wire_shapes(odb, wire):
    """The shapes of a wire as plain values: (via or None, layer or None, box, x, y).
    The iterator fills one shape object in turn, so nothing of it is kept."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        item = odb.dbWirePathShape()
        while itr.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise SystemExit(f"ECO held route: a block via in the wire of {wire.getNet().getName()}")
                shapes.append((via, None, (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               item.point.getX(), item.point.getY()))
            else:
                shapes.append((None, shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), 0, 0))
    return shapes


class BoxIndex:
    """Boxes in buckets of a coarse grid, for overlap queries."""

    def __init__(self, boxes, step):
        self.step = step
        self.buckets = {}
        for box in boxes:
            for key in self.keys(box):
                self.buckets.setdefault(key, []).append(box)

    def keys(self, box):
        x0, y0, x1, y1 = box
        for i in range(x0 // self.step, x1 // self.step + 1):
            for j in range(y0 // self.step, y1 // self.step + 1):
                yield i, j

    def hits(self, box):
        x0, y0, x1, y1 = box
        for key in self.keys(box):
            for bx0, by0, bx1, by1 in self.buckets.get(key, ()):
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    return True
        return False


def def_patches(path):
    """The RECT patches of each net's routing in a DEF, as (layer, box) by net name: the
    wire iterator of the installed database does not return them."""
    patches = {}
    rect = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    in_nets = False
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1]
            for layer, x, y, x0, y0, x1, y1 in rect.findall(text):
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    # the DEF escapes brackets that the database's names may or may not escape
    for name in list(patches):
        patches.setdefault(name.replace("\\", ""), patches[name])
    return patches


def step_cells(res):
    import odb
    before = odb.dbDatabase.create()
    odb.read_db(before, os.path.join(res, "6_0_routed.odb"))
    after = odb.dbDatabase.create()
    odb.read_db(after, os.path.join(res, "6_0_eco.odb"))
    old = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
           for inst in before.getChip().getBlock().getInsts()}
    changed = []
    for inst in after.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if old.get(inst.getName()) != (master, inst.getLocation(), inst.getOrient()):
            changed.append(inst.getName())
    print(f"ECO held route: {len(changed)} cells added, resized or moved")
    with open(os.path.join(res, "6_0_eco.cells"), "w") as stream:
        stream.write("".join(name + "\n" for name in changed))
    # The repair also swaps the pins of cells that it leaves in place, so a net can change
    # its pins without touching a changed cell: such nets are routed again too.
    def pins(net):
        return sorted([(it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()]
                      + [("", bterm.getName()) for bterm in net.getBTerms()])
    old_nets = {net.getName(): pins(net) for net in before.getChip().getBlock().getNets()}
    listed = set(read_lines(os.path.join(res, "6_0_eco.netlist")))
    swapped = [net.getName() for net in after.getChip().getBlock().getNets()
               if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()
               and net.getName() not in listed and old_nets.get(net.getName()) != pins(net)]
    print(f"ECO held route: {len(swapped)} more nets whose pins changed in cells left in place")
    with open(os.path.join(res, "6_0_eco.netlist"), "a") as stream:
        stream.write("".join(name + "\n" for name in swapped))


def step_route(res):
    import odb
    from openroad import Design, Tech
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(res, "6_0_eco.def"))
    block = design.getBlock()
    patches = def_patches(os.path.join(res, "6_0_routed.def"))
    passes = int(os.environ.get("ECO_HELD_PASS", "1"))
    # With ECO_HELD_CARRY = 1, a pass after the first keeps the wires of the earlier passes
    # as fixed shapes too, and routes only the nets named by or near the last pass's
    # violations. Run T14's first pass left 34 violations spread over the band, and its
    # second, which routed every changed net again, started from 17,830.
    carry = os.environ.get("ECO_HELD_CARRY", "0") == "1"
    if carry and os.environ.get("ECO_HELD_ANTENNA_LAST", "0") != "1":
        raise SystemExit("ECO held route: ECO_HELD_CARRY needs ECO_HELD_ANTENNA_LAST, so that only the last pass places diodes")
    origin = {}
    if carry and passes > 1:
        for line in read_lines(os.path.join(res, "6_0_held.origin")):
            name, number = line.rsplit(" ", 1)
            origin[name] = int(number)
        if not origin:
            raise SystemExit("ECO held route: no earlier pass to carry")
    carried = carry and passes > 1
    route = set() if carried else set(read_lines(os.path.join(res, "6_0_eco.netlist")))
    spot_file = "6_0_eco.last_spots" if carried else "6_0_eco.spots"
    release_file = "6_0_eco.last_release" if carried else "6_0_eco.release"
    # nets whose wires on Metal1, Via1 or Metal2 cross a changed cell (its new pins may lie
    # under them), within 0.5 um
    bloat = int(0.5 * block.getDbUnitsPerMicron())
    boxes = []
    for name in read_lines(os.path.join(res, "6_0_eco.cells")):
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"ECO held route: no cell {name} in the DEF")
        box = inst.getBBox()
        boxes.append((box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat))
    low = {"Metal1", "Via1", "Metal2"}
    dbu = block.getDbUnitsPerMicron()
    cells = BoxIndex(boxes, 20 * dbu)
    # spots of the last passes' violations, ECO_HELD_NEAR um around (none when 0, the
    # default): every net with a shape there is routed again too, so that the router can
    # move what it ran into. The reach doubles with each pass after the second, since a
    # spot that one reach did not clear needs more room (run T13's passes fell only from
    # 93 to 80 and 62 violations at 1 um).
    # A spot counts only on its own layer and the vias that land on it: releasing every net
    # that passed over run T14's Metal2 spots took 1,003 nets of 460 um on average, and
    # their new route began with 20,263 violations, most of them on Metal3 to Metal5.
    reach = float(os.environ.get("ECO_HELD_NEAR", "0")) * 2 ** max(0, passes - 2)
    spot_boxes = {}
    for line in read_lines(os.path.join(res, spot_file)) if reach > 0 else []:
        fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        spot_boxes.setdefault(fields[4] if len(fields) > 4 else None, []).append(
            (int((x0 - reach) * dbu), int((y0 - reach) * dbu), int((x1 + reach) * dbu), int((y1 + reach) * dbu)))
    spots = {layer: BoxIndex(boxes, 20 * dbu) for layer, boxes in spot_boxes.items()}

    def crosses(wire):
        for via, layer, box, _, _ in wire_shapes(odb, wire):
            if (via.getBottomLayer() if via is not None else layer).getName() in low and cells.hits(box):
                return True
        return False

    def near_spot(wire):
        for via, layer, box, _, _ in wire_shapes(odb, wire):
            names = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via is not None else {layer.getName()}
            for name in names | {None}:
                if name in spots and spots[name].hits(box):
                    return True
        return False

    def signal(net):
        return net is not None and net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()

    crossing = [] if carried else [net.getName() for net in block.getNets()
                if signal(net) and net.getName() not in route and net.getWire() is not None and crosses(net.getWire())]
    # the router's reports escape brackets that the database's names may not
    def own_name(name):
        for candidate in (name, name.replace("\\", "")):
            if block.findNet(candidate) is not None:
                return candidate
        return name
    named = sorted({own_name(name) for name in read_lines(os.path.join(res, release_file))})
    named = [name for name in named if name not in route and name not in crossing and signal(block.findNet(name))]
    taken = route | set(crossing) | set(named)
    earlier = {}

    def earlier_pass(number):
        if number not in earlier:
            pass_db = odb.dbDatabase.create()
            odb.read_db(pass_db, os.path.join(res, f"6_0_held_{number}.odb"))
            earlier[number] = (pass_db.getChip().getBlock(), def_patches(os.path.join(res, f"6_0_held_{number}.def")))
        return earlier[number]

    # a net that an earlier pass routed lies where that pass put it
    def present_wire(net):
        if net.getName() in origin:
            source = earlier_pass(origin[net.getName()])[0].findNet(net.getName())
            return source.getWire() if source is not None else None
        return net.getWire()

    near = []
    for net in block.getNets() if spot_boxes else []:
        if signal(net) and net.getName() not in taken:
            wire = present_wire(net)
            if wire is not None and near_spot(wire):
                near.append(net.getName())
    named += near
    route |= set(crossing) | set(named)
    # A pass that would route the same nets as the last one, among the same kept wires,
    # gives the same route (trial E22: the third to fifth passes each left the same Metal3
    # spot at an SRAM's corner). With ECO_HELD_STUCK_NEAR um given, such a pass routes
    # again the kept nets nearest the last pass's spots too: those with a shape within that
    # reach on a spot's layer, the reach doubled until one is found, up to 16 times the
    # given reach. They are added to the released nets, so that the later passes route them
    # as well.
    # A round's first pass has no last pass to repeat, and a repair that changed no net
    # leaves nothing to route (release trial R13's third held round stopped here on its
    # first pass, with an empty set of nets equal to the empty "last" one).
    stuck_near = float(os.environ.get("ECO_HELD_STUCK_NEAR", "0"))
    last_routed = set(read_lines(os.path.join(res, "6_0_held.netlist"))) if passes > 1 else set()
    if stuck_near > 0 and not carried and passes > 1 and route and route == last_routed:
        last_spots = read_lines(os.path.join(res, "6_0_eco.last_spots"))
        if not last_spots:
            raise SystemExit("ECO held route: a pass repeats the last one, but the last pass left no spot")
        stuck = []
        stuck_reach = stuck_near / 2
        while not stuck and stuck_reach < 16 * stuck_near:
            stuck_reach *= 2
            boxes_by_layer = {}
            for line in last_spots:
                fields = line.split()
                x0, y0, x1, y1 = (float(value) for value in fields[:4])
                boxes_by_layer.setdefault(fields[4] if len(fields) > 4 else None, []).append(
                    (int((x0 - stuck_reach) * dbu), int((y0 - stuck_reach) * dbu),
                     int((x1 + stuck_reach) * dbu), int((y1 + stuck_reach) * dbu)))
            index = {layer: BoxIndex(boxes, 20 * dbu) for layer, boxes in boxes_by_layer.items()}
            for net in block.getNets():
                if not signal(net) or net.getName() in route or net.getWire() is None:
                    continue
                for via, layer, box, _, _ in wire_shapes(odb, net.getWire()):
                    names = ({via.getBottomLayer().getName(), via.getTopLayer().getName()}
                             if via is not None else {layer.getName()})
                    if any(name in index and index[name].hits(box) for name in names | {None}):
                        stuck.append(net.getName())
                        break
        print(f"ECO held route: the pass repeats the last one; {len(stuck)} kept nets within "
              f"{stuck_reach:g} um of its spots routed again: {' '.join(sorted(stuck))}")
        if stuck:
            with open(os.path.join(res, "6_0_eco.release"), "a") as stream:
                stream.write("".join(name + "\n" for name in stuck))
            named += stuck
            route |= set(stuck)
    held = 0
    patched = 0
    tech_db = block.getDataBase().getTech()
    kept_from_passes = 0
    for net in block.getNets():
        if not signal(net):
            continue
        wire = net.getWire()
        if net.getName() in route:
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if net.getName() in origin:
            pass_block, pass_patches = earlier_pass(origin[net.getName()])
            source = pass_block.findNet(net.getName())
            if source is None or source.getWire() is None:
                raise SystemExit(f"ECO held route: pass {origin[net.getName()]} has no wire for {net.getName()}")
            if wire is not None:
                odb.dbWire_destroy(wire)
            swire = odb.dbSWire_create(net, "ROUTED")
            for via, layer, (x0, y0, x1, y1), x, y in wire_shapes(odb, source.getWire()):
                if via is not None:
                    odb.dbSBox_create(swire, tech_db.findVia(via.getName()), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, tech_db.findLayer(layer.getName()), x0, y0, x1, y1, "NONE")
            for layer, (x0, y0, x1, y1) in pass_patches.get(net.getName(), []):
                odb.dbSBox_create(swire, tech_db.findLayer(layer), x0, y0, x1, y1, "NONE")
            net.setSpecial()
            kept_from_passes += 1
            continue
        if wire is None:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for via, layer, (x0, y0, x1, y1), x, y in wire_shapes(odb, wire):
            if via is not None:
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, layer, x0, y0, x1, y1, "NONE")
        for layer, (x0, y0, x1, y1) in patches.get(net.getName(), []):
            odb.dbSBox_create(swire, block.getDataBase().getTech().findLayer(layer), x0, y0, x1, y1, "NONE")
            patched += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    total = sum(len(items) for items in patches.values())
    print(f"ECO held route: {patched} of the routed database's {total} patches kept as fixed shapes")
    if carried:
        print(f"ECO held route: {kept_from_passes} nets kept as routed by earlier passes")
    print(f"ECO held route: {held} nets held as fixed shapes; to route: {len(route)} "
          f"({len(crossing)} crossing a changed cell, {len(named)} named by or within {reach:g} um of the last passes' violations)")
    if carry:
        for name in route:
            origin[name] = passes
        with open(os.path.join(res, "6_0_held.origin"), "w") as stream:
            stream.write("".join(f"{name} {number}\n" for name, number in sorted(origin.items())))
    with open(os.path.join(res, "6_0_held.netlist"), "w") as stream:
        stream.write("".join(name + "\n" for name in sorted(origin if carry else route)))
    tcl = design.evalTclString
    # the session's own tools take the flow's thread count only when told
    tcl(f"set_thread_count {int(os.environ.get('NUM_CORES', '1'))}")
    tcl("source $::env(FASTROUTE_TCL)")
    if os.environ.get("ECO_GRT_TCL"):
        tcl("source $::env(ECO_GRT_TCL)")
    reports = os.environ["REPORTS_DIR"]
    drc_report = f"{reports}/6_held_drc.rpt"
    # the pass counts the violations of its own report only: an earlier pass's is removed
    if os.path.exists(drc_report):
        os.remove(drc_report)
    if not route:
        # a repair that changed no net leaves nothing to route, and the router stops on an
        # empty set of guides (DRT-0626) without ending the session: it is not run, and the
        # pass's report is empty
        print("ECO held route: no net to route; the router is not run")
        open(drc_report, "w").close()
    else:
        tcl(f"global_route -congestion_report_file {reports}/6_held_congestion.rpt -verbose")
        route_command = (f"detailed_route -output_drc {drc_report} "
                         f"-droute_end_iter {os.environ.get('ECO_HELD_ITERATIONS', '8')} -verbose 1")
        tcl(route_command)
        if not os.path.exists(drc_report):
            raise SystemExit("ECO held route: the detailed router wrote no report, see the step's log")
        # antenna rules on the new wires (the kept ones are special and not checked): diodes
        # and a new route of the nets, as the stock flow repairs (run L16's first held route
        # left four nets over the Metal3 ratio). With ECO_HELD_ANTENNA_LAST = 1 only a pass
        # without violations is checked, since the next pass routes the others again (the
        # check took 4 minutes at the top).
        with open(drc_report) as stream:
            left = sum(1 for line in stream if line.startswith("violation type"))
        last_only = os.environ.get("ECO_HELD_ANTENNA_LAST", "0") == "1"
        repairs = int(os.environ.get("ECO_HELD_ANTENNA_REPAIRS", "3"))
        checked = left == 0 or not last_only
        clean = False
        for round in range(1, repairs + 1) if checked else ():
            if not int(tcl(f"check_antennas -report_file {reports}/6_held_antenna_{round}.log") or 0):
                clean = True
                break
            tcl("repair_antennas -ratio_margin 10")
            os.remove(drc_report)
            tcl(route_command)
            if not os.path.exists(drc_report):
                raise SystemExit("ECO held route: the detailed router wrote no report, see the step's log")
        # With ECO_HELD_ANTENNA_NAMED = 1 the route after the last repair is checked too, and
        # each net still over a ratio is written into the pass's report as a violation, so
        # that the pass is not clean and the next one routes that net again. In release
        # trial R7's first held round the last pass's route ended clean, but one net at a scan
        # input (Metal2 ratio 252 against 200) stayed over after three repairs, each of which
        # had placed a diode, and the round's final check stopped the flow (FLW-0952).
        if checked and not clean and os.environ.get("ECO_HELD_ANTENNA_NAMED", "0") == "1":
            final = f"{reports}/6_held_antenna_final.log"
            if int(tcl(f"check_antennas -report_file {final}") or 0):
                over = antenna_nets(final)
                if not over:
                    raise SystemExit(f"ECO held route: check_antennas failed but {final} names no net over a ratio")
                with open(drc_report, "a") as stream:
                    for name in over:
                        net = block.findNet(name)
                        if net is None:
                            net = block.findNet(name.replace("\\", ""))
                        if net is None:
                            raise SystemExit(f"ECO held route: antenna report names {name}, which is no net")
                        box = net_box(net)
                        # the spot's layer is "Antenna", which no shape has, so that
                        # ECO_HELD_NEAR does not release every net in the named net's box
                        stream.write(f"violation type: Antenna\n\tsrcs: net:{name}\n"
                                     f"\tbbox = ({box[0]:.4f}, {box[1]:.4f}) - ({box[2]:.4f}, {box[3]:.4f}) on Layer Antenna\n")
                print(f"ECO held route: {len(over)} nets still over an antenna ratio, named for the next pass")
    odb.write_db(design.getDb(), os.path.join(res, "6_0_held.odb"))
    if carry:
        odb.write_db(design.getDb(), os.path.join(res, f"6_0_held_{passes}.odb"))
        tcl(f"write_def {res}/6_0_held_{passes}.def")


def step_splice(res):
    import odb
    main = odb.dbDatabase.create()
    odb.read_db(main, os.path.join(res, "6_0_eco.odb"))
    held = odb.dbDatabase.create()
    odb.read_db(held, os.path.join(res, "6_0_held.odb"))
    for kind in ("getLayers", "getVias"):
        if [item.getName() for item in getattr(main.getTech(), kind)()] != \
           [item.getName() for item in getattr(held.getTech(), kind)()]:
            raise SystemExit("ECO held route: the two sessions' technologies differ")
    # diodes that the scratch session's antenna repair placed
    masters = {}
    for lib in main.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master
    diodes = 0
    main_block_early = main.getChip().getBlock()
    for inst in held.getChip().getBlock().getInsts():
        if main_block_early.findInst(inst.getName()) is not None:
            continue
        master = masters.get(inst.getMaster().getName())
        if master is None:
            raise SystemExit(f"ECO held route: no master {inst.getMaster().getName()} for {inst.getName()}")
        copy = odb.dbInst_create(main_block_early, master, inst.getName())
        copy.setOrient(inst.getOrient())
        copy.setLocation(*inst.getLocation())
        copy.setPlacementStatus("PLACED")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            target = main_block_early.findNet(net.getName())
            if target is None:
                raise SystemExit(f"ECO held route: no net {net.getName()} for {inst.getName()}")
            copy.findITerm(iterm.getMTerm().getName()).connect(target)
        diodes += 1
    print(f"ECO held route: {diodes} cells of the antenna repair placed in the repaired database")
    routed = odb.dbDatabase.create()
    odb.read_db(routed, os.path.join(res, "6_0_routed.odb"))
    main_block = main.getChip().getBlock()
    held_block = held.getChip().getBlock()
    routed_block = routed.getChip().getBlock()

    def shape_list(wire):
        return sorted(((via if via is not None else layer).getName(), box)
                      for via, layer, box, _, _ in wire_shapes(odb, wire))

    origin = {}
    for line in read_lines(os.path.join(res, "6_0_held.origin")):
        name, number = line.rsplit(" ", 1)
        origin[name] = int(number)
    pass_blocks = {}

    def source_block(name):
        if name not in origin:
            return held_block
        number = origin[name]
        if number not in pass_blocks:
            pass_db = odb.dbDatabase.create()
            odb.read_db(pass_db, os.path.join(res, f"6_0_held_{number}.odb"))
            pass_blocks[number] = pass_db.getChip().getBlock()
        return pass_blocks[number]

    copied = 0
    for name in read_lines(os.path.join(res, "6_0_held.netlist")):
        source = source_block(name).findNet(name)
        target = main_block.findNet(name)
        if source is None or target is None:
            raise SystemExit(f"ECO held route: net {name} is missing")
        if source.getWire() is None:
            if len(target.getITerms()) + len(target.getBTerms()) > 1:
                raise SystemExit(f"ECO held route: net {name} was not routed")
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(source.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.VIA):
                raise SystemExit(f"ECO held route: the wire of {name} refers to an object of its own block")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        wire = odb.dbWire_create(target)
        wire.append(source.getWire())
        if shape_list(wire) != shape_list(source.getWire()):
            raise SystemExit(f"ECO held route: the wire of {name} changed in the copy")
        copied += 1
    print(f"ECO held route: {copied} wires copied into the repaired database")
    # The repair's extraction rewrote every wire of the repaired database and dropped the
    # router's patches: each kept net takes its wire from the routed database again.
    rerouted = set(read_lines(os.path.join(res, "6_0_held.netlist")))
    restored = 0
    for net in main_block.getNets():
        if net.getName() in rerouted or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getWire() is None:
            continue
        source = routed_block.findNet(net.getName())
        if source is None or source.getWire() is None:
            raise SystemExit(f"ECO held route: kept net {net.getName()} has no wire in the routed database")
        pins = sorted((it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms())
        if pins != sorted((it.getInst().getName(), it.getMTerm().getName()) for it in source.getITerms()):
            raise SystemExit(f"ECO held route: kept net {net.getName()} changed its pins")
        odb.dbWire_destroy(net.getWire())
        odb.dbWire_create(net).append(source.getWire())
        restored += 1
    print(f"ECO held route: {restored} kept wires restored from the routed database")
    odb.write_db(main, os.path.join(res, "6_0_spliced.odb"))


def antenna_nets(report):
    """The nets that a check_antennas report names with a ratio over its limit."""
    over = []
    name = None
    with open(report) as stream:
        for line in stream:
            match = re.match(r"\s*Net:\s*(\S+)", line)
            if match:
                name = match.group(1)
            elif "VIOLATED" in line:
                if name is None:
                    raise SystemExit(f"ECO held route: a violation before any net in {report}")
                if name not in over:
                    over.append(name)
    return over


def net_box(net):
    """The box in um of a net's pins, for the violation spots."""
    dbu = net.getBlock().getDbUnitsPerMicron()
    boxes = [term.getBBox() for term in net.getITerms()]
    boxes += [pin.getBBox() for term in net.getBTerms() for pin in term.getBPins()]
    if not boxes:
        raise SystemExit(f"ECO held route: net {net.getName()} has no pin")
    return (min(b.xMin() for b in boxes) / dbu, min(b.yMin() for b in boxes) / dbu,
            max(b.xMax() for b in boxes) / dbu, max(b.yMax() for b in boxes) / dbu)


def step_violations(report, spots):
    names = set()
    count = 0
    with open(report) as stream, open(spots, "a") as spot_stream:
        for line in stream:
            if line.startswith("violation type"):
                count += 1
            match = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)(?: on Layer (\S+))?", line)
            if match:
                spot_stream.write(" ".join(value for value in match.groups() if value) + "\n")
            match = re.match(r"\s*srcs:\s*(.*)", line)
            if match:
                names.update(token[4:] for token in match.group(1).split() if token.startswith("net:"))
    print(count, file=sys.stderr)
    for name in sorted(names):
        print(name)


if len(sys.argv) > 3 and sys.argv[1] == "violations":
    step_violations(sys.argv[2], sys.argv[3])
else:
    step = os.environ.get("ECO_HELD_STEP", "")
    steps = {"cells": step_cells, "route": step_route, "splice": step_splice}
    if step not in steps:
        raise SystemExit(f"ECO held route: unknown step '{step}'")
    steps[step](os.environ["RESULTS_DIR"])
