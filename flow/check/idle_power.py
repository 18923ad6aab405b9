#!/usr/bin/env python3
# ============================================================================
# idle_power.py  Idle standard-cell power against full load
# ============================================================================
import json
import re
import sys
from pathlib import Path

# Specification, section 14.9
IDLE_LIMIT_PCT = 14.0
SLICE_COUNT    = 4
TARGET_CORNER  = "SS"

LEVELS  = ("ljd_top", "ljd_slice")
WINDOWS = ("busy", "idle")


class Unusable(Exception):
    pass


def standard_cell_mw(folder, level, window):
    """Total less macro power of one window run, with the window it covered."""
    path = folder / f"{level}_window-{window}" / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")

    if report.get("top") != level:
        raise Unusable(f"{path} is a run of {report.get('top')}, not {level}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise Unusable(f"{path}: the power check did not pass ({power.get('status', 'not run')})")

    # Without a window note the run measured the whole workload
    notes = " ".join(power.get("notes", []))
    counted = re.search(r"activity is counted from (\S+) to (\S+) ns", notes)
    if not counted:
        raise Unusable(f"{path}: the power check counted no window")

    # The limit stands at the targets' corner, where leakage is largest
    corner = re.search(r"\bcorner (\w+)", json.dumps(power))
    if not corner:
        raise Unusable(f"{path}: the power check names no corner")
    if corner[1] != TARGET_CORNER:
        raise Unusable(f"{path}: the power run is at corner {corner[1]}, not {TARGET_CORNER}")

    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise Unusable(f"{path} has no figure {name}")
        values[name] = float(value)

    standard = values["power_mw"] - values["macro_power_mw"]
    print(f"{level:10s} {window:5s} {corner[1]:3s} {counted[1]:>10s} to {counted[2]:>10s} ns  "
          f"power_mw {values['power_mw']:9.3f}  macro_power_mw {values['macro_power_mw']:9.3f}  "
          f"standard cells {standard:9.3f} mW")
    return standard


def main():
    # Folder of the window runs of both levels
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff")
    try:
        cells = {(level, window): standard_cell_mw(folder, level, window)
                 for level in LEVELS for window in WINDOWS}
    except Unusable as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1

    # Slice 0 stands for every copy. It takes the most jobs, since grants go
    # to the lowest-numbered idle slice, so the busy total may be high and the
    # ratio low.
    total = {window: cells[("ljd_top", window)] + SLICE_COUNT * cells[("ljd_slice", window)]
             for window in WINDOWS}
    if total["busy"] <= 0:
        print(f"IDLE POWER FAIL: full-load standard-cell power is {total['busy']:.3f} mW")
        return 1

    ratio = 100 * total["idle"] / total["busy"]
    print(f"note: each slice counts as slice 0, whose busy power may exceed the others'")
    print(f"standard cells, top and {SLICE_COUNT} slices: busy {total['busy']:.3f} mW, "
          f"idle {total['idle']:.3f} mW, {ratio:.2f}% against at most {IDLE_LIMIT_PCT:g}%")
    if ratio > IDLE_LIMIT_PCT:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
