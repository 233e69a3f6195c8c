#!/usr/bin/env python3
"""The design description of a patched copy of the sources, with its paths counted from the project's root."""

import json
import sys


def main(copy):
    with open(f"{copy}/design.json") as handle:
        design = json.load(handle)
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
    bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases_dir={copy}/tests/cases/bench" for plusargs in bench["plusargs"]]
    design["model"] = f"{copy}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
