#!/usr/bin/env python3
"""Verdict of flat timing from its sessions' summary lines: setup at SS and hold at FF, in both modes.

Usage: flat_verdict.py SUMMARY

Every session of func and shift at SS and FF must be there once, with no violating endpoint, no
negative worst slack and no untimed register or SRAM data pin. A line that can't be read, a missing
or repeated session, or a missing file fails.
"""

import re
import sys

SESSIONS = {("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")}
CHECKS = {"SS": "setup", "FF": "hold"}
FIELD = re.compile(r'(\w+)=("[^"]*"|\S+)')
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


def main():
    if len(sys.argv) != 2:
        print("FAIL usage: flat_verdict.py SUMMARY")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"FAIL flat timing: {error}")
        return 1

    seen = {}
    misses = []
    for line in lines:
        fields = dict(FIELD.findall(line))
        key = (fields.get("mode"), fields.get("corner"))
        needed = ("wns_ps", "violations", "untimed", "check")
        if key not in SESSIONS or any(name not in fields for name in needed) \
                or not NUMBER.match(fields["wns_ps"]) or not fields["violations"].isdigit() \
                or not fields["untimed"].isdigit():
            print(f"FAIL flat timing: cannot read the line '{line}'")
            return 1
        if fields["check"] != CHECKS[key[1]]:
            print(f"FAIL flat timing: {key[0]} at {key[1]} checks {fields['check']}, not {CHECKS[key[1]]}")
            return 1
        if key in seen:
            print(f"FAIL flat timing: {key[0]} at {key[1]} appears twice")
            return 1
        seen[key] = (float(fields["wns_ps"]), int(fields["violations"]))
        if seen[key][0] < 0 or seen[key][1] > 0:
            misses.append(f"{key[0]} {CHECKS[key[1]]} at {key[1]} {seen[key][0]:.1f} ps on {seen[key][1]} endpoints")
        if int(fields["untimed"]) > 0:
            misses.append(f"{key[0]} at {key[1]} leaves {fields['untimed']} register or SRAM data pins untimed")

    missing = sorted(SESSIONS - set(seen))
    if missing:
        print("FAIL flat timing: no figures for " + ", ".join(f"{mode} at {corner}" for mode, corner in missing))
        return 1
    if misses:
        print("FAIL flat timing: " + "; ".join(misses))
        return 1
    figures = ", ".join(f"{mode} {CHECKS[corner]} at {corner} {seen[(mode, corner)][0]:.1f} ps"
                        for mode, corner in sorted(SESSIONS))
    print(f"PASS flat timing: no violating endpoint and no untimed data pin ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
