"""The ECO copy's design.json, with the copied sources' paths taken from the project's root."""
import json
import sys

source, prefix, target = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
json.dump(design, open(target, "w"), indent=2)
print(f"eco sources: {target} lists {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs")
