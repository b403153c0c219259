#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : partition plus top static IR drop per rail
# ============================================================================

import argparse
import sys

RAILS = ("VDD", "VSS")


def read_result(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key:
                fields[key] = value.strip()
    for key in ("level", "total_mw", "supply_v") + tuple(f"{rail}_drop_mv" for rail in RAILS):
        if key not in fields:
            raise SystemExit(f"{path}: no {key}")
    return fields


def main():
    parser = argparse.ArgumentParser(description="sum of the levels' static IR drop per rail")
    parser.add_argument("results", nargs="+", help="one ir_drop.tcl result per level")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the sum, % of supply")
    parser.add_argument("--report", help="summary file")
    args = parser.parse_args()

    levels = [read_result(path) for path in args.results]
    supplies = {float(level["supply_v"]) for level in levels}
    if len(supplies) != 1:
        raise SystemExit(f"levels analysed at different supplies: {sorted(supplies)}")
    supply_mv = 1000.0 * supplies.pop()
    limit_mv = supply_mv * args.limit_pct / 100.0

    lines = [f"{'level':<10} {'power (mW)':>11} {'VDD (mV)':>9} {'VDD %':>6} {'VSS (mV)':>9} {'VSS %':>6}"]
    for level in levels:
        vdd = float(level["VDD_drop_mv"])
        vss = float(level["VSS_drop_mv"])
        lines.append(f"{level['level']:<10} {float(level['total_mw']):>11.2f} {vdd:>9.2f} "
                     f"{100 * vdd / supply_mv:>6.2f} {vss:>9.2f} {100 * vss / supply_mv:>6.2f}")

    failed = False
    for rail in RAILS:
        total = sum(float(level[f"{rail}_drop_mv"]) for level in levels)
        verdict = "PASS" if total <= limit_mv else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"sum {rail}: {total:.2f} mV ({100 * total / supply_mv:.2f}%), "
                     f"limit {limit_mv:.2f} mV ({args.limit_pct:g}% of {supply_mv:.0f} mV)  {verdict}")
    for level in levels:
        lines.append(f"activity {level['level']}: {level.get('activity', 'not recorded')}")
        lines.append(f"sources {level['level']}: {level.get('sources', 'not recorded')}")

    summary = "\n".join(lines) + "\n"
    sys.stdout.write(summary)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
