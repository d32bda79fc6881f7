import hashlib
import json
import sys
from pathlib import Path

# The ECO reads the parasitics that A's sign-off extracted, which hold only
# for the database that run read.
report_path, database = sys.argv[1], sys.argv[2]
try:
    report = json.loads(Path(report_path).read_text())
    recorded = report["inputs"][database]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"{report_path} gives no digest of {database} ({error!r}): run A's sign-off on it first")

hasher = hashlib.sha256()
with open(database, "rb") as file:
    for block in iter(lambda: file.read(1 << 20), b""):
        hasher.update(block)
if hasher.hexdigest() != recorded:
    sys.exit(f"{database} has changed since the sign-off run of {report_path}: run A's sign-off again")
print(f"{database} is the database that {report_path} signed off ({report['verdict']})")
