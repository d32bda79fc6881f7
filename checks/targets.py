import argparse
import json
import os
import re
import sys
from pathlib import Path

import odb

PARTITIONS = ("tru_tx", "tru_bank")
LEVELS = PARTITIONS + ("tru_top",)

UTILIZATION_TARGET = 53.0              # percent, standard cells, taps and macros over the core, at placement
UTILIZATION_BAND = 2.0                 # percentage points either side
HOLD_LIMIT_PCT = 10.0                  # hold cells over standard cell area
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT_PCT = 35.0
IR_BUDGET_PCT = {"tru_tx": 1.0, "tru_bank": 1.0, "tru_top": 2.0}
IR_TOTAL_PCT = 3.0
TOP_LAYER = {"tru_tx": "M6", "tru_bank": "M6", "tru_top": "M7"}
TAG_RETURN_CYCLES = 6
TAG_RETURN_SAMPLES = 20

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


def pairs(report, entries, option):
    """LEVEL=PATH arguments as a dictionary."""
    found = {}
    for entry in entries or []:
        level, separator, path = entry.partition("=")
        if not separator or level not in LEVELS:
            report.item("arguments", False, f"{option} {entry}: expected LEVEL=PATH with LEVEL one of "
                                            + ", ".join(LEVELS))
            continue
        found[level] = Path(path)
    return found


# DATABASES

def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def open_level(report, level, path, what):
    """The database and block of one level, or None after a failed item."""
    if path is None or not path.is_file():
        report.item(f"{what} {level}", False, f"no {what} given or found ({path})")
        return None
    try:
        database, block = read_block(path)
    except RuntimeError as error:
        report.item(f"{what} {level}", False, str(error))
        return None
    if block.getName() != level:
        report.item(f"{what} {level}", False, f"{path} holds {block.getName()}, not {level}")
        return None
    return database, block


def square_microns(value, dbu):
    return value / dbu / dbu


def is_fill(master):
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP"))


def utilization(block):
    """Standard cells and macros over the core, fill and decaps left out, and the area used."""
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_fill(master):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / core_area, used, core_area


def check_utilization(report, level, placed, placed_source, final, final_source):
    name = f"utilization {level}"
    low = UTILIZATION_TARGET - UTILIZATION_BAND
    high = UTILIZATION_TARGET + UTILIZATION_BAND
    if final is not None:
        percent, used, core_area = utilization(final)
        report.note(name, f"final {percent:.1f}% ({square_microns(used, final.getDbUnitsPerMicron()):.0f} um2 "
                          f"of cells and macros over a core of "
                          f"{square_microns(core_area, final.getDbUnitsPerMicron()):.0f} um2), "
                          f"not judged, read from {final_source}")
    if placed is None:
        report.item(name, False, "no placed database given, so utilization at placement is not measured")
        return
    block = placed
    dbu = block.getDbUnitsPerMicron()
    percent, used, core_area = utilization(block)
    figure = (f"{percent:.1f}% at placement ({square_microns(used, dbu):.0f} um2 of cells, taps and macros "
              f"over a core of {square_microns(core_area, dbu):.0f} um2), read from {placed_source}")
    if level not in PARTITIONS:
        report.note(name, figure + ", the target applies to partitions")
        return
    report.item(name, low <= percent <= high, f"{figure}, band {low:.0f}% to {high:.0f}%")

    # The outline that the target gives: the same cells over a core of
    # used / target, at the same height and core margins, so that the outline
    # can become a limit.
    core = block.getCoreArea()
    die = block.getDieArea()
    die_width = (die.xMax() - die.xMin()) / dbu
    die_height = (die.yMax() - die.yMin()) / dbu
    core_height = (core.yMax() - core.yMin()) / dbu
    margin_x = die_width - (core.xMax() - core.xMin()) / dbu
    target_core = square_microns(used, dbu) / (UTILIZATION_TARGET / 100.0)
    target_width = target_core / core_height + margin_x
    report.note(f"outline {level}",
                f"die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2); at "
                f"{UTILIZATION_TARGET:.0f}% the same cells need a core of {target_core:.0f} um2, a die of "
                f"{target_width:.2f} x {die_height:.2f} um ({target_width * die_height:.0f} um2) at the same "
                f"height, read from {placed_source}")


def is_hold_cell(inst):
    """repair_timing names its hold buffers hold<N>, hold_refit.tcl names its own
    hold_refit_<N>, and only hold repair may use the HB delay cells."""
    return inst.getName().startswith("hold") or inst.getMaster().getName().startswith("HB")


def check_hold_cells(report, level, block, source, limit):
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    cell_area = 0
    holds = 0
    hold_area = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master):
            continue
        area = master.getWidth() * master.getHeight()
        cells += 1
        cell_area += area
        if is_hold_cell(inst):
            holds += 1
            hold_area += area
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cells == 0:
        report.item(f"hold cells {level}", False, f"no standard cell in {source}")
        return
    share = 100.0 * hold_area / cell_area
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))
    report.item(f"hold cells {level}", share <= limit,
                f"{holds} of {cells} cells ({kinds or 'none'}), {square_microns(hold_area, dbu):.1f} of "
                f"{square_microns(cell_area, dbu):.1f} um2 of standard cells ({share:.1f}%, fill, decaps and "
                f"macros left out), limit {limit:.0f}%, read from {source}")


