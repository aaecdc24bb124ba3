#!/usr/bin/env python3
"""ECO design file"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design file of the patched copy")
parser.add_argument("source", help="folder of the patched copy, from the project's root")
args = parser.parse_args()

# point the sources of the patched copy at that folder
design = json.load(open(args.design))
prefix = args.source.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(name):
        raise SystemExit(f"eco design: {name} does not exist")
print(json.dumps(design, indent=2))
