#!/usr/bin/env python3
"""Derive the late kit update from the installed ASAP7 kit.

The update bans every xp33 cell at every threshold voltage and raises wire capacitance
per unit length by 15% on M1 to M7. We write a copy of the kit's NLDM Liberty folder
without the banned cells, the extraction rules and the flow's layer RC with the scaled
capacitance, and a manifest of what changed.
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

BANNED = re.compile(r"xp33_ASAP7_75t_")
SCALED_LAYERS = range(1, 8)
CAPACITANCE_SCALE = 1.15


def open_text(path, mode):
    if path.suffix == ".gz":
        return gzip.open(path, mode + "t")
    return open(path, mode)


def cell_groups(text):
    """Spans (name, start, end) of the library's top-level cell groups."""
    spans = []
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text, re.M):
        depth = 0
        index = match.end() - 1
        while index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError(f"cell {match.group(1)} has no closing brace")
        line_start = text.rfind("\n", 0, match.start()) + 1
        spans.append((match.group(1), line_start, index + 1))
    return spans


def strip_banned(text):
    spans = cell_groups(text)
    removed = [name for name, _, _ in spans if BANNED.search(name)]
    pieces = []
    position = 0
    for name, start, end in spans:
        if BANNED.search(name):
            pieces.append(text[position:start])
            position = end
            if text[position:position + 1] == "\n":
                position += 1
    pieces.append(text[position:])
    return "".join(pieces), removed, len(spans)


def derive_liberty(source, target):
    report = {}
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.iterdir()):
        if not (path.name.endswith(".lib") or path.name.endswith(".lib.gz")):
            continue
        with open_text(path, "r") as handle:
            text = handle.read()
        stripped, removed, total = strip_banned(text)
        if BANNED.search("\n".join(name for name, _, _ in cell_groups(stripped))):
            raise ValueError(f"{path.name}: a banned cell is left")
        with open_text(target / path.name, "w") as handle:
            handle.write(stripped)
        report[path.name] = {"cells": total, "removed": removed}
    return report


def scale_rules(source, target):
    """Coupling and fringe columns of every capacitance table on M1 to M7.

    Rows of OVER, UNDER, OVERUNDER and DIAGUNDER tables read: distance, coupling,
    fringe, resistance. RESOVER tables hold resistance only and stay as they are.
    """
    header = re.compile(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER)\b")
    lines = source.read_text().splitlines(keepends=True)
    scaled_rows = 0
    layer = None
    table = None
    inside = False
    output = []
    for line in lines:
        match = header.match(line)
        if match:
            layer, table = int(match.group(1)), match.group(2)
        elif line.startswith("DIST count"):
            inside = True
        elif line.startswith("END DIST"):
            inside = False
        elif inside and layer in SCALED_LAYERS and table != "RESOVER":
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"rules row with {len(fields)} fields: {line.strip()}")
            distance, coupling, fringe, resistance = fields
            line = "{} {:.6g} {:.6g} {}\n".format(
                distance, float(coupling) * CAPACITANCE_SCALE,
                float(fringe) * CAPACITANCE_SCALE, resistance)
            scaled_rows += 1
        output.append(line)
    if scaled_rows == 0:
        raise ValueError("no capacitance row found in the extraction rules")
    target.write_text("".join(output))
    return scaled_rows


def scale_layer_rc(source, target):
    """The flow's per-layer estimate (set_layer_rc) and its averages (set_wire_rc)."""
    layer_line = re.compile(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$")
    wire_line = re.compile(r"^(set_wire_rc .*-capacitance )(\S+)(.*)$")
    scaled = []
    output = []
    for line in source.read_text().splitlines():
        match = layer_line.match(line)
        if match and int(match.group(2)) in SCALED_LAYERS:
            line = f"{match.group(1)}{float(match.group(3)) * CAPACITANCE_SCALE:.6g}{match.group(4)}"
            scaled.append(f"M{match.group(2)}")
        else:
            match = wire_line.match(line)
            if match:
                line = f"{match.group(1)}{float(match.group(2)) * CAPACITANCE_SCALE:.6g}{match.group(3)}"
                scaled.append("wire")
        output.append(line)
    if sorted(name for name in scaled if name != "wire") != [f"M{n}" for n in SCALED_LAYERS]:
        raise ValueError(f"layer RC scaled on {scaled}, expected M1 to M7")
    target.write_text("\n".join(output) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", type=Path, required=True, help="the kit's flow platform folder")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    liberty = derive_liberty(arguments.platform / "lib" / "NLDM", out / "lib" / "NLDM")
    rows = scale_rules(arguments.platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    layers = scale_layer_rc(arguments.platform / "setRC.tcl", out / "setRC.tcl")

    removed = sorted({name for entry in liberty.values() for name in entry["removed"]})
    manifest = {
        "generator": "eco/kit_update/derive_kit.py",
        "platform": str(arguments.platform),
        "capacitance_scale": CAPACITANCE_SCALE,
        "scaled_layers": [f"M{n}" for n in SCALED_LAYERS],
        "rules_rows_scaled": rows,
        "layer_rc_scaled": layers,
        "banned_cells": removed,
        "liberty": liberty,
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"derive_kit: {len(removed)} banned cells out of {len(liberty)} Liberty files, "
          f"{rows} rule rows and {len(layers)} layer RC lines scaled by {CAPACITANCE_SCALE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