def check_channels(report, block, source):
    dbu = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) != 5:
        report.item("channels tru_top", False, f"{len(partitions)} partitions found in {source}, expected 5")
        return
    widths = []
    problems = []
    for west, east in zip(partitions, partitions[1:]):
        width = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        widths.append(width)
        if width < 0 or width > CHANNEL_LIMIT_UM:
            problems.append(f"{width:.2f} um between {west.getName()} and {east.getName()}")
    names = " ".join(inst.getName() for inst in partitions)
    report.item("channels tru_top", not problems,
                "widths " + ", ".join(f"{width:.2f}" for width in widths)
                + f" um between {names} (limit {CHANNEL_LIMIT_UM:.0f} um), read from {source}", problems)


def check_flavors(report, level, block, source):
    counts = {"R": 0, "L": 0, "SL": 0}
    other = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP":
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            other[master.getName()] = other.get(master.getName(), 0) + 1
    total = sum(counts.values())
    if total == 0 or other:
        report.item(f"slvt {level}", False, f"{total} kit cells with a flavor in {source}",
                    [f"{name}: {count} instances with no flavor suffix" for name, count in other.items()])
        return
    share = 100.0 * counts["SL"] / total
    report.item(f"slvt {level}", share <= SLVT_LIMIT_PCT,
                f"{share:.1f}% SLVT ({counts['SL']} of {total} cells, LVT {100.0 * counts['L'] / total:.1f}%, "
                f"RVT {100.0 * counts['R'] / total:.1f}%, taps, fill and macros left out), limit "
                f"{SLVT_LIMIT_PCT:.0f}%, read from {source}")


