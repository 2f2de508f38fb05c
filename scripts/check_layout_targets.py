#!/usr/bin/env python3
# dace-dcf layout target checks

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

import numpy
import odb

PROJECT = Path(__file__).resolve().parent.parent
FINAL_ODB = PROJECT / "build/flow/results/ihp-sg13g2/dace_dcf/base/6_final.odb"
MODES = {"func": "flow/sdc/dace_dcf_func.sdc", "shift": "flow/sdc/dace_dcf_shift.sdc",
         "mbist": "flow/sdc/dace_dcf_mbist.sdc"}
CORNERS = ("slow", "fast")
INJECTIONS = ("utilization", "clock_skew", "clock_slew", "decap", "spare", "tm2")

MACRO_NAME = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.u_fetch\.u_(even_lo|even_hi|odd_lo|odd_hi|thr)\.u_macro$")
DECAP_MASTER = re.compile(r"^sg13g2_decap_")

# TopMetal2 wide-line spacing (TM2.bR) and the GDS layer of drawn TopMetal2
TM2_WIDE_UM = 5.0
TM2_RUN_UM = 50.0
TM2_SPACE_UM = 5.0
TM2_GDS_LAYER = (134, 0)
TM2_SEARCH_UM = 200.0

results = []


def progress(message):
    print(f"layout_targets: {message}", flush=True)


def report(name, passed, figure, limit, note=""):
    results.append(passed)
    line = f"{'PASS' if passed else 'FAIL'} {name} {figure} {limit}"
    print(line + (f"  ({note})" if note else ""), flush=True)


def detail(message):
    print(f"     {message}", flush=True)


def parse_arguments():
    injections = """injections, applied in memory only:
  utilization  narrow the core by a tenth
  clock_skew   add 2 ns to the leaf buffer of the first core_clk register by name
  clock_slew   set set_max_transition -clock_path 0.05 on every clock after each mode's constraints
  decap        delete every decap
  spare        move the spare cluster that is nearest to the most cells to the core's lower left corner
  tm2          add a 2 um TopMetal2 wire, 200 um long, 3 um from the longest TopMetal2 strap"""
    parser = argparse.ArgumentParser(description="Layout targets that the sign-off does not measure",
                                     epilog=injections, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", default=str(FINAL_ODB), help="database to measure")
    parser.add_argument("--spef-slow", help="slow-corner SPEF, as the sign-off writes it")
    parser.add_argument("--spef-fast", help="fast-corner SPEF")
    parser.add_argument("--gds", help="GDS on which to measure TopMetal2 spacing as well")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC",
                        help="constraint mode, replacing the func, shift and mbist defaults")
    parser.add_argument("--work", default=str(PROJECT / "build/layout_targets"), help="folder for session files")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run at once, one thread each")
    parser.add_argument("--timeout", type=float, default=900, help="seconds allowed to each timing session")
    parser.add_argument("--inject", action="append", default=[], choices=INJECTIONS,
                        help="spoil the database in memory, to see a check fail")
    parser.add_argument("--utilization", type=float, default=53.0, help="target, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--skew-limit", type=float, default=0.50, help="ns, at each corner")
    parser.add_argument("--insertion-limit", type=float, default=3.0, help="ns, at each corner")
    parser.add_argument("--decap-share", type=float, default=4.0, help="least decap share of cell area, percent")
    parser.add_argument("--channel-decap-share", type=float, default=0.0,
                        help="decap share in each lane channel must exceed this, percent")
    parser.add_argument("--buffer-decap-share", type=float, default=50.0,
                        help="least share of clock buffers with a decap nearby, percent")
    parser.add_argument("--buffer-decap-um", type=float, default=10.0, help="clock buffer to decap distance")
    parser.add_argument("--clock-buffer", default=r"^(clkbuf|delaybuf)_",
                        help="instance names of the tree builder's buffers")
    parser.add_argument("--spare", default=r"^spare_", help="instance names of spare cells")
    parser.add_argument("--spare-radius-um", type=float, default=150.0)
    parser.add_argument("--spare-link-um", type=float, default=30.0,
                        help="spare cells closer than this belong to one cluster")
    return parser.parse_args()


