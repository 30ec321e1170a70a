#!/usr/bin/env python3
"""Budget slack table of a flat timing run, as list-table rows.

Usage: budget_table.py [--derive] [FLAT_DIR]   (default build/dft/flat_timing)

With --derive it prints each group's budgets derived from the top's side
instead: the top's setup side plus SETUP_MARGIN, rounded up to 10 ps and
never below the present budget, and a minimum that leaves HOLD_MARGIN of
the hold budget unused, rounded down to 10 ps and never above 0.
"""

import math
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
COPIES = ("u_channel0", "u_channel1", "u_channel2", "u_channel3")
FIELDS = ("copy", "dir", "max", "min", "setup", "hold", "flat_setup", "flat_hold",
          "setup_at", "hold_at")

SETUP_MARGIN = 50.0
HOLD_MARGIN = 20.0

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


def derive(reports, order):
    """Rows of the derived budgets, by group and mode."""
    for group in order:
        first = reports[("func", "slow")][(COPIES[0], group)]
        cells = []
        for mode in MODES:
            slow = reports[(mode, "slow")]
            fast = reports[(mode, "fast")]
            budget_max = float(slow[(COPIES[0], group)]["max"])
            budget_min = float(fast[(COPIES[0], group)]["min"])
            setup = worst(slow[(copy, group)]["setup"] for copy in COPIES)
            hold = worst(fast[(copy, group)]["hold"] for copy in COPIES)
            if setup is None or hold is None:
                raise SystemExit(f"budget_table: {mode}: {label(group)} has no path")
            side = budget_max - setup
            derived_max = max(budget_max, 10 * math.ceil((side + SETUP_MARGIN) / 10))
            unused = hold + budget_min
            derived_min = min(0, 10 * math.floor((unused - HOLD_MARGIN) / 10))
            cells.append((mode, side, derived_max, unused, derived_min, budget_max, budget_min))
        print(f"   * - {label(group)}")
        print(f"     - {first['dir']}")
        for index, name in ((1, "side"), (2, "max"), (3, "unused"), (4, "min")):
            values = [f"{cell[index]:,.1f}" if name in ("side", "unused") else f"{cell[index]:,.0f}"
                      for cell in cells]
            text = values[0]
            if len(set(values)) > 1:
                text = " / ".join(f"{value} ``{cell[0]}``" for value, cell in zip(values, cells))
            print(f"     - {text}")
        held = all(cell[5] >= cell[2] and cell[6] <= cell[4] for cell in cells)
        print(f"     - {'yes' if held else 'no'}")


def main():
    arguments = sys.argv[1:]
    derived = "--derive" in arguments
    arguments = [argument for argument in arguments if argument != "--derive"]
    flat = Path(arguments[0] if arguments else "build/dft/flat_timing")
    reports = {(mode, corner): read_report(flat / mode / corner / "budgets.rpt")
               for mode in MODES for corner in ("slow", "fast")}
    order = list(dict.fromkeys(group for _, group in reports[("func", "slow")]))
    for (mode, corner), rows in reports.items():
        groups = set(group for _, group in rows)
        if groups != set(order):
            raise SystemExit(f"budget_table: {mode} {corner} has other port groups than func slow")
    if derived:
        derive(reports, order)
        return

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
