#!/usr/bin/env python3
"""Writes a copy of a design file whose dsp_clk source runs at another speed grade.

Usage: flow/grade_design.py IN.json OUT.json PORT PERIOD_NS

The bench and its workload take their clock from the design file's first clock, so a sign-off run at
another grade needs its own copy. Stops if PORT is not the first clock.
"""
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    source, target, port, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != port:
        sys.exit(f"{source}: the first clock is not {port}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(target, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
