#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os


def moved(path, root):
    return path if path.startswith("tb/vectors") else os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--bench", help="JSON with the patched bench's plusargs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point every source and include folder into the copy
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design["inc"]]
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path, args.root) for path in design["bench"]["inc"]]

    # Take the patched bench's runs
    if args.bench:
        with open(args.bench) as handle:
            design["bench"].update(json.load(handle))

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched_design: {len(design['files'])} sources under {args.root}, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
