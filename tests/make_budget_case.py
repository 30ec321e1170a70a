#!/usr/bin/env python3
"""Write tests/cases/budgets_f13, budget reports of flat run F13 from its table.

The port budgets document gives, for each group and copy, the worst setup
budget slack at SS and hold budget slack at FF of run F13 over its three
modes. This writes them as the budgets.rpt files of a flat run, the same in
every mode and corner, for flow/budget_table.py --derive. The flat slack
and pin columns are not in that table and are written as 0.0 and '-'.
"""

from pathlib import Path

# Group, direction, budget in func and mbist, and (setup, hold) on u_channel0 to 3
F13 = [
    ("in_tdata[*] in_tuser in_tlast in_tvalid", "in", 320,
     [(33.9, 105.1), (35.4, 102.2), (-22.2, 165.2), (-35.3, 159.3)]),
    ("in_tready", "out", 340, [(-46.6, 46.8), (-13.4, 48.4), (-229.9, 191.4), (-213.0, 196.1)]),
    ("out_tdata[*] out_tuser[*] out_tlast out_tvalid", "out", 330,
     [(-234.1, 51.3), (-226.0, 56.4), (-80.5, 13.3), (-197.9, 30.7)]),
    ("out_tready", "in", 310, [(16.0, 195.5), (-8.1, 221.5), (33.5, 146.6), (10.8, 151.7)]),
    ("rst_n", "in", 300, [(64.7, 139.4), (36.9, 156.9), (85.2, 109.0), (155.7, 70.1)]),
    ("mbist_req mbist_select[*] mbist_write mbist_read mbist_addr[*] mbist_checker mbist_wcode[*] "
     "mbist_mask[*] mbist_ecode[*]", "in", 300,
     [(1.3, 119.5), (-4.8, 119.3), (-164.0, 186.0), (-139.6, 171.0)]),
    ("mbist_ready", "out", 300, [(-52.1, 47.7), (-42.3, 42.6), (-170.9, 126.5), (-165.3, 129.5)]),
    ("mbist_fail[*] status_error", "out", 490, [(372.9, -35.5), (375.0, -34.0), (336.0, 10.5), (340.7, 26.1)]),
    ("scan_in[*]", "in", 490, [(128.2, 108.1), (130.8, 107.0), (-0.4, 155.2), (-1.1, 139.4)]),
    ("scan_out[*]", "out", 490, [(195.6, 83.2), (192.8, 84.0), (63.9, 170.3), (42.6, 183.0)]),
]

# In shift the tester's 4,000 ps stands in place of the 200 ps at the top's scan pins
SHIFT_EXTRA = 3800
COLUMNS = "%-11s %-4s %6s %4s %9s %9s %9s %9s  %-30s %-30s %s"


def main():
    root = Path(__file__).resolve().parent / "cases" / "budgets_f13"
    for mode in ("func", "mbist", "shift"):
        for corner in ("slow", "fast"):
            lines = [COLUMNS % ("copy", "dir", "max", "min", "setup", "hold", "flat setup", "flat hold",
                                "setup at", "hold at", "group")]
            for copy in range(4):
                for group, direction, budget, slacks in F13:
                    if mode == "shift" and group.startswith("scan"):
                        budget += SHIFT_EXTRA
                    setup, hold = slacks[copy]
                    lines.append(COLUMNS % (f"u_channel{copy}", direction, budget, 0, f"{setup:+.1f}",
                                            f"{hold:+.1f}", "+0.0", "+0.0", "-", "-", group))
            path = root / mode / corner / "budgets.rpt"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text("\n".join(lines) + "\n")
            print(f"make_budget_case: wrote {path}")


if __name__ == "__main__":
    main()