def constraint_files(path, seen=None):
    """The SDC and every file it sources, as far as the names can be read from the text."""
    seen = seen if seen is not None else []
    path = Path(path)
    if path in seen or not path.is_file():
        return seen
    seen.append(path)
    for match in re.finditer(r"^\s*source\s+(.+)$", path.read_text(), re.MULTILINE):
        names = re.findall(r"[\w./-]+\.(?:sdc|tcl)", match.group(1))
        if names:
            target = Path(names[-1])
            constraint_files(target if target.is_file() else path.parent / target.name, seen)
    return seen


class Session:
    def __init__(self, arguments, mode, sdc, corner, work):
        self.mode, self.corner = mode, corner
        self.result = work / f"{mode}_{corner}.txt"
        self.log = work / f"{mode}_{corner}.log"
        self.environment = dict(os.environ, DCF_ODB=str(Path(arguments.odb).resolve()), DCF_SDC=str(sdc),
                                DCF_CORNER=corner, DCF_RESULT=str(self.result),
                                DCF_SPEF=getattr(arguments, f"spef_{corner}") or "",
                                DCF_INJECT=" ".join(arguments.inject))
        self.process = None
        self.started = 0.0
        self.error = None
        self.data = None

    def start(self):
        self.started = time.time()
        with open(self.log, "w") as log:
            self.process = subprocess.Popen(
                ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                 str(PROJECT / "scripts/check_clock_tree.tcl")],
                env=self.environment, stdout=log, stderr=subprocess.STDOUT, cwd=PROJECT)

    def finish(self):
        code = self.process.returncode
        if code != 0 or not self.result.is_file():
            self.error = f"openroad exited with {code}, see {self.log}"
            return
        data = {"sinks": {}, "slews": {}, "limits": {}, "notes": []}
        words = []
        for line in self.result.read_text().splitlines():
            words = line.split()
            if words[0] == "sink":
                clock, kind, _, pin, early, late = words[1:7]
                data["sinks"].setdefault(clock, []).append((kind, pin, (float(early) + float(late)) / 2))
            elif words[0] == "slew":
                data["slews"].setdefault(words[1], []).append((words[2], float(words[3])))
            elif words[0] == "limit":
                data["limits"][words[1]] = float(words[2])
            elif words[0] == "clock":
                data["sinks"].setdefault(words[1], [])
            elif words[0] in ("parasitics", "injected"):
                data["notes"].append(" ".join(words))
        if words != ["done"]:
            self.error = f"{self.result} is incomplete"
            return
        self.data = data


class SessionPool:
    started = []

    def __init__(self, sessions, jobs, timeout):
        self.waiting = list(sessions)
        self.running = []
        self.jobs = max(1, jobs)
        self.timeout = timeout

    def poll(self):
        for session in list(self.running):
            if session.process.poll() is not None:
                self.running.remove(session)
                session.finish()
                progress(f"timing session {session.mode} {session.corner} done in "
                         f"{time.time() - session.started:.0f} s")
            elif time.time() - session.started > self.timeout:
                session.process.kill()
                session.process.wait()
                self.running.remove(session)
                session.error = f"no result within {self.timeout:.0f} s"
        while self.waiting and len(self.running) < self.jobs:
            session = self.waiting.pop(0)
            session.start()
            SessionPool.started.append(session.process)
            self.running.append(session)
        return bool(self.waiting or self.running)

    def wait(self):
        while self.poll():
            time.sleep(1)


