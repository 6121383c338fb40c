#!/usr/bin/env python3
"""Table of the timing check sessions of one level (flow/lib/timing_check.tcl)"""

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow", "fast", "typical"]


class Unreadable(Exception):
    pass


def read_check(path):
    figures = {"hold_pins": [], "setup_pins": []}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("setup", "hold"):
                figures[kind] = float(fields[1])
            elif kind in ("slew_violations", "capacitance_violations"):
                figures[kind] = int(fields[1])
            elif kind == "clock_slew":
                # clock_slew WORST PIN N of TOTAL pins over LIMIT
                figures["clock_slew"] = float(fields[1])
                figures["clock_slew_pin"] = fields[2]
                figures["clock_slew_over"] = int(fields[3])
            elif kind == "hold_pin":
                figures["hold_pins"].append((fields[1], float(fields[2])))
            elif kind == "setup_pin":
                figures["setup_pins"].append((fields[1], float(fields[2])))
            elif kind == "reference":
                figures.setdefault("references", {})[fields[1]] = fields[2]
            elif kind == "worst" and fields[1] in ("setup", "hold"):
                figures[f"worst_{fields[1]}"] = (fields[2], float(fields[3]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path.name} line {number} is not a timing check line: {line!r}")
    for kind in ("setup", "hold", "slew_violations", "capacitance_violations"):
        if kind not in figures:
            raise Unreadable(f"{path.name} has no {kind} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fail", action="store_true", help="exit 1 on any miss")
    options = parser.parse_args()

    misses = []
    endpoints = []
    print(f"{'mode':6} {'corner':8} {'setup ps':>9} {'hold ps':>8} {'slew':>5} {'cap':>4}  clock slew ps")
    try:
        for mode in MODES:
            for corner in CORNERS:
                path = options.folder / f"{mode}_{corner}.txt"
                if not path.exists():
                    raise Unreadable(f"no {path}")
                figures = read_check(path)
                clock = "-"
                if corner == "typical":
                    if "clock_slew" not in figures:
                        raise Unreadable(f"{path.name} has no clock_slew line")
                    clock = f"{figures['clock_slew']:.1f} ({figures['clock_slew_over']} over)"
                    if figures["clock_slew_over"]:
                        misses.append(f"{mode} {corner}: clock slew {figures['clock_slew']:.1f} ps at {figures['clock_slew_pin']}")
                print(f"{mode:6} {corner:8} {figures['setup']:9.1f} {figures['hold']:8.1f} "
                      f"{figures['slew_violations']:5d} {figures['capacitance_violations']:4d}  {clock}")
                for kind in ("setup", "hold"):
                    if f"worst_{kind}" in figures:
                        pin, slack = figures[f"worst_{kind}"]
                        endpoints.append(f"{mode:6} {corner:8} {kind:5} {slack:9.1f}  {pin}")
                if figures["setup"] < 0:
                    misses.append(f"{mode} {corner}: setup {figures['setup']:.1f} ps")
                if figures["hold"] < 0:
                    pins = ", ".join(f"{pin} {slack:.1f}" for pin, slack in figures["hold_pins"] if slack < 0)
                    misses.append(f"{mode} {corner}: hold {figures['hold']:.1f} ps ({pins})")
                for kind in ("slew_violations", "capacitance_violations"):
                    if figures[kind]:
                        misses.append(f"{mode} {corner}: {figures[kind]} {kind.replace('_', ' ')}")
    except Unreadable as error:
        print(f"TIMING CHECK ERROR: {error}")
        return 1

    if endpoints:
        print("worst endpoints:")
        for line in endpoints:
            print(f"  {line}")
    for miss in misses:
        print(f"miss: {miss}")
    if misses and options.fail:
        print(f"TIMING FAIL: {len(misses)} misses")
        return 1
    print("TIMING PASS" if not misses else f"TIMING: {len(misses)} misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
