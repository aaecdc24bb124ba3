#!/usr/bin/env python3
# Gate-level cell models for the unit benches

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from scan_flush import write_cell_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models, one copy per threshold voltage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # keep the project's own macro and clock gate models in place of the kit's
    sim = os.path.join(ROOT, "sim")
    own_modules = []
    for name in sorted(os.listdir(sim)):
        with open(os.path.join(sim, name)) as handle:
            own_modules += re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M)
    for path in write_cell_models(args.out, own_modules):
        print(path)


if __name__ == "__main__":
    main()
