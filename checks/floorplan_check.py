import argparse
import bisect
import fnmatch
import os
import subprocess
import sys
import tomllib
from pathlib import Path

from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION_TARGET = 53.0              # percent, standard cells and macros over the core
UTILIZATION_BAND = 2.0                 # percentage points either side
CHANNEL_LIMIT_UM = 12.0
TRACK_SNAP_UM = 0.048                  # M4 pitch: place_macro's largest lift of a partition onto the tracks
MIN_ROUTING_LAYER = "M2"
OUTLINE_RATIO = (4.8, 5.2)             # top die, width over height
PARTITION_ROWS = 292

# PORT EDGES
# First matching pattern wins. A port that matches none fails the check.
BANK_SIDES = [
    ("north", ["notice_*", "release_*", "rdata*", "offer_*", "done_*", "snoop_hold", "drop_*"]),
    ("north", ["clk_core"]),
    ("south", ["beat_*", "search_*"]),
    ("south", ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

TX_SIDES = [
    ("north", ["fab_*", "notice_*", "tag_return*", "order_credit", "snoop_credit_*"]),
    ("south", ["lp_*", "pl_trdy", "credit_*", "completion_*"]),
    ("north", ["clk_core"]),
    ("east", ["link_active", "cfg_*", "error_*"]),
    ("east", ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

TOP_SIDES = [
    ("north", ["fab_*"]),
    ("south", ["lp_*", "pl_*"]),
    ("west", ["axi_*", "clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n",
              "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

LEVELS = {
    "tru_bank": {"partition": True, "max_layer": "M6", "chains": 4, "sides": BANK_SIDES},
    "tru_tx": {"partition": True, "max_layer": "M6", "chains": 4, "sides": TX_SIDES},
    "tru_top": {"partition": False, "max_layer": "M7", "chains": 24, "sides": TOP_SIDES},
}

SHOWN = 8                              # offending objects listed for each failed item


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, figure, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if passed:
            return
        for line in list(details)[:SHOWN]:
            print(f"     {line}")
        if len(details) > SHOWN:
            print(f"     ... and {len(details) - SHOWN} more")
        self.failed.append(name)

    def note(self, name, figure):
        print(f"NOTE {name}: {figure}")


def flow_settings(config, level, names):
    """Settings as the flow sees them, platform defaults included."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config.resolve()}", f"WORK_HOME={ROOT}/build/{level}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    return settings


# GEOMETRY

def microns(value, dbu):
    return value / dbu


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def edge_of(box, die):
    edges = []
    if box.yMax() >= die.yMax():
        edges.append("north")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    return edges


def pin_edge(inst):
    """The edge of a macro that holds most of its signal pins."""
    box = inst.getBBox()
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        x = (pin.xMin() + pin.xMax()) / 2
        y = (pin.yMin() + pin.yMax()) / 2
        distance = {"north": box.yMax() - y, "south": y - box.yMin(),
                    "west": x - box.xMin(), "east": box.xMax() - x}
        counts[min(distance, key=distance.get)] += 1
    return max(counts, key=counts.get)


# CELL KINDS

def pins_of(master):
    return {mterm.getName() for mterm in master.getMTerms()}


def is_flop(master):
    pins = pins_of(master)
    return "CLK" in pins and ("Q" in pins or "QN" in pins)


def is_scan_flop(master):
    return is_flop(master) and {"SI", "SE"} <= pins_of(master)


def is_asynchronous(master):
    return bool({"RESETN", "SETN"} & pins_of(master))


def is_repeater(master):
    name = master.getName()
    return name.startswith(("BUF", "INV", "HB")) and not master.isBlock()


# CHECKS

def check_utilization(report, block, partition):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if master.isBlock():
            macros += master.getWidth() * master.getHeight()
        else:
            cells += master.getWidth() * master.getHeight()
    percent = 100.0 * (cells + macros) / area(core)
    figure = (f"{percent:.1f}% ({(cells + macros) / dbu**2:.0f} um2 of standard cells and macros "
              f"over a core of {area(core) / dbu**2:.0f} um2)")
    if not partition:
        report.note("utilization", figure + ", the 53% target applies to partitions")
        return
    low = UTILIZATION_TARGET - UTILIZATION_BAND
    high = UTILIZATION_TARGET + UTILIZATION_BAND
    report.item("utilization", low <= percent <= high, f"{figure}, band {low:.0f}% to {high:.0f}%")


def check_keepouts(report, block, halo_x, halo_y):
    dbu = block.getDbUnitsPerMicron()
    margin_x = round(halo_x * dbu)
    margin_y = round(halo_y * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report.note("keep-outs", "no macros at this level")
        return
    zones = []
    for macro in macros:
        x0, y0, x1, y1 = box_tuple(macro.getBBox())
        zones.append((macro, (x0 - margin_x, y0 - margin_y, x1 + margin_x, y1 + margin_y)))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = box_tuple(inst.getBBox())
        for macro, zone in zones:
            if overlaps(cell, zone):
                intruders.append(f"{inst.getName()} ({master.getName()}) at "
                                 f"({microns(cell[0], dbu):.3f}, {microns(cell[1], dbu):.3f}) "
                                 f"in the halo of {macro.getName()}")
    report.item("keep-outs", not intruders,
                f"{len(intruders)} standard cells inside the {halo_x} x {halo_y} um halo "
                f"of {len(macros)} macros", intruders)


def check_pin_sides(report, block, sides):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    unplaced = []
    unstated = []
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for edge, patterns in sides
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if expected is None:
            unstated.append(name)
            continue
        pins = [bpin for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE"]
        if not pins:
            unplaced.append(name)
            continue
        checked += 1
        for bpin in pins:
            box = bpin.getBBox()
            edges = edge_of(box, die)
            if expected not in edges:
                wrong.append(f"{name} on {'/'.join(edges) or 'no edge'} (expected {expected}) at "
                             f"({microns(box.xMin(), dbu):.3f}, {microns(box.yMin(), dbu):.3f})")
                break
    details = ([f"{name} has no stated edge" for name in unstated]
               + [f"{name} is not placed" for name in unplaced] + wrong)
    report.item("pin sides", not details,
                f"{len(wrong)} of {checked} ports off their edge, {len(unplaced)} unplaced, "
                f"{len(unstated)} with no stated edge", details)


def check_bank_macros(report, block):
    lines = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == "fakeram7_64x256"),
                   key=lambda inst: inst.getBBox().xMin() + inst.getBBox().xMax())
    if len(lines) != 2:
        report.item("macro orientation", False, f"{len(lines)} fakeram7_64x256 found, expected 2")
        return
    west, east = lines
    figure = (f"western fakeram7_64x256 {west.getOrient()} (expected R180), "
              f"eastern {east.getOrient()} (expected MX)")
    report.item("macro orientation", west.getOrient() == "R180" and east.getOrient() == "MX",
                figure, [f"west {west.getName()}, east {east.getName()}"])


def check_tx_macros(report, block, halo_x):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    queues = [inst for inst in block.getInsts()
              if inst.getMaster().getName() in ("fakeregfile_128x64", "fakeregfile_64x64")]
    if len(queues) != 2:
        report.item("macro orientation", False, f"{len(queues)} fakeregfile macros found, expected 2")
        return
    wrong = []
    for inst in queues:
        edge = pin_edge(inst)
        gap = microns(inst.getBBox().xMin() - core.xMin(), dbu)
        if edge != "east" or gap > halo_x:
            wrong.append(f"{inst.getMaster().getName()} {inst.getOrient()}, pins on its {edge} edge, "
                         f"{gap:.2f} um from the core's west edge")
    report.item("macro orientation", not wrong,
                f"{len(queues) - len(wrong)} of 2 regfiles against the west edge with pins east",
                wrong)


def check_top_blocks(report, block):
    dbu = block.getDbUnitsPerMicron()
    blocks = sorted((inst for inst in block.getInsts()
                     if inst.getMaster().getName() in ("tru_tx", "tru_bank")),
                    key=lambda inst: inst.getBBox().xMin())
    masters = [inst.getMaster().getName() for inst in blocks]
    problems = []
    if masters != ["tru_tx"] + ["tru_bank"] * 4:
        problems.append("west to east: " + " ".join(masters))
    snap = round(TRACK_SNAP_UM * dbu)
    bottoms = [inst.getBBox().yMin() for inst in blocks]
    if max(bottoms) - min(bottoms) >= snap:
        problems.append(f"partitions stand at heights {microns(min(bottoms), dbu):.3f} to "
                        f"{microns(max(bottoms), dbu):.3f} um, more than a track apart")
    channels = [microns(b.getBBox().xMin() - a.getBBox().xMax(), dbu)
                for a, b in zip(blocks, blocks[1:])]
    problems += [f"channel of {width:.2f} um east of {blocks[k].getName()}"
                 for k, width in enumerate(channels) if width > CHANNEL_LIMIT_UM or width < 0]
    report.item("partition placement", not problems,
                f"{len(blocks)} partitions, channels " + ", ".join(f"{w:.2f}" for w in channels)
                + f" um (limit {CHANNEL_LIMIT_UM} um)", problems)


def die_area_goal(level):
    """The largest die area in the level's locked limits, in um2."""
    path = ROOT / "signoff" / f"{level}.limits.toml"
    with path.open("rb") as handle:
        limits = tomllib.load(handle)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise RuntimeError(f"{path} has {len(goals)} die_area_um2 goals with a max, expected 1")
    return float(goals[0]["max"]), path


def check_die_area(report, block, level):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = microns(die.dx(), dbu)
    height = microns(die.dy(), dbu)
    try:
        goal, path = die_area_goal(level)
    except (OSError, ValueError, RuntimeError) as error:
        report.item("die area", False, f"no die area goal read: {error}")
        return
    report.item("die area", width * height <= goal,
                f"{width:.2f} x {height:.2f} um, {width * height:.0f} um2 (the specification's goal is at most "
                f"{goal:.0f} um2, read from {path.relative_to(ROOT)})")


def check_outline(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    low, high = OUTLINE_RATIO
    report.item("outline ratio", low <= ratio <= high,
                f"{microns(die.dx(), dbu):.2f} x {microns(die.dy(), dbu):.2f} um, {ratio:.2f}:1 "
                f"(band {low} to {high})")


def check_rows(report, block):
    dbu = block.getDbUnitsPerMicron()
    rows = block.getRows()
    if not rows:
        report.item("rows", False, "the database has no rows")
        return
    row_height = rows[0].getSite().getHeight()
    core = block.getCoreArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in ("tru_tx", "tru_bank")]
    if not partitions:
        report.item("rows", False, "no partition placed")
        return
    problems = []
    for inst in partitions:
        height = inst.getBBox().getDY()
        if height != PARTITION_ROWS * row_height:
            problems.append(f"{inst.getName()} is {microns(height, dbu):.2f} um tall, "
                            f"{height / row_height:.2f} rows")
    # Bands are counted from the partition row, taken to the nearest row edge,
    # since place_macro may lift a partition by less than a track to put its
    # side pins on the tracks.
    snap = round(TRACK_SNAP_UM * dbu)
    bottom = min(inst.getBBox().yMin() for inst in partitions)
    top = max(inst.getBBox().yMax() for inst in partitions)
    row_bottom = core.yMin() + round((bottom - core.yMin()) / row_height) * row_height
    row_top = row_bottom + round((top - row_bottom) / row_height) * row_height
    if bottom - row_bottom >= snap or top - row_top >= snap or bottom < row_bottom:
        problems.append(f"the partitions span {microns(bottom, dbu):.3f} to {microns(top, dbu):.3f} um, "
                        f"off the row edges {microns(row_bottom, dbu):.3f} and {microns(row_top, dbu):.3f} um")
    bands = {"south": row_bottom - core.yMin(), "north": core.yMax() - row_top}
    for band, height in bands.items():
        if height % row_height:
            problems.append(f"the {band} band is {microns(height, dbu):.3f} um, {height / row_height:.2f} rows")
    figure = (f"partitions {', '.join(sorted({f'{inst.getBBox().getDY() / row_height:g}' for inst in partitions}))} "
              f"rows tall (expected {PARTITION_ROWS}), bands "
              + ", ".join(f"{band} {microns(height, dbu):.2f} um ({height / row_height:g} rows)"
                          for band, height in bands.items())
              + f" from the core edge, rows of {microns(row_height, dbu):.2f} um")
    report.item("rows", not problems, figure, problems)


# POWER GRID

def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()


class Buckets:
    """Boxes looked up by the x buckets that they cover."""

    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, box, item):
        for key in range(box[0] // self.size, box[2] // self.size + 1):
            self.cells.setdefault(key, []).append((box, item))

    def touching(self, box):
        found = []
        for key in range(box[0] // self.size, box[2] // self.size + 1):
            found += [item for other, item in self.cells.get(key, []) if overlaps_or_abuts(box, other)]
        return found


def overlaps_or_abuts(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def supply_geometry(net):
    """Followpin rails by level, straps by level, and vias by their bottom level."""
    rails = {1: [], 2: []}
    straps = {}
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                # The via's outline stands for its boxes on both layers: a
                # rail's via arrays hold thousands of cuts each.
                bottom, top = via_layers(box)
                vias.setdefault(bottom, []).append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), top))
                continue
            level = box.getTechLayer().getRoutingLevel()
            shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.getWireShapeType() == "FOLLOWPIN" and level in rails:
                rails[level].append(shape)
            elif box.getWireShapeType() == "STRIPE":
                straps.setdefault(level, []).append(shape)
    return rails, straps, vias


def via_pitch(points):
    """The most common distance between neighbouring via stacks on one rail, and one stack's x."""
    by_rail = {}
    for y, x in points:
        by_rail.setdefault(y, set()).add(x)
    steps = []
    for xs in by_rail.values():
        xs = sorted(xs)
        steps += [b - a for a, b in zip(xs, xs[1:])]
    if not steps:
        return None, None
    return max(set(steps), key=steps.count), min(x for _, x in points)


def supported_points(net, rails, straps, vias):
    """X of every via stack that leads from an M2 rail up to a strap of the net."""
    indexes = {}
    for bottom, entries in vias.items():
        index = Buckets(2000)
        for box, top in entries:
            index.add(box, (box, top))
        indexes[bottom] = index
    strap_index = {}
    for level, boxes in straps.items():
        index = Buckets(2000)
        for box in boxes:
            index.add(box, True)
        strap_index[level] = index

    points = []
    for rail in rails[2]:
        for upper, top in indexes.get(2, Buckets(2000)).touching(rail):
            reached = False
            frontier = [(upper, top)]
            while frontier and not reached:
                box, level = frontier.pop()
                if level in strap_index and strap_index[level].touching(box):
                    reached = True
                    break
                if level in indexes:
                    frontier += indexes[level].touching(box)
            if reached:
                points.append((rail[1], (upper[0] + upper[2]) // 2))
    return points


def rail_windows(rail, pitch, origin):
    """Windows of one strap pitch, centred on the strap grid, that the rail covers by half or more."""
    first = (rail[0] - origin + pitch // 2) // pitch
    last = (rail[2] - origin + pitch // 2) // pitch
    windows = []
    for k in range(first, last + 1):
        low = max(rail[0], origin + k * pitch - pitch // 2)
        high = min(rail[2], origin + k * pitch + pitch - pitch // 2)
        if 2 * (high - low) >= pitch:
            windows.append((low, high))
    return windows


def region_of(y, x, partitions):
    if not partitions:
        return "core"
    bottom = min(box[1] for box in partitions)
    top = max(box[3] for box in partitions)
    if y <= bottom:
        return "south band"
    if y >= top:
        return "north band"
    if any(box[0] > x for box in partitions) and any(box[2] < x for box in partitions):
        return "channel"
    return "end"


def check_power_grid(report, block, judged):
    """Rail stretches of one via pitch with no via stack up to a strap, for each supply net."""
    dbu = block.getDbUnitsPerMicron()
    partitions = [box_tuple(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()
                  and inst.getMaster().getName() in ("tru_tx", "tru_bank")]
    supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.isSpecial()]
    if not supplies:
        report.item("power grid", False, "no special supply net in the database")
        return
    figures = []
    details = []
    failed = False
    for net in supplies:
        rails, straps, vias = supply_geometry(net)
        if not rails[2] and not rails[1]:
            failed = True
            details.append(f"{net.getName()} has no followpin rails")
            continue
        # The rails' own via pitch sets the window, since grids over macros
        # may have straps closer together.
        points = supported_points(net, rails, straps, vias)
        pitch, origin = via_pitch(points)
        if pitch is None:
            failed = True
            details.append(f"{net.getName()} has no via stack from a rail up to a strap")
            continue
        by_rail = {}
        for y, x in points:
            by_rail.setdefault(y, []).append(x)
        windows = 0
        bare = []
        for rail in rails[2]:
            xs = sorted(by_rail.get(rail[1], []))
            for low, high in rail_windows(rail, pitch, origin):
                windows += 1
                index = bisect.bisect_left(xs, low)
                if index == len(xs) or xs[index] >= high:
                    bare.append((rail[1], low, high))
        # M1 rails reach M2 through the via arrays along them.
        loose = []
        joins = Buckets(2000)
        for box, top in vias.get(1, []):
            if top == 2:
                joins.add(box, True)
        for rail in rails[1]:
            if not joins.touching(rail):
                loose.append(rail)
        # Neighbouring bare windows on one rail form one stretch.
        stretches = []
        for y, low, high in sorted(bare):
            if stretches and stretches[-1][0] == y and stretches[-1][2] >= low:
                stretches[-1][2] = high
            else:
                stretches.append([y, low, high])
        stretches.sort(key=lambda item: item[1] - item[2])
        rail_half = (rails[2][0][3] - rails[2][0][1]) // 2 if rails[2] else 0
        figures.append(f"{net.getName()} {len(bare)} of {windows} windows bare in {len(stretches)} stretches"
                       + (f", {len(loose)} M1 rails not joined to M2" if loose else ""))
        if bare or loose:
            failed = True
        for y, low, high in stretches:
            centre = (low + high) // 2
            details.append(f"{net.getName()} M2 rail at y = {microns(y + rail_half, dbu):.3f} um, x = {microns(low, dbu):.2f} "
                           f"to {microns(high, dbu):.2f} um ({microns(high - low, dbu):.1f} um, "
                           f"{region_of(y, centre, partitions)}): no via stack to a strap")
        details += [f"{net.getName()} M1 rail at y = {microns(rail[1], dbu):.3f} um, x = "
                    f"{microns(rail[0], dbu):.2f} to {microns(rail[2], dbu):.2f} um has no via to an M2 rail"
                    for rail in loose]
    figure = "rail windows of one via pitch with no via stack up to a strap: " + "; ".join(figures)
    if judged:
        report.item("power grid", not failed, figure, details)
        return
    # A partition's rails are judged by its own sign-off drop, so they are
    # reported here and not judged.
    report.note("power grid", figure)
    for line in details[:SHOWN]:
        print(f"     {line}")
    if len(details) > SHOWN:
        print(f"     ... and {len(details) - SHOWN} more")


def clock_root(iterm, cache):
    """The port that a clock pin leads back to, through buffers and clock gates."""
    net = iterm.getNet()
    seen = []
    while net is not None:
        if net.getName() in cache:
            root = cache[net.getName()]
            break
        seen.append(net.getName())
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            root = "undriven"
            break
        inputs = [it for it in driver.getInst().getITerms()
                  if it.isInputSignal() and it.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            root = f"driven by {driver.getInst().getMaster().getName()}"
            break
        net = inputs[0].getNet()
    else:
        root = "undriven"
    for name in seen:
        cache[name] = root
    return root


def next_links(net):
    """Scan inputs reached from a net, directly or through repeaters."""
    links = []
    ends = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        ends += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and is_scan_flop(master):
                links.append(("flop", inst, None))
            elif master.isBlock() and pin.startswith("scan_in["):
                links.append(("block", inst, pin))
            elif is_repeater(master):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return links, ends


def check_chains(report, block, expected, partition):
    ports = sorted(int(b.getName()[8:-1]) for b in block.getBTerms()
                   if b.getName().startswith("scan_in["))
    outputs = {b.getName() for b in block.getBTerms() if b.getName().startswith("scan_out[")}
    problems = []
    if len(ports) != expected or len(outputs) != expected:
        problems.append(f"{len(ports)} scan_in and {len(outputs)} scan_out ports, expected {expected}")

    cache = {}
    on_chain = set()
    lengths = []
    for k in ports:
        bterm = block.findBTerm(f"scan_in[{k}]")
        net = bterm.getNet()
        flops = 0
        clocks = set()
        blocks = []
        end = None
        while net is not None:
            links, ends = next_links(net)
            if len(links) > 1:
                problems.append(f"chain {k} forks after {flops} flops at net {net.getName()}")
                break
            if not links:
                if f"scan_out[{k}]" in ends:
                    end = f"scan_out[{k}]"
                elif ends:
                    end = ends[0]
                break
            kind, inst, pin = links[0]
            link = inst.getName() if kind == "flop" else f"{inst.getName()}/{pin}"
            if link in on_chain:
                problems.append(f"chain {k} meets {link} a second time")
                break
            on_chain.add(link)
            if kind == "flop":
                flops += 1
                clocks.add(clock_root(inst.findITerm("CLK"), cache))
                output = inst.findITerm("QN") or inst.findITerm("Q")
                net = output.getNet()
            else:
                blocks.append((inst, pin))
                output = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = output.getNet() if output else None
        lengths.append(flops)
        if flops == 0 and not blocks:
            problems.append(f"chain {k}: scan_in[{k}] reaches no scan flop, the chains are not stitched")
            continue
        if end != f"scan_out[{k}]":
            problems.append(f"chain {k} ends after {flops} flops at {end or 'no output port'}")
        if len(clocks) > 1:
            problems.append(f"chain {k} mixes clocks {', '.join(sorted(clocks))}")
        if not partition:
            owner = "tru_tx" if k < 4 else "tru_bank" if k < 20 else None
            through = [(inst.getMaster().getName(), pin) for inst, pin in blocks]
            wanted = [(owner, f"scan_in[{k % 4}]")] if owner else []
            if through != wanted:
                problems.append(f"chain {k} passes through {through or 'no partition'}, expected {wanted or 'none'}")

    stray = [inst.getName() for inst in block.getInsts()
             if is_flop(inst.getMaster()) and inst.getName() not in on_chain
             and not is_asynchronous(inst.getMaster())]
    if stray:
        problems.append(f"{len(stray)} flops on no chain, for example " + ", ".join(stray[:3]))
    figure = (f"{len(ports)} chains (expected {expected}) of "
              + ", ".join(str(n) for n in lengths) + " flops, clocked by "
              + (", ".join(sorted(set(cache.values()))) or "nothing"))
    report.item("scan chains", not problems, figure, problems)


def check_layers(report, settings, max_layer):
    found_min = settings.get("MIN_ROUTING_LAYER", "")
    found_max = settings.get("MAX_ROUTING_LAYER", "")
    report.item("routing layers", found_min == MIN_ROUTING_LAYER and found_max == max_layer,
                f"{found_min or 'unset'} to {found_max or 'unset'} (expected {MIN_ROUTING_LAYER} "
                f"to {max_layer})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--config", type=Path)
    args = parser.parse_args()
    level = args.level
    rules = LEVELS[level]
    report = Report()

    # SETTINGS
    config = args.config or ROOT / "flow" / level / "config.mk"
    settings = {}
    if not config.is_file():
        report.item("settings", False, f"no {config}")
    else:
        try:
            settings = flow_settings(config, level, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                                     "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
        except RuntimeError as error:
            report.item("settings", False, str(error))
    if settings:
        check_layers(report, settings, rules["max_layer"])

    # PLACED DATABASE
    results = ROOT / "build" / level / "results" / "asap7" / level / "base"
    candidates = [args.odb] if args.odb else [results / "3_place.odb", results / "3_3_place_gp.odb"]
    odb_file = next((path for path in candidates if path.is_file()), None)
    if odb_file is None:
        report.item("placed database", False, "none of " + ", ".join(str(p) for p in candidates))
    else:
        print(f"reading {odb_file}")
        tech = Tech()
        design = Design(tech)
        design.readDb(str(odb_file))
        block = design.getBlock()

        check_utilization(report, block, rules["partition"])
        check_die_area(report, block, level)
        if not rules["partition"]:
            check_outline(report, block)
            check_rows(report, block)
        check_power_grid(report, block, not rules["partition"])
        try:
            halo_x = float(settings["MACRO_ROWS_HALO_X"])
            halo_y = float(settings["MACRO_ROWS_HALO_Y"])
        except (KeyError, ValueError):
            halo_x = halo_y = None
            report.item("keep-outs", False, "MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y not read")
        if halo_x is not None:
            check_keepouts(report, block, halo_x, halo_y)
        check_pin_sides(report, block, rules["sides"])
        if level == "tru_bank":
            check_bank_macros(report, block)
        elif level == "tru_tx":
            check_tx_macros(report, block, halo_x or 0.0)
        else:
            check_top_blocks(report, block)
        check_chains(report, block, rules["chains"], rules["partition"])

    if report.failed:
        print(f"FLOORPLAN CHECK FAIL {level}: " + ", ".join(report.failed))
    else:
        print(f"FLOORPLAN CHECK PASS {level}")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
