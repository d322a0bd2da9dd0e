#!/usr/bin/env python3
"""Point a copied design description at the copy's sources.

The ECO's sources are a patched copy of rtl/, tb/ and model/ under a folder
of the build. The copy's design.json still names them from the project's
root, so each source path is prefixed with the copy's folder. Paths that the
copy doesn't hold (the specification, the flow) stay as they are.
"""

import argparse
import json
import os
import sys


def moved(path, root):
    return os.path.join(root, path) if os.path.exists(os.path.join(root, path)) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("design")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    for key in ("files", "inc"):
        design[key] = [moved(path, args.root) for path in design.get(key, [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path, args.root) for path in bench[key]]
    if "model" in design:
        design["model"] = moved(design["model"], args.root)
    missing = [path for path in design["files"] + bench.get("files", []) if not os.path.exists(path)]
    if missing:
        print(f"design_json: missing {' '.join(missing)}")
        return 1
    with open(args.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"design_json: {len(design['files'])} RTL files and {len(bench.get('files', []))} bench files under {args.root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
