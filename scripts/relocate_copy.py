#!/usr/bin/env python3
# ============================================================================
# relocate_copy.py : point a design copy's lists at its folder
# ============================================================================
"""Rewrites FOLDER/design.json, FOLDER/rtl/files.f and FOLDER/tb/sim.f so that
their rtl/, tb/, model/ and tests/ paths name the copy in FOLDER, which the
flow reads from the project root. Other paths still name the project's own
files.

Usage: relocate_copy.py FOLDER
"""

import json
import re
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "model", "tests")


def relocate(path, folder):
    for name in COPIED:
        if path == name or path.startswith(name + "/"):
            return f"{folder}/{path}"
    return path


def relocate_json(value, folder):
    if isinstance(value, str):
        return relocate(value, folder)
    if isinstance(value, list):
        return [relocate_json(item, folder) for item in value]
    if isinstance(value, dict):
        return {key: relocate_json(item, folder) for key, item in value.items()}
    return value


# A list line is a path, or an option such as -f followed by one
def relocate_list(text, folder):
    lines = []
    for line in text.splitlines():
        match = re.match(r"^(\s*(?:-[fvy]\s+)?)(\S+)(.*)$", line)
        if match and not line.lstrip().startswith(("//", "#", "+")):
            line = match.group(1) + relocate(match.group(2), folder) + match.group(3)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    prefix = folder.as_posix().rstrip("/")

    design = folder / "design.json"
    data = json.loads(design.read_text())
    design.write_text(json.dumps(relocate_json(data, prefix), indent=2) + "\n")

    for name in ("rtl/files.f", "tb/sim.f"):
        listing = folder / name
        listing.write_text(relocate_list(listing.read_text(), prefix))

    # Every copied path must now lie in the copy and exist there
    missing = []
    for name in ("rtl/files.f", "tb/sim.f"):
        for line in (folder / name).read_text().splitlines():
            words = line.split()
            path = words[-1] if words else ""
            if path.startswith(prefix + "/") and not Path(path).exists():
                missing.append(f"{name}: {path}")
    for path in data.get("files", []) + data.get("bench", {}).get("files", []):
        if not Path(relocate(path, prefix)).exists():
            missing.append(f"design.json: {relocate(path, prefix)}")
    for line in missing:
        print(f"missing {line}", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
