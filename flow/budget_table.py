#!/usr/bin/env python3
"""Budget slack table of a flat timing run, as list-table rows.

Usage: budget_table.py [FLAT_DIR]   (default build/dft/flat_timing)
"""

import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
COPIES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")
FIELDS = ("copy", "dir", "max", "min", "setup", "hold", "flat_setup", "flat_hold",
          "setup_at", "hold_at")

# Row labels shorter than the list of patterns
LABELS = {
    "mbist_": "``mbist_`` command bus",
}


def read_report(path):
    """Rows of one budgets.rpt, keyed by (copy, group)."""
    if not path.is_file():
        raise SystemExit(f"budget_table: {path} is missing")
    rows = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if not header_seen:
            if line.split()[:2] == ["copy", "dir"]:
                header_seen = True
            elif "registers, mean clock arrival" not in line:
                raise SystemExit(f"budget_table: {path}:{number}: unparsed line: {line}")
            continue
        words = line.replace("no path", "no_path").split()
        if len(words) <= len(FIELDS) or words[0] not in COPIES or words[1] not in ("in", "out"):
            raise SystemExit(f"budget_table: {path}:{number}: unparsed line: {line}")
        row = dict(zip(FIELDS, words))
        row["group"] = tuple(words[len(FIELDS):])
        for field in ("setup", "hold"):
            value = row[field]
            row[field] = None if value == "no_path" else float(value)
        rows[(row["copy"], row["group"])] = row
    if not header_seen or not rows:
        raise SystemExit(f"budget_table: {path} has no budget rows")
    return rows


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def show(value):
    return "no path" if value is None else f"{value:+.1f}"


def label(group):
    for prefix, text in LABELS.items():
        if all(pattern.startswith(prefix) for pattern in group) and len(group) > 1:
            return text
    return ", ".join(f"``{pattern}``" for pattern in group)


def main():
    flat = Path(sys.argv[1] if len(sys.argv) > 1 else "build/dft/flat_timing")
    reports = {(mode, corner): read_report(flat / mode / corner / "budgets.rpt")
               for mode in MODES for corner in ("slow", "fast")}
    order = list(dict.fromkeys(group for _, group in reports[("func", "slow")]))
    for (mode, corner), rows in reports.items():
        groups = set(group for _, group in rows)
        if groups != set(order):
            raise SystemExit(f"budget_table: {mode} {corner} has other port groups than func slow")

    for group in order:
        first = reports[("func", "slow")][(COPIES[0], group)]
        budgets = {mode: reports[(mode, "slow")][(COPIES[0], group)]["max"] for mode in MODES}
        budget = f"{int(float(budgets['func'])):,}"
        other = {mode: value for mode, value in budgets.items() if value != budgets["func"]}
        if other:
            budget += " (" + ", ".join(f"{int(float(value)):,} in ``{mode}``" for mode, value in other.items()) + ")"
        print(f"   * - {label(group)}")
        print(f"     - {first['dir']}")
        print(f"     - {budget}")
        for copy in COPIES:
            setup = worst(reports[(mode, "slow")][(copy, group)]["setup"] for mode in MODES)
            hold = worst(reports[(mode, "fast")][(copy, group)]["hold"] for mode in MODES)
            print(f"     - {show(setup)} / {show(hold)}")


if __name__ == "__main__":
    main()
