import argparse
import re
import sys
from pathlib import Path

import odb

# The specification's limits on stepping B's ECO, in percent.
TOUCH_LIMIT_PCT = 3.0          # instances added, removed, resized or moved, of A's instances
SLVT_LIMIT_PCT = 35.0          # SLVT cells of all kit cells with a flavor
HOLD_LIMIT_PCT = 10.0          # hold buffers' area of the standard cell area

SHOWN = 8


def read_block(path):
    if not Path(path).is_file():
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def is_fill(master):
    return master.isFiller() or master.getName().startswith(("FILLER", "DECAP"))


def cells(block):
    """Every instance but fill and decap, by name: master, place and orientation."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_fill(master):
            found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def touched(start, final):
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][0] == final[name][0] and start[name][1:] != final[name][1:])
    return added, removed, resized, moved


def shares(block):
    """SLVT share of the kit cells with a flavor, and hold buffers' share of the standard cell area."""
    flavors = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0
    hold_area = 0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or master.getType() == "CORE_WELLTAP":
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        # Hold repair names its buffers hold*, and the HB cells serve only as hold delays.
        if inst.getName().startswith("hold") or master.getName().startswith("HB"):
            hold_area += area
            hold_count += 1
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master.getName())
        if not match:
            raise RuntimeError(f"{inst.getName()} is a {master.getName()}, which has no flavor suffix")
        flavors[match.group(1)] += 1
    if cell_area == 0:
        raise RuntimeError("no standard cells")
    return (100.0 * flavors["SL"] / sum(flavors.values()), flavors["SL"], sum(flavors.values()),
            100.0 * hold_area / cell_area, hold_count)


def main():
    parser = argparse.ArgumentParser(
        description="Instances that stepping B's ECO touched, its SLVT share and its hold buffers' share of "
                    "cell area, against the specification's limits. Exits 1 when a limit is broken or a "
                    "database can't be read.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=A_ODB,B_ODB")
    parser.add_argument("--touch-limit", type=float, default=TOUCH_LIMIT_PCT)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT)
    arguments = parser.parse_args()
    if (arguments.touch_limit > TOUCH_LIMIT_PCT or arguments.slvt_limit > SLVT_LIMIT_PCT
            or arguments.hold_limit > HOLD_LIMIT_PCT):
        parser.error("a limit may be tightened, never loosened")

    failed = []

    def item(name, passed, text, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failed.append(name)
            for line in details[:SHOWN]:
                print(f"     {line}")
            if len(details) > SHOWN:
                print(f"     ... and {len(details) - SHOWN} more")

    for entry in arguments.levels:
        level, _, paths = entry.partition("=")
        start_path, _, final_path = paths.partition(",")
        if not level or not start_path or not final_path:
            item(f"arguments {entry}", False, "expected LEVEL=A_ODB,B_ODB")
            continue
        try:
            start_database, start_block = read_block(start_path)
            final_database, final_block = read_block(final_path)
            start = cells(start_block)
            final = cells(final_block)
            slvt, slvt_count, flavored, hold, hold_count = shares(final_block)
            start_slvt, _, _, start_hold, start_hold_count = shares(start_block)
        except Exception as error:
            item(f"databases {level}", False, f"{start_path} and {final_path} can't be read: {error}")
            continue

        added, removed, resized, moved = touched(start, final)
        count = len(added) + len(removed) + len(resized) + len(moved)
        share = 100.0 * count / len(start)
        item(f"touched {level}", share <= arguments.touch_limit,
             f"{count} of {len(start)} instances, {share:.2f}% (limit {arguments.touch_limit:g}%): "
             f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
             [f"moved {name}" for name in moved] + [f"removed {name}" for name in removed])
        item(f"slvt {level}", slvt <= arguments.slvt_limit,
             f"{slvt:.1f}% SLVT in B ({slvt_count} of {flavored} cells; A {start_slvt:.1f}%), "
             f"limit {arguments.slvt_limit:g}%")
        item(f"hold {level}", hold <= arguments.hold_limit,
             f"hold buffers {hold:.2f}% of cell area in B ({hold_count} cells; A {start_hold:.2f}%, "
             f"{start_hold_count} cells), limit {arguments.hold_limit:g}%")
        start_database.destroy(start_database)
        final_database.destroy(final_database)

    print(f"ECO TOUCH {'FAIL: ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
