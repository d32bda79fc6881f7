import sys
import tomllib
from pathlib import Path

# B keeps A's floorplan, so B's configuration takes A's supply feeds, written
# here as a file that it includes.
source, target = sys.argv[1], Path(sys.argv[2])
with open(source, "rb") as file:
    feeds = tomllib.load(file).get("power", {}).get("sources")
if not feeds:
    sys.exit(f"{source} has no [power.sources]")

lines = [f"# Written by eco/power_sources.py from {source}.", "[power.sources]"]
for net, points in feeds.items():
    lines.append(f"{net} = [")
    lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
    lines.append("]")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines) + "\n")
