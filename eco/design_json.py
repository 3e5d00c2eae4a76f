#!/usr/bin/env python3
import json
import sys

# the ECO's design file: the release's, with every source, bench and model path in the patched copy
source, copy_dir, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

def moved(path):
    return "%s/%s" % (copy_dir, path)

design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = ["%s +cases=%s" % (run, moved("tests/cases/bench")) for run in bench["plusargs"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
