#!/usr/bin/env python3
"""Kit update checks that sign-off leaves to the project: no banned cell, macros in place.

Compares the ECO's DEF with the signed database's DEF and prints the instances resized,
added and removed for the ECO record.
"""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?)?", re.S)


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not section:
        raise ValueError(f"{path}: no DIEAREA or COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise ValueError(f"{path}: unread component '{entry[:80]}'")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, status, x, y, orient)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return " ".join(die.group(1).split()), components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the signed database")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--macro", action="append", required=True, help="macro master pattern (regex)")
    parser.add_argument("--banned", default=r"xp33_ASAP7_75t_", help="banned master pattern (regex)")
    arguments = parser.parse_args()

    start_die, start = read_def(arguments.start)
    eco_die, eco = read_def(arguments.eco)
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        failures += 0 if ok else 1

    banned = re.compile(arguments.banned)
    left = sorted(name for name, fields in eco.items() if banned.search(fields[0]))
    report(not left, f"{len(left)} banned instances" + (f": {' '.join(left[:10])}" if left else ""))

    macro = re.compile("|".join(f"(?:{pattern})" for pattern in arguments.macro))
    macros = sorted(name for name, fields in start.items() if macro.fullmatch(fields[0]))
    moved = [name for name in macros if name not in eco or eco[name] != start[name]]
    report(bool(macros) and not moved,
           f"{len(macros)} macros, {len(moved)} moved, removed or changed" + (f": {' '.join(moved)}" if moved else ""))
    report(start_die == eco_die, f"die area {eco_die}" + ("" if start_die == eco_die else f", was {start_die}"))

    fillers = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_)")
    kept = [name for name in start if name in eco and not fillers.match(name)]
    resized = sum(1 for name in kept if start[name][0] != eco[name][0])
    added = sum(1 for name in eco if name not in start and not fillers.match(name))
    removed = sum(1 for name in start if name not in eco and not fillers.match(name))
    print(f"instances: {len(kept)} kept, {resized} resized, {added} added, {removed} removed (fill and taps aside)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
