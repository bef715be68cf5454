#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the project")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # point the RTL and bench sources at the copy; tables, spec and flow stay
    design["files"] = [f"{args.copy}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{args.copy}/{path}" for path in design["bench"]["files"]]
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {args.copy}")


if __name__ == "__main__":
    main()
