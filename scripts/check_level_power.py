#!/usr/bin/env python3
# ===========================================================================
# check_level_power.py : bank power and IR drop across both levels
# ===========================================================================

import argparse
import json
import sys


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise KeyError(name)
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank run's report.json")
    parser.add_argument("--top", required=True, help="the top run's report.json")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--margin-pct", type=float, default=5.0)
    parser.add_argument("--ir-limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    reports = {}
    for side, path in (("bank", args.bank), ("top", args.top)):
        try:
            with open(path) as handle:
                reports[side] = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"LEVEL POWER FAIL: cannot read {side} report {path}: {error}")
            return 1

    failures = 0
    try:
        bank_power = figure(reports["bank"], "power_mw")
        macro_power = figure(reports["top"], "macro_power_mw")
        bank_ir = figure(reports["bank"], "ir_drop_pct")
        top_ir = figure(reports["top"], "ir_drop_pct")
    except KeyError as name:
        print(f"LEVEL POWER FAIL: figure {name} missing")
        return 1

    # The top's grid carries every bank copy's supply
    expected = args.copies * bank_power
    verdict = "pass" if abs(macro_power - expected) <= expected * args.margin_pct / 100 else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict:5} top's macro power {macro_power:.3f} mW against {args.copies} x {bank_power:.3f} mW "
          f"= {expected:.3f} mW (within {args.margin_pct:g} %)")

    # Each level's drop adds to the other's at a bank's cells
    total = bank_ir + top_ir
    verdict = "pass" if total <= args.ir_limit_pct else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict:5} IR drop sum {total:.3f} % (bank {bank_ir:g}, top {top_ir:g}, limit {args.ir_limit_pct:g})")

    print("LEVEL POWER PASS" if failures == 0 else f"LEVEL POWER FAIL: {failures} checks failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