def plan_sessions(arguments, work):
    modes = dict(part.split("=", 1) for part in arguments.mode) if arguments.mode else dict(MODES)
    for name in modes:
        path = Path(modes[name])
        modes[name] = path if path.is_absolute() else PROJECT / path
    mentions = {name: any("set_max_transition" in file.read_text() for file in constraint_files(sdc))
                for name, sdc in modes.items()}
    sessions = []
    for name, sdc in modes.items():
        if name == next(iter(modes)) or mentions[name] or "clock_slew" in arguments.inject:
            sessions += [Session(arguments, name, sdc, corner, work) for corner in CORNERS]
    return modes, sessions


def check_clock_tree(arguments, modes, sessions):
    main_mode = next(iter(modes))
    for session in sessions:
        if session.mode != main_mode:
            continue
        if session.error:
            report(f"clock_tree.{session.corner}", False, "none", "-", session.error)
            continue
        for note in session.data["notes"]:
            detail(f"{session.mode} {session.corner}: {note}")
        detail(f"{session.mode} {session.corner}: arrivals at register clock pins, midway between early and late")
        for clock, sinks in sorted(session.data["sinks"].items()):
            name = f"{clock}.{session.corner}"
            if not sinks:
                report(f"clock_insertion.{name}", False, "none", f"{arguments.insertion_limit:.2f}",
                       "no register clock pin has an arrival")
                continue
            for kind in ("flop", "macro"):
                group = sorted((arrival, pin) for sort, pin, arrival in sinks if sort == kind)
                if not group:
                    detail(f"{name}: no {kind} clock pins")
                    continue
                spread = group[-1][0] - group[0][0]
                report(f"clock_skew.{name}.{kind}s", spread <= arguments.skew_limit, f"{spread:.3f}",
                       f"{arguments.skew_limit:.3f}")
                detail(f"{len(group)} {kind} clock pins from {group[0][0]:.3f} ns ({group[0][1]}) "
                       f"to {group[-1][0]:.3f} ns ({group[-1][1]})")
            arrivals = [arrival for _, _, arrival in sinks]
            largest = max(arrivals)
            report(f"clock_insertion.{name}", largest <= arguments.insertion_limit, f"{largest:.3f}",
                   f"{arguments.insertion_limit:.2f}", f"mean {sum(arrivals) / len(arrivals):.3f}")