def wire_layers(wire):
    """The routing layers that a net's wire touches, vias included."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return layers
        if operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer(), via.getBottomLayer()})
        elif operation == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers.update({via.getTopLayer(), via.getBottomLayer()})
        elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                           odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer())


def check_layers(report, level, database, block, source):
    limit = database.getTech().findLayer(TOP_LAYER[level])
    if limit is None:
        report.item(f"routing layers {level}", False, f"no layer {TOP_LAYER[level]} in the technology of {source}")
        return
    ceiling = limit.getRoutingLevel()
    routed = 0
    signal_nets = 0
    highest = 0
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        signal_nets += 1
        layers = set()
        wire = net.getWire()
        if wire is not None:
            routed += 1
            layers |= wire_layers(wire)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                layers |= {box.getTechLayer() for box in bpin.getBoxes() if box.getTechLayer() is not None}
        levels = [layer.getRoutingLevel() for layer in layers if layer.getRoutingLevel() > 0]
        if levels:
            highest = max(highest, max(levels))
        if any(value > ceiling for value in levels):
            names = sorted(layer.getName() for layer in layers if layer.getRoutingLevel() > ceiling)
            above.append(f"{net.getName()} on {', '.join(names)}")
    if routed == 0:
        report.item(f"routing layers {level}", False,
                    f"no signal net of {signal_nets} is routed in {source}, so no layer can be judged")
        return
    top_name = next((layer.getName() for layer in database.getTech().getLayers()
                     if layer.getRoutingLevel() == highest), "none")
    report.item(f"routing layers {level}", not above,
                f"{routed} of {signal_nets} signal nets routed, highest layer used {top_name}, "
                f"{len(above)} nets above {TOP_LAYER[level]}, ports included, read from {source}", above)


# SIGN-OFF REPORTS

def figure_value(value):
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def check_ir(report, reports):
    drops = {}
    for level in LEVELS:
        path = reports.get(level)
        name = f"ir {level}"
        if path is None:
            report.item(name, False, "no sign-off report.json given for this level")
            continue
        try:
            data = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            report.item(name, False, f"{path} could not be read: {error}")
            continue
        ir = data.get("checks", {}).get("ir")
        if ir is None:
            state = "was not run" if "ir" in data.get("not_run", []) else "is missing"
            report.item(name, False, f"the ir check {state} in {path} (verdict {data.get('verdict')}), "
                                     "so this level has no static IR drop figure yet")
            continue
        value = figure_value(ir.get("figures", {}).get("ir_drop_pct"))
        if value is None:
            value = figure_value(data.get("figures", {}).get("ir_drop_pct"))
        if value is None:
            report.item(name, False, f"the ir check in {path} gives no ir_drop_pct figure")
            continue
        drops[level] = value
        for entry in ir.get("items", []):
            report.note(name, f"{entry.get('name')}: {entry.get('status')}, {entry.get('text')}")
        report.item(name, value <= IR_BUDGET_PCT[level],
                    f"{value:.2f}% against this level's share of {IR_BUDGET_PCT[level]:.1f}% "
                    f"(sign-off check {ir.get('status')}), read from {path}")

    # A partition's cells see the top's drop at its supply pins plus their own.
    for partition in PARTITIONS:
        name = f"ir tru_top+{partition}"
        if "tru_top" not in drops or partition not in drops:
            report.item(name, False, "the sum needs both levels' figures")
            continue
        total = drops["tru_top"] + drops[partition]
        report.item(name, total <= IR_TOTAL_PCT,
                    f"{total:.2f}% ({drops['tru_top']:.2f}% at the top and {drops[partition]:.2f}% in "
                    f"{partition}), limit {IR_TOTAL_PCT:.0f}%")


# BENCH LOGS

def bench_log(report, name, folder, pattern):
    logs = sorted(folder.glob(pattern)) if folder is not None else []
    if len(logs) != 1:
        report.item(name, False, f"{len(logs)} logs match {pattern} in {folder}, expected 1")
        return None, None
    text = logs[0].read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        report.item(name, False, f"{logs[0]} has no BENCH PASS, or a BENCH FAIL")
        return None, None
    return logs[0], text


def check_tag_return(report, folder):
    # The bench gives the cycles from a line's last beat on fab_rdata to the
    # next read with its tag on lp_data. The tag was allocated before that
    # read reached lp_data, so these figures bound the tag return from above.
    name = "tag return"
    log, text = bench_log(report, name, folder, "run.test=banks,*.log")
    if log is None:
        return
    match = re.search(r"tag reuse after the last fab_rdata beat: (\d+) samples, longest (\d+) cycles", text)
    if not match:
        report.item(name, False, f"no 'tag reuse after the last fab_rdata beat' line in {log}")
        return
    samples, longest = int(match.group(1)), int(match.group(2))

    workload, workload_text = bench_log(report, f"{name} under load", folder, "run.test=workload*.log")
    if workload is None:
        return
    loops = [int(lp) - int(rdata) for rdata, lp in re.findall(
        r"tag \d+: last beat on pl_data \d+, last beat on fab_rdata (\d+), next read on lp_data (\d+)",
        workload_text)]
    if not loops:
        report.item(f"{name} under load", False, f"no tag loop lines in {workload}")
        return
    worst = max(longest, max(loops))
    report.item(name, worst <= TAG_RETURN_CYCLES and samples >= TAG_RETURN_SAMPLES,
                f"at most {worst} cycles from a line's last beat on fab_rdata to its tag's next read on "
                f"lp_data (limit {TAG_RETURN_CYCLES}; {samples} samples, longest {longest}, in {log.name}; "
                f"{len(loops)} with every tag in use, longest {max(loops)}, in {workload.name})")


def check_head_advance(report, log):
    name = "ordered head advance"
    if log is None or not log.is_file():
        report.item(name, False, f"no flat timing log of func at SS ({log})")
        return
    text = log.read_text(errors="replace")
    if not re.search(r"^FLAT TIMING (PASS|FAIL) func SS", text, re.M):
        report.item(name, False, f"{log} is not a finished flat timing session of func at SS")
        return
    advance = re.search(r"^(PASS|FAIL) head advance/func/SS: (.*)$", text, re.M)
    parasitics = re.search(r"^(PASS|FAIL) parasitics: (.*)$", text, re.M)
    if not advance or not parasitics:
        report.item(name, False, f"no head advance or parasitics line in {log}")
        return
    if parasitics.group(1) != "PASS":
        report.item(name, False, f"the flat timing session had no extracted parasitics, so its figure "
                                 f"({advance.group(2)}) is no sign-off figure, read from {log}")
        return
    report.item(name, advance.group(1) == "PASS", f"{advance.group(2)}, read from {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", action="append", metavar="LEVEL=PATH",
                        help="each level's final database")
    parser.add_argument("--placed", action="append", metavar="LEVEL=PATH",
                        help="each level's placed database (3_place.odb)")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT,
                        help="largest share of standard cell area in hold cells, percent")
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH",
                        help="each level's sign-off report.json")
    parser.add_argument("--bench", type=Path, help="the folder of the top's sign-off bench logs")
    parser.add_argument("--flat-timing", type=Path, help="the log of the flat timing session of func at SS")
    args = parser.parse_args()
    report = Report()
    databases = pairs(report, args.odb, "--odb")
    placements = pairs(report, args.placed, "--placed")
    reports = pairs(report, args.report, "--report")

    # DATABASES
    for level in LEVELS:
        placed = None
        path = placements.get(level)
        if path is not None:
            placed = open_level(report, level, path, "placed database")
        path = databases.get(level)
        final = open_level(report, level, path, "database")
        check_utilization(report, level, placed and placed[1], placements.get(level),
                          final and final[1], path)
        if final is None:
            continue
        database, block = final
        if level not in PARTITIONS:
            check_channels(report, block, path)
        check_flavors(report, level, block, path)
        check_layers(report, level, database, block, path)
        check_hold_cells(report, level, block, path, args.hold_limit)

    # SIGN-OFF FIGURES
    check_ir(report, reports)
    check_tag_return(report, args.bench)
    check_head_advance(report, args.flat_timing)

    if report.failed:
        print("TARGETS FAIL: " + ", ".join(report.failed))
    else:
        print("TARGETS PASS")
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
