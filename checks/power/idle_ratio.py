#!/usr/bin/env python3
# ==============================================================================
# idle_ratio.py  Idle against sustained standard-cell power
# ==============================================================================

import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ValueError(f"{path}: the power check did not run")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the power check ended as {check.get('status')}")
    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if name not in figures:
            raise ValueError(f"{path}: figure {name} is missing")
        values[name] = figures[name]
    values["cell_power_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if values["cell_power_mw"] <= 0:
        raise ValueError(f"{path}: standard-cell power is {values['cell_power_mw']} mW")
    return values


def main(arguments):
    if len(arguments) != 2:
        print("usage: idle_ratio.py SUSTAINED_REPORT IDLE_REPORT")
        return 2
    try:
        sustained = cell_power(arguments[0])
        idle = cell_power(arguments[1])
    except (OSError, ValueError, TypeError) as error:
        print(f"IDLE POWER FAIL {error}")
        return 1

    ratio = 100.0 * idle["cell_power_mw"] / sustained["cell_power_mw"]
    print(f"{'window':<10} {'window_ns':>10} {'total_mw':>9} {'macro_mw':>9} {'cells_mw':>9}")
    for label, values in (("sustained", sustained), ("idle", idle)):
        print(f"{label:<10} {values['workload_ns']:>10.1f} {values['power_mw']:>9.3f} "
              f"{values['macro_power_mw']:>9.3f} {values['cell_power_mw']:>9.3f}")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"IDLE POWER {verdict} {ratio:.1f}% of sustained standard-cell power, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