def check_clock_slew(modes, sessions):
    limited = [session for session in sessions if session.data and session.data["limits"]]
    failed = [session for session in sessions if session.error]
    for session in failed:
        report(f"clock_path_slew.{session.mode}.{session.corner}", False, "none", "-", session.error)
    if not limited:
        if not failed:
            print(f"N/A  clock_path_slew - -  (no set_max_transition -clock_path in the constraints of "
                  f"{', '.join(modes)}, so clock-tree slew has no limit to meet)", flush=True)
        return
    for session in limited:
        for clock, limit in sorted(session.data["limits"].items()):
            slews = session.data["slews"].get(clock, [])
            if not slews:
                report(f"clock_path_slew.{session.mode}.{session.corner}.{clock}", False, "none", f"{limit:.3f}",
                       "no clock-tree pin read")
                continue
            pin, worst = max(slews, key=lambda item: item[1])
            over = sum(1 for _, slew in slews if slew > limit)
            report(f"clock_path_slew.{session.mode}.{session.corner}.{clock}", worst <= limit, f"{worst:.3f}",
                   f"{limit:.3f}", f"{len(slews)} pins, {over} over, worst at {pin}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def classify(instance):
    master = instance.getMaster()
    if master.isBlock():
        return "macro"
    if DECAP_MASTER.match(master.getName()):
        return "decap"
    kind = master.getType()
    if kind == "CORE_SPACER":
        return "filler"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    return "cell"


def area(instance):
    master = instance.getMaster()
    return master.getWidth() * master.getHeight()


def centres(block, instances):
    points = numpy.empty((len(instances), 2))
    for index, instance in enumerate(instances):
        box = instance.getBBox()
        points[index] = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return points / block.getDbUnitsPerMicron()


def inject_geometry(arguments, block, spare_pattern):
    dbu = block.getDbUnitsPerMicron()
    if "utilization" in arguments.inject:
        core = block.getCoreArea()
        narrowed = odb.Rect(core.xMin(), core.yMin(), core.xMax() - core.dx() // 10, core.yMax())
        block.setCoreArea(narrowed)
        progress("injected utilization: the core is a tenth narrower")
    if "decap" in arguments.inject:
        decaps = [instance for instance in block.getInsts() if classify(instance) == "decap"]
        for instance in decaps:
            odb.dbInst_destroy(instance)
        progress(f"injected decap: {len(decaps)} decaps deleted")
    if "spare" in arguments.inject:
        instances = list(block.getInsts())
        spares = [instance for instance in instances if spare_pattern.search(instance.getName())]
        clusters = spare_clusters(block, spares, arguments.spare_link_um)
        if clusters:
            cells = [instance for instance in instances
                     if classify(instance) in ("cell", "antenna") and not spare_pattern.search(instance.getName())]
            _, nearest = nearest_hub(centres(block, cells), numpy.array([centre for _, centre in clusters]))
            members, centre = clusters[int(numpy.bincount(nearest).argmax())]
            core = block.getCoreArea()
            for instance in members:
                # Spare cells are held in place, and odb refuses to move a FIRM cell.
                instance.setPlacementStatus("PLACED")
                x, y = instance.getLocation()
                instance.setLocation(int(core.xMin() + x - centre[0] * dbu), int(core.yMin() + y - centre[1] * dbu))
            progress(f"injected spare: the cluster nearest to the most cells, at ({centre[0]:.0f}, {centre[1]:.0f}) "
                     f"um, moved to the core's lower left corner")
        else:
            progress("injected spare: no spare cluster to move")
    if "tm2" in arguments.inject:
        layer = block.getDb().getTech().findLayer("TopMetal2")
        strap = max(tm2_special_boxes(block, layer)[0], key=lambda box: box.getDX())
        swire = strap.getSWire()
        odb.dbSBox_create(swire, layer, strap.xMin() + 100 * dbu, strap.yMax() + 3 * dbu,
                          strap.xMin() + 300 * dbu, strap.yMax() + 5 * dbu, "STRIPE")
        progress(f"injected tm2: a 2 um TopMetal2 wire 200 um long, 3 um above the {swire.getNet().getName()} "
                 f"strap at y {um(block, strap.yMin()):.1f} um")


def check_utilization(arguments, block, instances):
    areas = {}
    for instance in instances:
        kind = classify(instance)
        areas[kind] = areas.get(kind, 0) + area(instance)
    core = block.getCoreArea()
    figure = 100 * (areas.get("macro", 0) + areas.get("cell", 0) + areas.get("antenna", 0)) / (core.dx() * core.dy())
    low = arguments.utilization - arguments.utilization_tolerance
    high = arguments.utilization + arguments.utilization_tolerance
    report("utilization", low <= figure <= high, f"{figure:.2f}%", f"{low:.1f}-{high:.1f}%")
    square = block.getDbUnitsPerMicron() ** 2
    detail(f"core {um(block, core.dx()):.1f} x {um(block, core.dy()):.1f} um; macros "
           f"{areas.get('macro', 0) / square:,.0f} um2, cells {areas.get('cell', 0) / square:,.0f} um2, antenna "
           f"diodes {areas.get('antenna', 0) / square:,.0f} um2 counted; fillers, decaps and taps left out")


def lane_channels(block, macros):
    lanes = {}
    for instance in macros:
        match = MACRO_NAME.search(instance.getName())
        if match:
            row = "odd" if match.group(2).startswith("odd") else "even"
            lanes.setdefault(int(match.group(1)), {}).setdefault(row, []).append(instance.getBBox())
    channels = {}
    for lane, rows in sorted(lanes.items()):
        if set(rows) != {"odd", "even"}:
            continue
        boxes = rows["odd"] + rows["even"]
        bottom = max(box.yMax() for box in rows["odd"])
        top = min(box.yMin() for box in rows["even"])
        if bottom < top:
            channels[lane] = (min(box.xMin() for box in boxes), bottom, max(box.xMax() for box in boxes), top)
    return channels


def near_any(boxes, others, radius):
    """For each box, whether one of the others lies within radius (box to box, same units)."""
    size = max(radius, 20.0)
    bins = {}
    for index, (x0, y0, x1, y1) in enumerate(others):
        for column in range(int(x0 // size), int(x1 // size) + 1):
            for row in range(int(y0 // size), int(y1 // size) + 1):
                bins.setdefault((column, row), []).append(index)
    found = []
    for x0, y0, x1, y1 in boxes:
        hit = False
        candidates = set()
        for column in range(int((x0 - radius) // size), int((x1 + radius) // size) + 1):
            for row in range(int((y0 - radius) // size), int((y1 + radius) // size) + 1):
                candidates.update(bins.get((column, row), ()))
        for index in candidates:
            a0, b0, a1, b1 = others[index]
            gap_x = max(a0 - x1, x0 - a1, 0)
            gap_y = max(b0 - y1, y0 - b1, 0)
            if gap_x * gap_x + gap_y * gap_y <= radius * radius:
                hit = True
                break
        found.append(hit)
    return found


def check_decaps(arguments, block, instances):
    square = block.getDbUnitsPerMicron() ** 2
    kinds = [classify(instance) for instance in instances]
    decaps = [instance for instance, kind in zip(instances, kinds) if kind == "decap"]
    cells = [instance for instance, kind in zip(instances, kinds) if kind in ("cell", "antenna")]
    cell_area = sum(area(instance) for instance in cells)
    decap_area = sum(area(instance) for instance in decaps)
    share = 100 * decap_area / cell_area if cell_area else 0.0
    report("decap_share", share >= arguments.decap_share, f"{share:.2f}%", f"{arguments.decap_share:.1f}%")
    named = sum(1 for instance in decaps if instance.getName().startswith("FILLER"))
    detail(f"{len(decaps)} decaps ({named} from the filler step), {decap_area / square:,.0f} um2 over "
           f"{cell_area / square:,.0f} um2 of standard cells")

    # measure each lane channel
    channels = lane_channels(block, [instance for instance, kind in zip(instances, kinds) if kind == "macro"])
    if not channels:
        report("decap_channel", False, "none", "-", "no lane channel found between the macro rows")
    decap_points = centres(block, decaps) if decaps else numpy.empty((0, 2))
    cell_points = centres(block, cells) if cells else numpy.empty((0, 2))
    decap_areas = numpy.array([area(instance) for instance in decaps], dtype=float)
    cell_areas = numpy.array([area(instance) for instance in cells], dtype=float)
    for lane, box in channels.items():
        x0, y0, x1, y1 = (um(block, value) for value in box)

        def inside(points):
            return ((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))

        decap_in = inside(decap_points)
        cell_in = cell_areas[inside(cell_points)].sum()
        lane_share = 100 * decap_areas[decap_in].sum() / cell_in if cell_in else 0.0
        report(f"decap_channel.lane{lane}", int(decap_in.sum()) > 0 and lane_share > arguments.channel_decap_share,
               f"{lane_share:.2f}%", f">{arguments.channel_decap_share:g}%",
               f"{int(decap_in.sum())} decaps in x {x0:.0f}-{x1:.0f}, y {y0:.0f}-{y1:.0f} um")

    # find decaps beside clock buffers
    pattern = re.compile(arguments.clock_buffer)
    buffers = [instance for instance in cells if pattern.search(instance.getName())]
    if not buffers:
        report("decap_clock_buffers", False, "none", f"{arguments.buffer_decap_share:.1f}%",
               f"no instance matches {arguments.clock_buffer}")
        return
    dbu = block.getDbUnitsPerMicron()

    def boxes(group):
        return [tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                for box in (instance.getBBox() for instance in group)]

    near = near_any(boxes(buffers), boxes(decaps), arguments.buffer_decap_um)
    fraction = 100 * sum(near) / len(buffers)
    report("decap_clock_buffers", fraction >= arguments.buffer_decap_share, f"{fraction:.1f}%",
           f"{arguments.buffer_decap_share:.1f}%",
           f"{sum(near)} of {len(buffers)} clock buffers with a decap within {arguments.buffer_decap_um:g} um")


def spare_clusters(block, spares, link_um):
    """Group spare cells closer than link_um into clusters: [(instances, centre in um)]."""
    if not spares:
        return []
    points = centres(block, spares)
    parent = list(range(len(spares)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    bins = {}
    for index, (x, y) in enumerate(points):
        bins.setdefault((int(x // link_um), int(y // link_um)), []).append(index)
    for (column, row), members in bins.items():
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for a in members:
                    for b in bins.get((other_column, other_row), ()):
                        if a < b and numpy.hypot(*(points[a] - points[b])) <= link_um:
                            parent[root(a)] = root(b)
    groups = {}
    for index in range(len(spares)):
        groups.setdefault(root(index), []).append(index)
    return [([spares[index] for index in members], points[members].mean(axis=0)) for members in groups.values()]


def nearest_hub(points, hubs):
    """Distance from each point to its nearest hub, and that hub's index."""
    distance = numpy.empty(len(points))
    index = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        table = numpy.hypot(chunk[:, None, 0] - hubs[None, :, 0], chunk[:, None, 1] - hubs[None, :, 1])
        index[start:start + 20000] = table.argmin(axis=1)
        distance[start:start + 20000] = table.min(axis=1)
    return distance, index


def check_spares(arguments, block, instances, spare_pattern):
    spares = [instance for instance in instances if spare_pattern.search(instance.getName())]
    clusters = spare_clusters(block, spares, arguments.spare_link_um)
    limit = f"{arguments.spare_radius_um:.1f}"
    if not clusters:
        report("spare_distance", False, "none", limit, f"no instance matches {arguments.spare}")
        return
    cells = [instance for instance in instances
             if classify(instance) in ("cell", "antenna") and not spare_pattern.search(instance.getName())]
    distance, _ = nearest_hub(centres(block, cells), numpy.array([centre for _, centre in clusters]))
    worst = int(distance.argmax())
    beyond = int((distance > arguments.spare_radius_um).sum())
    sizes = [len(members) for members, _ in clusters]
    report("spare_distance", beyond == 0, f"{distance[worst]:.1f}", limit,
           f"{beyond} cells beyond, worst {cells[worst].getName()}")
    detail(f"{len(clusters)} spare clusters of {min(sizes)} to {max(sizes)} cells, {len(cells)} cells measured")


def tm2_special_boxes(block, layer):
    """TopMetal2 boxes of the special wires, of their vias and of the block pins."""
    wires, vias, pins = [], [], []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer() == layer:
                        wires.append(box)
                    continue
                via = box.getBlockVia() or box.getTechVia()
                if layer not in (via.getTopLayer(), via.getBottomLayer()):
                    continue
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer() == layer:
                        vias.append(odb.Rect(shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins += [box for box in bpin.getBoxes() if box.getTechLayer() == layer]
    return wires, vias, pins


def tm2_spacing(region, dbu):
    """Smallest TM2.bR spacing below TM2_SEARCH_UM, and the pairs closer than the rule."""
    import klayout.db as kdb

    half = round(TM2_WIDE_UM / 2 * dbu)
    wide = region.sized(-half).sized(half)

    # Check without shielding. Each wide line is also in the drawn layer and shields its own copy there, so the
    # kit deck's shielded check finds narrow lines beside wide ones but misses two wide lines 3 um apart.
    pairs = region.separation_check(wide, round(TM2_SEARCH_UM * dbu), False, kdb.Region.Euclidian, None,
                                    round(TM2_RUN_UM * dbu) + 1, None, False)
    distances = [pair.distance() / dbu for pair in pairs.each()]
    return (min(distances) if distances else None), sum(1 for value in distances if value < TM2_SPACE_UM)


def report_tm2(name, smallest, violations, note):
    limit = f"{TM2_SPACE_UM:.1f}"
    if smallest is None:
        report(name, True, f">{TM2_SEARCH_UM:.0f}", limit, note)
    else:
        report(name, violations == 0, f"{smallest:.2f}", limit, f"{violations} edge pairs closer; {note}")


def check_tm2(arguments, block):
    import klayout.db as kdb

    layer = block.getDb().getTech().findLayer("TopMetal2")
    wires, vias, pins = tm2_special_boxes(block, layer)
    region = kdb.Region()
    for box in wires + vias + pins:
        region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    nets = sorted({box.getSWire().getNet().getName() for box in wires})
    smallest, violations = tm2_spacing(region, block.getDbUnitsPerMicron())
    report_tm2("tm2_wide_spacing", smallest, violations,
               f"read {len(wires)} special-wire rectangles of {', '.join(nets) or 'no net'}, {len(vias)} via pads "
               f"and {len(pins)} block pin shapes")
    if arguments.gds:
        progress(f"reading {arguments.gds}")
        layout = kdb.Layout()
        layout.read(arguments.gds)
        top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
        region = kdb.Region(top.begin_shapes_rec(layout.layer(*TM2_GDS_LAYER)))
        smallest, violations = tm2_spacing(region, round(1 / layout.dbu))
        report_tm2("tm2_wide_spacing.gds", smallest, violations,
                   f"read {region.count()} shapes of layer {TM2_GDS_LAYER[0]}/{TM2_GDS_LAYER[1]} under {top.name}")


def main():
    arguments = parse_arguments()
    started = time.time()
    if not Path(arguments.odb).is_file():
        report("database", False, "none", "-", f"{arguments.odb} does not exist")
        return 1

    # Read the database before the sessions start, because openroad aborts on a file that is no database.
    progress(f"reading {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    # start the timing sessions
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    modes, sessions = plan_sessions(arguments, work)
    pool = SessionPool(sessions, arguments.jobs, arguments.timeout)
    pool.poll()
    progress(f"{len(sessions)} timing sessions ({', '.join(sorted({session.mode for session in sessions}))}, "
             f"slow and fast) in {work}")

    # spoil the database
    spare_pattern = re.compile(arguments.spare)
    inject_geometry(arguments, block, spare_pattern)
    instances = list(block.getInsts())

    # measure the geometry
    check_utilization(arguments, block, instances)
    pool.poll()
    check_decaps(arguments, block, instances)
    pool.poll()
    check_spares(arguments, block, instances, spare_pattern)
    pool.poll()
    check_tm2(arguments, block)

    # measure the clock trees
    progress("waiting for the timing sessions")
    pool.wait()
    check_clock_tree(arguments, modes, sessions)
    check_clock_slew(modes, sessions)

    failed = results.count(False)
    progress(f"{len(results)} checks, {failed} failed, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        code = main()
    except SystemExit as stop:
        code = stop.code if isinstance(stop.code, int) else 1
    except Exception:
        traceback.print_exc()
        print("FAIL layout_targets none -  (the script stopped before every check was measured)")
        code = 2
    for child in SessionPool.started:
        if child.poll() is None:
            child.kill()
    sys.stdout.flush()
    # The embedded interpreter of openroad -python turns SystemExit into a traceback, so leave directly.
    os._exit(code)
