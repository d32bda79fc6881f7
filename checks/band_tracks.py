import argparse
import bisect
import math
import os
import sys
from pathlib import Path

import odb

SHARE_GOAL_PCT = 50.0                  # long nets over free tracks, at most, in a band that holds logic
LONG_UM = 20.0                         # a net spanning this much is long even with no partition pin or port
STEP_UM = 1.0
LONG_LAYERS = ("M4", "M6")             # horizontal layers that carry the long buses
LOCAL_LAYERS = ("M2",)                 # horizontal, reported beside them


def microns(value, dbu):
    return value / dbu


# TRACKS

def track_positions(block, layer, low, high):
    """Y of every track of a horizontal layer whose wire lies inside [low, high]."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError(f"no track grid on {layer.getName()}")
    half = layer.getWidth() // 2
    found = set()
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        first = max(0, math.ceil((low + half - origin) / step))
        last = min(count - 1, math.floor((high - half - origin) / step))
        found.update(origin + k * step for k in range(first, last + 1))
    return sorted(found)


def special_shapes(block, layer):
    """Boxes of supply wires and via enclosures on one layer, and whether each is a via."""
    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for part in box.getViaBoxes([]):
                        if part.getTechLayer() == layer:
                            shapes.append((part.xMin(), part.yMin(), part.xMax(), part.yMax(), True))
                elif box.getTechLayer() == layer:
                    shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
    return shapes


def blocked_profile(tracks, shapes, layer, x_low, x_high, with_vias):
    """Breakpoints and counts of blocked tracks along x, as a step function."""
    reach = layer.getSpacing() + layer.getWidth() // 2
    spans = {}
    for x0, y0, x1, y1, is_via in shapes:
        if is_via and not with_vias:
            continue
        if x1 <= x_low or x0 >= x_high:
            continue
        first = bisect.bisect_right(tracks, y0 - reach)
        last = bisect.bisect_left(tracks, y1 + reach)
        for index in range(first, last):
            spans.setdefault(index, []).append((max(x0, x_low), min(x1, x_high)))
    events = []
    for pieces in spans.values():
        pieces.sort()
        start, end = pieces[0]
        for x0, x1 in pieces[1:]:
            if x0 > end:
                events += [(start, 1), (end, -1)]
                start, end = x0, x1
            else:
                end = max(end, x1)
        events += [(start, 1), (end, -1)]
    events.sort()
    points = [x_low]
    counts = [0]
    current = 0
    for x, change in events:
        current += change
        if x == points[-1]:
            counts[-1] = current
        else:
            points.append(x)
            counts.append(current)
    return points, counts


def most_blocked(profile, x0, x1):
    points, counts = profile
    first = max(0, bisect.bisect_right(points, x0) - 1)
    last = bisect.bisect_left(points, x1)
    return max(counts[first:max(last, first + 1)])


# NETS

def pin_points(net):
    """(x, y, kind) of every pin of a net; kind is partition, port or cell."""
    points = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        kind = "partition" if iterm.getInst().getMaster().isBlock() else "cell"
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, kind))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, "port"))
    return points


def band_spans(block, row_bottom, row_top, long_dbu):
    """For each band, the x spans of the nets that must cross it, long and local apart.

    A net with pins of one band on both sides of x crosses x in that band. A net
    that spans x only with pins of both bands (or of the channels) is counted in
    the band that holds more of its pins; with no majority it is counted apart.
    """
    spans = {band: {"long": [], "local": [], "by majority": []} for band in ("north", "south")}
    spans["either"] = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        xs = [x for x, _, _ in points]
        west, east = min(xs), max(xs)
        if west == east:
            continue
        long = (east - west >= long_dbu) or any(kind != "cell" for _, _, kind in points)
        kind = "long" if long else "local"
        north = sorted(x for x, y, _ in points if y >= row_top)
        south = sorted(x for x, y, _ in points if y <= row_bottom)
        covered = []
        for band, band_xs in (("north", north), ("south", south)):
            if len(band_xs) >= 2 and band_xs[0] < band_xs[-1]:
                spans[band][kind].append((band_xs[0], band_xs[-1]))
                covered.append((band_xs[0], band_xs[-1]))
        # The rest of the net's span, outside what one band's pins already cover.
        rest = [(west, east)]
        for x0, x1 in covered:
            rest = [piece for a, b in rest for piece in ((a, min(b, x0)), (max(a, x1), b)) if piece[0] < piece[1]]
        if not rest:
            continue
        if len(north) != len(south):
            band = "north" if len(north) > len(south) else "south"
            spans[band][kind] += rest
            if long:
                spans[band]["by majority"] += rest
        else:
            spans["either"] += rest
    return spans


def crossing_counts(intervals, samples):
    """Nets strictly spanning each sample x."""
    starts = sorted(x0 for x0, _ in intervals)
    ends = sorted(x1 for _, x1 in intervals)
    return [bisect.bisect_left(starts, x) - bisect.bisect_right(ends, x) for x in samples]


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path, help="a placed top database")
    parser.add_argument("--step", type=float, default=STEP_UM, help="um between cross-sections")
    parser.add_argument("--long", type=float, default=LONG_UM, help="um of span that makes a cell-to-cell net long")
    parser.add_argument("--goal", type=float, default=SHARE_GOAL_PCT, help="largest share of long nets, percent")
    args = parser.parse_args()
    failed = []

    if not args.odb.is_file():
        print(f"BAND TRACKS FAIL: no database {args.odb}")
        sys.stdout.flush()
        os._exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"BAND TRACKS FAIL: {args.odb} holds no block")
        sys.stdout.flush()
        os._exit(1)
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not partitions:
        print(f"BAND TRACKS FAIL: {args.odb} places no partition")
        sys.stdout.flush()
        os._exit(1)
    row_bottom = min(inst.getBBox().yMin() for inst in partitions)
    row_top = max(inst.getBBox().yMax() for inst in partitions)
    spans_x = sorted((inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getName()) for inst in partitions)
    row_height = block.getRows()[0].getSite().getHeight()
    print(f"reading {args.odb}: die {microns(die.dx(), dbu):.2f} x {microns(die.dy(), dbu):.2f} um, "
          f"partition row {microns(row_bottom, dbu):.2f} to {microns(row_top, dbu):.2f} um")

    # BANDS
    bands = {
        "south": (die.yMin(), row_bottom, row_bottom - core.yMin()),
        "north": (row_top, die.yMax(), core.yMax() - row_top),
    }
    samples = []
    x = die.xMin() + round(args.step * dbu) // 2
    while x < die.xMax():
        samples.append(x)
        x += round(args.step * dbu)
    half_step = round(args.step * dbu) // 2
    spans = band_spans(block, row_bottom, row_top, round(args.long * dbu))
    either = crossing_counts(spans["either"], samples)

    layers = {}
    for name in LONG_LAYERS + LOCAL_LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getDirection() != "HORIZONTAL":
            print(f"BAND TRACKS FAIL: {name} is not a horizontal layer of this technology")
            sys.stdout.flush()
            os._exit(1)
        layers[name] = (layer, special_shapes(block, layer))

    needed = {}
    for band, (low, high, band_height) in bands.items():
        height = high - low
        free = {}
        for name, (layer, shapes) in layers.items():
            tracks = track_positions(block, layer, low, high)
            straps = blocked_profile(tracks, shapes, layer, die.xMin(), die.xMax(), False)
            everything = blocked_profile(tracks, shapes, layer, die.xMin(), die.xMax(), True)
            free[name] = [len(tracks) - most_blocked(everything, x - half_step, x + half_step) for x in samples]
            strap_free = [len(tracks) - most_blocked(straps, x - half_step, x + half_step) for x in samples]
            print(f"{band} {name}: {len(tracks)} tracks in {microns(height, dbu):.2f} um, "
                  f"{min(strap_free)} to {max(strap_free)} free of straps, "
                  f"{min(free[name])} to {max(free[name])} free of straps and via pads")
        long = crossing_counts(spans[band]["long"], samples)
        local = crossing_counts(spans[band]["local"], samples)
        majority = crossing_counts(spans[band]["by majority"], samples)
        capacity = [sum(free[name][k] for name in LONG_LAYERS) for k in range(len(samples))]
        over = [k for k, x in enumerate(samples)
                if any(x0 <= x <= x1 for x0, x1, _ in spans_x)]
        if not over:
            failed.append(f"{band} (no cross-section over a partition)")
            continue
        worst = max(over, key=lambda k: long[k] / capacity[k] if capacity[k] else math.inf)
        share = 100.0 * long[worst] / capacity[worst] if capacity[worst] else math.inf
        under = next((name for x0, x1, name in spans_x if x0 <= samples[worst] <= x1), "")
        busiest = max(over, key=lambda k: long[k])
        print(f"{band} band, {microns(band_height, dbu):.2f} um from the core edge "
              f"({band_height / row_height:.1f} rows), {microns(height, dbu):.2f} um from the die edge:")
        print(f"  worst share at x = {microns(samples[worst], dbu):.1f} um over {under}: {long[worst]} long nets "
              f"against {capacity[worst]} {'+'.join(LONG_LAYERS)} tracks ({share:.0f}%), {majority[worst]} of the "
              f"long nets by the majority of their pins, "
              f"{local[worst]} local nets, {either[worst]} more nets that may take either band, "
              f"{sum(free[name][worst] for name in LOCAL_LAYERS)} {'+'.join(LOCAL_LAYERS)} tracks")
        print(f"  most long nets at x = {microns(samples[busiest], dbu):.1f} um: {long[busiest]} against "
              f"{capacity[busiest]} tracks ({100.0 * long[busiest] / capacity[busiest]:.0f}%)")

        # Tracks grow with the band's height at the same straps, so each
        # cross-section gives the height at which its long nets fill the goal.
        heights = [long[k] * height / (capacity[k] * args.goal / 100.0) for k in over if capacity[k]]
        required = max(heights)
        rows = math.ceil((required - (height - band_height)) / row_height)
        needed[band] = rows
        if share > args.goal:
            failed.append(f"{band} {share:.0f}%")
        print(f"  {args.goal:.0f}% at every cross-section needs {microns(required, dbu):.2f} um from the die "
              f"edge, {rows} rows ({microns(rows * row_height, dbu):.2f} um) from the core edge, "
              f"at this placement's net count")

    verdict = "FAIL" if failed else "PASS"
    print(f"BAND TRACKS {verdict}: worst share over {args.goal:.0f}% in " + (", ".join(failed) or "no band")
          + "; rows from the core edge for the goal " + ", ".join(f"{band} {rows}" for band, rows in needed.items()))
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
