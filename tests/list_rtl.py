#!/usr/bin/env python3
"""Rewrite the "files" list of design.json from the RTL folder."""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    design_path = ROOT / "design.json"
    design = json.loads(design_path.read_text())
    files = sorted(str(path.relative_to(ROOT)) for pattern in ("*.v", "*.sv")
                   for path in (ROOT / "rtl").glob(pattern))
    if not files:
        print("no RTL files under rtl/", file=sys.stderr)
        return 1
    changed = design.get("files") != files
    design["files"] = files
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print("%d RTL files, %s" % (len(files), "list updated" if changed else "list unchanged"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
