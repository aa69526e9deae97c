#!/usr/bin/env python3
"""Collects the hand-off views of one revision into a folder, with a manifest of their sources and hashes.

usage: scripts/handoff.py REVISION OUT SLICE_BUILD UNIT_BUILD
"""
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]


def sha256(path, skip=None):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if skip is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        else:
            for line in stream:
                if not line.startswith(skip):
                    digest.update(line)
    return digest.hexdigest()


def library_conditions(path):
    with open(path) as stream:
        head = stream.read(4096)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(key + r"\s*:\s*([-\d.]+)", head)
        found[key[4:]] = float(match.group(1)) if match else None
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    revision, out, slice_build, unit_build = sys.argv[1:]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=root, capture_output=True, text=True,
                            check=True).stdout.strip()

    # Every file with its source: (level, kind, corner or mode, source, name in the hand-off)
    entries = []
    for cell, build in (("scout_slice", slice_build), ("scout_unit", unit_build)):
        design = os.path.basename(build.rstrip("/"))
        views = os.path.join(build, "views")
        entries.append((cell, "gds", None, os.path.join(build, "6_final.gds"), cell + ".gds"))
        entries.append((cell, "lef", None, os.path.join(views, design + ".lef"), cell + ".lef"))
        entries.append((cell, "netlist", None, os.path.join(views, design + ".v"), cell + ".v"))
        for corner in CORNERS:
            entries.append((cell, "liberty", corner, os.path.join(views, f"{design}_{corner}.lib"), f"{cell}_{corner}.lib"))
            if cell == "scout_unit":
                entries.append((cell, "liberty_early", corner, os.path.join(views, f"{design}_{corner}_early.lib"),
                                f"{cell}_{corner}_early.lib"))
            entries.append((cell, "spef", corner, os.path.join(views, f"{design}_{corner}.spef"), f"{cell}_{corner}.spef"))
        for mode in MODES:
            entries.append((cell, "sdc", mode, os.path.join(views, f"{design}_{mode}.sdc"), f"{cell}_{mode}.sdc"))
    missing = [source for _, _, _, source, _ in entries if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        sys.exit("handoff: missing or empty " + ", ".join(missing))

    # Each file came from its level's final database.
    databases = {}
    for cell, build in (("scout_slice", slice_build), ("scout_unit", unit_build)):
        database = os.path.join(build, "6_final.odb")
        databases[cell] = {"database": database, "stage": "final", "sha256": sha256(database)}

    part = out.rstrip("/") + ".part"
    shutil.rmtree(part, ignore_errors=True)
    os.makedirs(part)
    files = []
    for cell, kind, variant, source, name in entries:
        shutil.copyfile(source, os.path.join(part, name))
        entry = {"file": name, "sha256": sha256(os.path.join(part, name)), "cell": cell, "kind": kind,
                 "source": source, "database": databases[cell]["database"], "stage": "final"}
        if kind in ("liberty", "liberty_early", "spef"):
            entry["corner"] = CORNERS[variant]
        if kind == "sdc":
            entry["mode"] = variant
        # The unit's models are read in pairs, the late one for setup and the early one for hold.
        if kind in ("liberty", "liberty_early") and cell == "scout_unit":
            entry["kind"] = "liberty"
            entry["analysis"] = "min" if kind == "liberty_early" else "max"
            entry["reads"] = f"scout_slice_{variant}.lib"
        files.append(entry)

    # ASAP7 has one extraction rule set, so the three SPEF files of a level are one extraction, written once in each
    # corner's session; only their *DATE lines may differ.
    extraction = {}
    for cell, build in (("scout_slice", slice_build), ("scout_unit", unit_build)):
        design = os.path.basename(build.rstrip("/"))
        contents = {sha256(os.path.join(build, "views", f"{design}_{corner}.spef"), skip=b"*DATE") for corner in CORNERS}
        extraction[cell] = "one extraction at SS, TT and FF" if len(contents) == 1 else "extractions differ"

    corners = {}
    for corner, kit in CORNERS.items():
        conditions = library_conditions(os.path.join(unit_build, "views", f"{os.path.basename(unit_build.rstrip('/'))}_{corner}.lib"))
        corners[corner] = {"kit": kit, **conditions}

    manifest = {
        "revision": revision,
        "commit": commit,
        "databases": databases,
        "corners": corners,
        "units": {"time": "ps", "capacitance": "fF"},
        "extraction": {
            "rules": "$FLOW_HOME/platforms/asap7/rcx_patterns.rules, the kit's only rule set",
            "levels": extraction,
        },
        "files": files,
    }
    with open(os.path.join(part, "manifest.json"), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    shutil.rmtree(out, ignore_errors=True)
    os.rename(part, out)
    print(f"handoff: {revision} in {out}, {len(files)} files at {commit}")


if __name__ == "__main__":
    main()
