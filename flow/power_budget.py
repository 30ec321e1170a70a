#!/usr/bin/env python3
"""Power budget of the channel partition.

Usage: power_budget.py [REPORT] [IR_DROP_DIR]
       (default build/signoff/rochelle_channel/report.json and build/ir_drop)
"""

import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

DESIGN = "rochelle_channel"
LIMITS = Path("signoff/rochelle_channel.limits.toml")
SESSIONS = {"func": ("func",), "mbist": ("A", "B")}

# Leave room for a rebuild or a small logic change, such as an ECO, so that
# the budget holds without a new derivation
MARGIN = 0.10

POWER_LINE = re.compile(r"^ir_drop: (\S+)\s+(VDD|VSS)\s.*\spower\s+(\S+) mW, blocks", re.M)


def fail(text):
    raise SystemExit(f"power_budget: {text}")


def figure(figures, name, source):
    value = figures.get(name, {}).get("value") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{source} has no figure {name}: {value!r}")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def ir_power(folder, database_hash):
    """Worst partition power of the IR script over its modes and sessions, in mW."""
    worst = 0.0
    for mode, sessions in SESSIONS.items():
        log = folder / f"{DESIGN}_{mode}.log"
        if not log.is_file():
            fail(f"{log} is missing: run make channel-ir_drop")
        text = log.read_text()
        if not re.search(rf"^ir_drop: {DESIGN} {mode} (PASS|FAIL)", text, re.M):
            fail(f"{log} has no verdict, so its run did not finish")

        # Check that it ran on the database of the sign-off
        match = re.search(rf"^ir_drop: {DESIGN} in {mode} on (\S+)$", text, re.M)
        if not match or not Path(match.group(1)).is_file():
            fail(f"{log} names no database that still exists")
        if sha256(match.group(1)) != database_hash:
            fail(f"{log} ran on {match.group(1)}, not on the database of the sign-off")

        rails = set()
        for session, rail, power in POWER_LINE.findall(text):
            try:
                worst = max(worst, float(power))
            except ValueError:
                fail(f"{log}: unparsed power {power}")
            rails.add((session, rail))
        missing = {(session, rail) for session in sessions for rail in ("VDD", "VSS")} - rails
        if missing:
            fail(f"{log} has no power for {sorted(missing)}")
        print(f"  {log}: {mode} on {match.group(1)}")
    return worst


report_path = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/signoff/{DESIGN}/report.json")
ir_folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/ir_drop")

# Read the sign-off's workload power and its macro share
print(f"power_budget: reading {report_path}")
try:
    report = json.loads(report_path.read_text())
    power = report["checks"]["power"]
    database_hash = report["inputs"][f"build/{DESIGN}/final.odb"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} is missing or has no power check and database: {error!r}")
if report.get("name") != DESIGN or power.get("status") != "pass":
    fail(f"{report_path} has no passed power check of {DESIGN}")
workload_mw = figure(power.get("figures"), "power_mw", report_path)
signoff_macro_mw = figure(power.get("figures"), "macro_power_mw", report_path)

# Count the macros of the sign-off's power run at the requirements' figures
macro_mw = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]
instances = report_path.parent / "power" / "instances.tsv"
if not instances.is_file():
    fail(f"{instances} is missing")
counts = dict.fromkeys(macro_mw, 0)
for line in instances.read_text().splitlines()[1:]:
    fields = line.split("\t")
    if len(fields) > 1 and fields[1] in counts:
        counts[fields[1]] += 1
if not all(counts.values()):
    fail(f"{instances} lacks one of {sorted(macro_mw)}")
required_mw = sum(count * macro_mw[cell] for cell, count in counts.items())
cells_mw = workload_mw - signoff_macro_mw
print(f"  sign-off workload power            {workload_mw:7.2f} mW")
print(f"  less sign-off macro power          {signoff_macro_mw:7.2f} mW")
for cell, count in counts.items():
    print(f"  plus {count:2d} x {cell} at {macro_mw[cell]} mW")
print(f"  workload at the required macros    {cells_mw + required_mw:7.2f} mW")

# Read the IR script's partition power
print(f"power_budget: reading {ir_folder}")
ir_mw = ir_power(ir_folder, database_hash)
print(f"  IR script, worst mode and session  {ir_mw:7.2f} mW")

# Add the margin to the larger and round up to 0.1 mW
larger_mw = max(cells_mw + required_mw, ir_mw)
budget_mw = math.ceil(round(larger_mw * (1 + MARGIN) * 10, 6)) / 10
print(f"  larger of the two                  {larger_mw:7.2f} mW")
print(f"  with {MARGIN:.0%} margin, rounded up       {budget_mw:7.1f} mW")
print(f"power_budget: {DESIGN} = {budget_mw:.1f}")
